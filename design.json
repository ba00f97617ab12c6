{
  "top": "ribwort_rmsc",
  "files": [
    "rtl/rmsc_pkg.sv",
    "rtl/rmsc_sync.sv",
    "rtl/rmsc_reset_sync.sv",
    "rtl/rmsc_reset_sync_edge.sv",
    "rtl/rmsc_clock_mux.sv",
    "rtl/rmsc_clock_inv.sv",
    "rtl/rmsc_clock_or.sv",
    "rtl/rmsc_rise_delay.sv",
    "rtl/rmsc_scan_gate.sv",
    "rtl/rmsc_memtest_collar.sv",
    "rtl/rmsc_observe.sv",
    "rtl/rmsc_sram_512x64.sv",
    "rtl/rmsc_sram_256x32.sv",
    "rtl/rmsc_capture.sv",
    "rtl/rmsc_crc16.sv",
    "rtl/rmsc_config.sv",
    "rtl/rmsc_rows.sv",
    "rtl/rmsc_window.sv",
    "rtl/rmsc_weight_rows.sv",
    "rtl/rmsc_weight.sv",
    "rtl/rmsc_linebuf.sv",
    "rtl/rmsc_memtest.sv",
    "rtl/rmsc_fusion.sv",
    "rtl/rmsc_remosaic.sv",
    "rtl/rmsc_compand.sv",
    "rtl/rmsc_out_fifo.sv",
    "rtl/rmsc_output.sv",
    "rtl/rmsc_core.sv",
    "rtl/ribwort_rmsc.sv"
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
      "tb/ribwort_rmsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/release_1_4",
      "+test=latency +ppm=200 +seed=1 +second_ppm=-200 +second_seed=2 +cases=tests/cases/release_1_4",
      "+test=packets +cases=tests/cases/release_1_4",
      "+test=images +cases=tests/cases/release_1_4",
      "+test=resets +seed=1 +second_seed=2 +cases=tests/cases/release_1_4",
      "+test=resets +seed=3 +cases=tests/cases/release_1_4",
      "+test=testmode +cases=tests/cases/release_1_4",
      "+test=deferred +cases=tests/cases/release_1_4",
      "+test=pairs +ppm=200 +seed=1 +cases=tests/cases/release_1_5",
      "+test=band +ppm=-200 +seed=2 +cases=tests/cases/release_1_5",
      "+test=memtest +cases=tests/cases/release_2_1",
      "+test=fill +cases=tests/cases/release_2_3"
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
