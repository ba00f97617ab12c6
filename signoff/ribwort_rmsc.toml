# ============================================================================
# ribwort_rmsc.toml : speed grade 133 die judged at 117.6 MHz
# ============================================================================

include = "signoff/ribwort_rmsc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/8_final.odb"
gds   = "build/flow/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "117" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "117" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { SPEED_GRADE = "117" }

# Corners, with the pads' Liberty
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Output pads drive the board's 10 pF, beyond their Liberty limit of 2.6 pF
[[timing.macro_pin]]
name   = ["u_pad_oclk/pad", "u_pad_ser_lv/pad", "u_pad_ser_fv/pad", "g_ser_data*.u_pad/pad", "g_scan*.u_pad_out/pad"]
reason = "board load of 10 pF on the outside pin, within the range of the pad's own delay tables"

# Scan flops, chains and the scan output pads' drivers are added by the flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched after placement, so the synthesized netlist has no scan path"

# Core supply pads feed the core ring through the pad ring's own rails. Each
# source is the middle of the ring stub nearest to one core supply pad of the
# 2762.1 um die, as printed by scripts/supply_sources.tcl on 4_pdn.odb.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 601.00, 1857.20], ["TopMetal2", 1480.99, 1857.20], ["TopMetal2", 2200.99, 1857.20],
               ["TopMetal2", 441.00, 303.88], ["TopMetal2", 1153.49, 303.88], ["TopMetal2", 2360.99, 303.88]]
sources.VSS = [["TopMetal2", 627.65, 1847.20], ["TopMetal2", 1507.65, 1847.20], ["TopMetal2", 2227.66, 1847.20],
               ["TopMetal2", 467.65, 313.88], ["TopMetal2", 1267.65, 313.88], ["TopMetal2", 2387.66, 313.88]]

# Crossings between PCLK_IN and CORE_CLK
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.read_gray[*]_reg", "u_core.u_capture.write_gray[*]_reg",
          "u_core.u_capture.read_*[3]_reg", "u_core.u_capture.write_*[3]_reg"]
reason = "input FIFO pointers in Gray code, each bit into a two-register synchronizer of the other domain; a Gray pointer's top bit equals its binary count's, and synthesis keeps one register for both, under either name, which the [3] entries match"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.fifo_word[*][*]_reg"]
to     = ["u_core.u_capture.word_data[*]_reg", "u_core.u_capture.word_fv_reg", "u_core.u_capture.word_line_start_reg", "u_core.u_capture.word_lv_reg"]
reason = "FIFO words are written in the PCLK_IN domain and read only once the synchronized write pointer shows them, and stay unchanged until the synchronized read pointer frees them"

# Resets, asserted asynchronously and released through synchronizers
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_core_rst_sync.sync_stage*_reg", "u_core.u_fifo_rd_rst_sync.sync_stage*_reg", "u_core.u_fifo_wr_rst_sync.sync_stage*_reg",
          "u_core.u_fifo_wr_rst_sync.hold_stage_reg", "u_core.u_output.u_bank_rst_sync.sync_stage*_reg"]
modes  = ["func"]
reason = "CORE_CLK reset pin, released through the core synchronizer and the output banks' OCLK_Q synchronizer, and clearing both FIFO synchronizers of pclk_rst_n, the PCLK_IN one with its hold register, at once"

[[crossing]]
scheme = "synchroniser"
from   = ["pclk_rst_n"]
to     = ["u_core.u_fifo_rd_rst_sync.sync_stage1_reg", "u_core.u_fifo_wr_rst_sync.sync_stage1_reg"]
modes  = ["func"]
reason = "PCLK_IN reset pin taken as data by two synchronizers whose stages clear on rst_n alone: in CORE_CLK, whose output is the FIFO read side's reset and the input_ok of every CORE_CLK unit, and in PCLK_IN, whose output, held one edge longer, resets the PCLK_IN domain after the read side has stopped"

# Test mode: the reset pins bypass the synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n", "pclk_rst_n"]
modes  = ["capture"]
reason = "in test mode both reset pins clear the registers directly, past the synchronizers; the tester holds them high through every capture pattern and pulses them only with both clocks stopped, in the reset patterns"

# Test mode: the sensor pins reach their capture registers with no port budget
[[crossing]]
scheme = "other"
from   = ["sen_data", "sen_lv", "sen_fv"]
to     = ["u_core.u_capture.sen_data_q[*]_reg", "u_core.u_capture.sen_lv_q_reg", "u_core.u_capture.sen_fv_q_reg"]
modes  = ["capture"]
reason = "in capture the tester applies the sensor pins 20 ns before the PCLK_IN pulse and holds them 20 ns after it; the locked limits give the mode no port budget, so constraints/capture.sdc bounds these paths to 20 ns by set_max_delay instead of an input delay"
