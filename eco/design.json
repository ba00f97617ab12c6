{
  "top": "ribwort_rmsc",
  "files": [
    "build/eco/rtl/rmsc_pkg.sv",
    "build/eco/rtl/rmsc_sync.sv",
    "build/eco/rtl/rmsc_reset_sync.sv",
    "build/eco/rtl/rmsc_clock_mux.sv",
    "build/eco/rtl/rmsc_clock_inv.sv",
    "build/eco/rtl/rmsc_clock_or.sv",
    "build/eco/rtl/rmsc_rise_delay.sv",
    "build/eco/rtl/rmsc_sram_512x64.sv",
    "build/eco/rtl/rmsc_sram_256x32.sv",
    "build/eco/rtl/rmsc_capture.sv",
    "build/eco/rtl/rmsc_crc16.sv",
    "build/eco/rtl/rmsc_config.sv",
    "build/eco/rtl/rmsc_rows.sv",
    "build/eco/rtl/rmsc_window.sv",
    "build/eco/rtl/rmsc_weight_rows.sv",
    "build/eco/rtl/rmsc_weight.sv",
    "build/eco/rtl/rmsc_linebuf.sv",
    "build/eco/rtl/rmsc_fusion.sv",
    "build/eco/rtl/rmsc_remosaic.sv",
    "build/eco/rtl/rmsc_compand.sv",
    "build/eco/rtl/rmsc_out_fifo.sv",
    "build/eco/rtl/rmsc_output.sv",
    "build/eco/rtl/rmsc_core.sv",
    "build/eco/rtl/ribwort_rmsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "pclk_in",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ribwort_rmsc_tb",
    "files": [
      "build/eco/tb/ribwort_rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/release_1_4",
      "+test=latency +ppm=200 +seed=1 +cases=tests/cases/release_1_4",
      "+test=latency +ppm=-200 +seed=2 +cases=tests/cases/release_1_4",
      "+test=packets +cases=tests/cases/release_1_4",
      "+test=images +cases=tests/cases/release_1_4",
      "+test=resets +seed=1 +cases=tests/cases/release_1_4",
      "+test=resets +seed=2 +cases=tests/cases/release_1_4",
      "+test=resets +seed=3 +cases=tests/cases/release_1_4",
      "+test=testmode +cases=tests/cases/release_1_4",
      "+test=deferred +cases=tests/cases/release_1_4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmsc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_active_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
