# ribwort-rmsc

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It sits between a 1920x1080 two-exposure Quad-Bayer sensor at
30 frames/s and a parallel-input serializer: it fuses the two exposures into a
16-bit linear image, suppresses motion ghosts, remosaics to standard Bayer,
compands to 12 bits and sends the result on a double-data-rate port with a
forwarded clock. The core takes one pixel per cycle, and a March C- self-test
checks its ten SRAM macros on request. Speed grade 133 runs it at 133.33 MHz
(7.500 ns at the slow corner, 1.08 V, 125 C) with an 84.18 MHz sensor clock,
and the same die is sold at 117.6 MHz with a 74.25 MHz one. The chip is one
flat level, `ribwort_rmsc`, with its pad ring, ten SRAM macros and 28,877
logic cells at synthesis, on a die of 2762.1 um by 2160 um. Five scan chains
and stuck-at patterns in STIL test its logic on a tester.

<img src="runs/full-43-route.png" width="480" alt="Routed chip of the main line, full run 43, Metal2 to Metal5">

The picture is the routed chip of the main line (full run 43), Metal2 to
Metal5. `runs/full-43-clock.png` shows the register clock arrivals,
`runs/full-43-congestion.png` the global route congestion, and
`runs/full-43-place.png` the placement by unit.

Release 2.2 (commit `6c92d21`) is the current part. The main line holds
release 2.3's power recovery (specification 13, release notes under
"Release 2.3"), whose recorded run, full run 39 on `73dccb6`, gave SIGNOFF
OPEN with two `tool:` rows open, but whose release commit was never rebuilt,
so release 2.3 was not made. On top of it the main line mends the output
side and the resets. After a frame that breaks the sensor rules the next
legal frame is framed and processed correctly (interface datasheet 4.1),
the output FIFO holds every `LINE_DELAY` from 201 to 239 at any phase and
clock ratio (specification 4.3 and 4.4), `pclk_rst_n` reaches every
CORE_CLK unit on one clock edge and the FIFO's write side only after its
read side has stopped (specification 2.2), and the hand-off SDC views time
the chip as signed off, one file for each part (integration notes 6.1).
`make recovery-sim` tests each of these. The change added about
21,700 um2 of cells, so the outline is fixed again at 52%, 28.8 um wider
than release 2.3's (specification 6). Full run 43 is the layout of the main
line on that outline (`runs/full-43.rst`): the sign-off command passed 26
checks, among them its timing at every corner and mode, DRC, LVS, IR drop
and power, and leaves only the two `tool:` rows open (SIGNOFF OPEN), and
every own check of `make signoff` passed.

The main line's power against release 2.2's, both from the sign-off power
check on the locked workload at the typical corner (full runs 43 and 36),
is given in the table. The command gives the ten macros only about a
twelfth of their access energy, since it takes their enables as
independent (`tests/cases/macro_when`), so `make macro-access` counts each
macro's reads and writes in the workload at the kit's Liberty energies.
Core power is the command's chip power less its pads and its own access
energy of the macros, plus the counted energy; per 1080p30 frame it weights
six fixed row-class windows of the workload by a frame's 1,125 lines (`make
power-windows power-account`, specification 13.2). The chip power of
the main line holds the `[power] macro_mw` entries (6.164 mW) that carry
the counted access power into the IR solve. Release 2.3's figures (full run
39) are in its release notes.

| Figure, 133.33 MHz unless noted | Release 2.2 | Main line |
|---|---|---|
| Core energy per 1080p30 frame | 1.9067 mJ | 1.6164 mJ (-15.2%; target at most 1.7160 mJ) |
| Core power, whole workload | 49.554 mW | 40.721 mW |
| Core power, interior row window | 60.117 mW | 51.640 mW |
| Chip power by the command | 58.045 mW | 50.131 mW (43.967 mW without the entries) |
| Pads | 14.652 mW (`scan_out[4]` 5.21 mW) | 9.407 mW (`scan_out` 0.000 mW) |
| Clock network | 24.160 mW | 18.563 mW (limit 27.2 mW) |
| Macros, counted accesses | 6.747 mW (command 0.858 mW) | 6.747 mW (command 0.858 mW before the entries) |
| Chip, core and pads at 117.6 MHz | 51.202, 43.713, 12.924 mW | 38.786, 35.923, 8.298 mW |
| Clock network at 117.6 MHz | 21.311 mW | 16.374 mW |

Release 2.2 (commit `6c92d21`, full runs 36 and 37, notes in
`doc/release.rst` under "Release 2.2") made the part testable on a tester:
stuck-at scan patterns in STIL with their coverage, the scan capture mode
`capture` timed in sign-off, observe registers on the macros' functional
inputs and a designed `scan_en` tree. Its recorded run gave SIGNOFF OPEN
with 26 checks passed and three `tool:` rows open, and the rebuild of its
release commit passed `record` 17 of 17.

Release 2.1 (commit `2b33f28`, full runs 33 and 34) added the memory
self-test; its notes are in `doc/release.rst` under "Release 2.1".

Release 2.0 (commit `bea223a`, full runs 27 and 28) is speed grade 133 on
release 1.5's die; its notes are in `doc/release.rst` under "Release 2.0".

Each release is named by its commit; the repository holds no tags. Releases
1.3 to 1.5 are rebuilt at their release commits, which hold the release 1.3
base sources, the metal-only change of release 1.4 and their checksum checks
(specification 9.6). Each command runs in a clean checkout, with
`NUM_CORES=8`, since the flow repeats exactly only at a fixed thread count.

| Release | Commit | Die | Recorded run | Rebuild command | Main change |
|---|---|---|---|---|---|
| 1.0 | `9f2f8a3` | 2845.8 x 2160 um | full run 7 | `make signoff` at `9f2f8a3` | first release |
| 1.0.1 | `f5f7477` | 2845.8 x 2160 um | full run 11 | `make signoff` at `f5f7477` | flow repeats exactly |
| 1.1 | `1559ce6` | 2845.8 x 2160 um | full run 15 | `make signoff` at `1559ce6` | clock network power |
| 1.2 | `315cd59` | 2662.1 x 2160 um | full run 18 | `make signoff` at `315cd59` | outline fixed again at 52% |
| 1.3 | `6c314f2` | 2662.1 x 2160 um | full run 20 | `make signoff` at `6c314f2`, or `make signoff-base` at `7001495` | tape-out base: spares, decaps, capture tree |
| 1.4 | `4b66001` | 2662.1 x 2160 um | full run 22 | `make signoff` at `4b66001` | commit-deferred flag, in metal on the 1.3 base |
| 1.5 | `7001495` | 2662.1 x 2160 um | full run 24 | `make signoff` at `7001495`, with `make base-check` and `make eco-check` | frame-start commit rule; masks of 1.4 |
| 2.0 | `bea223a` | 2662.1 x 2160 um | full run 27 | `make signoff` at `bea223a` | speed grade 133, every layer new |
| 2.1 | `2b33f28` | 2730.9 x 2160 um | full run 33 | `make signoff` at `2b33f28` | memory self-test, every layer new |
| 2.2 | `6c92d21` | 2757.3 x 2160 um | full run 36 | `make signoff` at `6c92d21` | production test: stuck-at patterns, capture mode, macro observe registers |

## Targets and results

The table gives each target of speed grade 133 against the figure measured in
full run 43 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean
checkout of `dd1b94c`, `runs/full-43.rst`), the layout of the main line. Slow and fast are the 1.08 V, 125 C and 1.32 V,
-40 C corners. Sign-off figures are the `signoff` command's on
`signoff/ribwort_rmsc_133.toml`, own figures those of `make checks` and the
other targets named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Active video throughput, at the grade's clocks | at least 70.5 Mpixel/s | 73.47 Mpixel/s | bench `test=workload` in sign-off |
| Row offset after the centre input row | at most 5 line periods + 250 CORE_CLK cycles | worst 11,215.6 ns against 13,756.7 ns at that row (-200 ppm), 11,212.2 ns against 13,752.0 ns (+200 ppm); least margin 2,539.8 ns; as in release 2.0 | bench `test=latency`, both passes, in sign-off |
| Offset spread, +-200 ppm, random phase | at most one OCLK period (22.50 ns) | 14.95 ns (+200 ppm), 14.41 ns (-200 ppm) | bench `test=latency` in sign-off |
| Memory test window | 10,245 CORE_CLK cycles (specification 11.4) | 10,244 cycles of the window measured at the pins, within the bench's 2.6 cycles | bench `test=memtest`, `FIGURE memtest_cycles`, in sign-off |
| Memory test, each macro's fail bit | a stuck-at 0, a stuck-at 1 and a transition fault in a raw, a fused and a weight macro each set exactly their macro's bit | 10 of 10 runs pass on the final netlist | `make memtest-faults` |
| Cells | about 32,000, at most 64,000 synthesized (the locked ceiling) | 28,877 logic cells at synthesis, 46,631 placed with 1,040 spare cells | sign-off and `make checks` |
| Die area (goal) | at most 6,147,000 um2 | 5,966,136 um2 (2762.1 x 2160 um) | sign-off |
| Setup, every corner and mode, extracted | slack >= 0 | +0.158 ns slow (SRAM read of `u_raw1`), +1.606 ns typical, +2.306 ns fast, all in `func`; `shift` +10.836 ns and `capture` +5.922 ns at the slow corner | sign-off |
| Hold, every corner and mode | slack >= 0 | +0.172 / +0.108 / +0.064 ns slow / typical / fast (worst of the three modes: `shift` at slow and typical, `func` at fast, from `u_weight_rows`' address register to `u_weight1`; `shift` and `capture` +0.076 ns at the fast corner) | sign-off |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks` |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks` |
| OCLK duty cycle at the pin, both corners | 48.89% to 51.11% (interface datasheet 3.1) | 50.56 / 50.57% slow, 49.04 / 49.16% fast (late / early edges) | `make checks` |
| CORE_CLK skew, same edge, 5% OCV, SRAM clock pins included | 0.6 ns | 0.574 ns slow, 0.245 ns fast | `make checks` |
| CORE_CLK insertion from the pad | 3.5 ns | 3.074 ns slow, 1.323 ns fast | `make checks` |
| PCLK_IN skew among capture registers | 0.5 ns | 0.029 ns slow, 0.015 ns fast | `make checks` |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns | 0.338 ns slow, 0.555 ns fast | `make checks` |
| Serializer switching spread, per bank | 1.0 ns | 0.885 / 0.902 ns slow, 0.643 / 0.649 ns fast (rising / falling bank) | `make checks` |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline; decap and filler not counted | 52.0% for the design's own cells (853,087 um2), 52.9% with the 1,040 spare cells (869,032 um2 in all) | `make checks` |
| Spare cells | groups over the logic regions, each logic cell within a stated distance | 52 groups of 20 cells, none used; every logic-region cell within 193.7 um of a group (200 um stated), every corridor and east-strip cell within 345.8 um (360 um stated) | `make checks` (`scripts/check_spares.tcl`) |
| Static IR drop, workload | 3% per rail | 0.54% VDD, 0.46% VSS at 50.1 mW, the macros' counted access power included | sign-off |
| Grid current density, workload | within the LEF DC limits | 25.6% of the limit at worst, the macros' counted access power included | `make checks` |
| Grid under the memory test, 133.33 / 117.6 MHz | within the LEF DC limits, 3% drop | 32.2% / 28.4% of the limit; drop 1.46% VDD, 1.22% VSS at 133.33 MHz; 121.0 mW in all, 87.35 mW of it in the macros (kit typical Liberty) | `make checks`, step `memtest_grid` |
| Clock network power, workload at 133.33 MHz, typical corner | at most 27.2 mW | 18.56 mW of 50.13 mW | sign-off and `make clock-power` |
| Core energy per 1080p30 frame (specification 13.2) | at most 90% of release 2.2's 1.9067 mJ, so 1.7160 mJ | 1.6164 mJ (-15.2%) | `make power-windows power-account` |
| Scan outputs in functional operation | no power drawn | held at 0 from power-up, pads 0.85 nW each (leakage) | `make reset-sim`, sign-off power |
| Clock pin slew | 0.15 ns at the typical corner | 0.110 ns at worst | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 80% (a `tool:` row, section "Status") and 75% | sign-off |
| Coverage | 90% of lines and branches | 99.7% lines, 98.8% branches | sign-off |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 runs | sign-off |
| DRC, LVS, antennas | clean, no waiver | pass | sign-off |
| Scan shift through every chain | every chain | 5 chains (1,831, 1,832, 1,832, 1,832 and 181 registers), 0 mismatches | `make scan-sim` |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv`; the scan outputs held low in operation | known from 50.2 ns, 0.2 ns after reset assertion; OCLK at 22.500 ns after release; every `scan_out` 0 from power-up with no rise | `make reset-sim` |
| Pipeline figures of specification 4.4 at both grades | the FIFO window holds `LINE_DELAY` 201 to 239 | equal in cycles at both grades; window 198 to 251 at 1920 pixels at the bench's phase (199 to 250 over ten phases) | `make pipeline-figures` |
| Stuck-at test coverage (specification 12.5) | at least 98% | 97.47% test coverage, 94.80% fault coverage: missed (`signoff/pending`, key `test_coverage`); left: 6,263 ATPG-untestable (3,250 blocked by the macros, 2,176 held by `scan_en`, 498 by `test_mode`, 331 by several constraints, 8 by the resets), 515 undetected, 0 aborted; release 2.2 left 7,862 (coverage accounting of `d7df0b1`, run again on the run's file, section "Status") | `make patterns` (coverage report) |
| Patterns per capture domain and test time | patterns per domain, the chain test and two reset patterns (specification 12.3) | 4,956 CORE_CLK and 78 PCLK_IN patterns, the chain test and 2 reset patterns; 9,244,726 cycles, 369.8 ms a die at 25 MHz (CORE_CLK 363.8 ms, PCLK_IN 5.7 ms) | `make patterns` |
| Pattern simulation on the final netlist | every pattern, and each domain serially | all 5,037 patterns in parallel and 7 serially through the pins (chain test, 2 CORE_CLK, 2 PCLK_IN, 2 reset), 0 mismatches in 35,090,114 compared bits, the capture protocol held on every vector, 8.4 min | `make pattern-sim` |
| Sampled faults fail their credited pattern | at least 200 pin faults, each fails | 200 of 200 detected (132 in parallel, 68 serially) on the accounting of `d7df0b1`, 14.5 min on 6 threads; `make signoff`'s own run on the accounting of `dd1b94c` detected 199 (section "Status") | `make pattern-faults` |
| Macro input setup, worst, slow | slack >= 0 | +3.901 ns (`A_WEN`); `A_ADDR` +5.023 ns, `A_DIN` +5.277 ns; full run 42 +3.871 ns | `make macro-inputs` |

Every figure of the table is full run 43's, the macro input setup from
`make macro-inputs` on its final database. The line period of the `latency`
runs is 200 PCLK_IN cycles, so the limit of each row is five such periods at
that run's PCLK_IN frequency plus 250 CORE_CLK cycles.

The memory test takes 10,245 CORE_CLK cycles, 76.8 us at 133.33 MHz and
87.1 us at 117.6 MHz, and drops no frame when the vertical blanking after the
start of a frame's last line holds at least 4L + `WIN_WIDTH` + 6,498 words,
where L is the line period in words: 17,218 words or 7.83 line periods at
1080p30 (specification 11.5). A requested test starts after the last
line-buffer access of the first frame that starts after the request.

The same die at 117.6 MHz (`signoff/ribwort_rmsc.toml`, the locked limits
of that grade, `--only timing,power` in all three modes at every corner,
full run 43): setup +0.932 ns slow and hold +0.064 ns fast, with slack,
clocks, corners, electrical, sdc, constrained, exceptions, parasitics and
power (38.79 mW) passing. The bench at 8.503 ns
passes its twelve runs in CI.

## Status

The specification, interface datasheet, pinout, integration notes and review
table are in `doc/`, the reference model and vector generator in `model/`,
the RTL in `rtl/` and the self-checking testbench in `tb/`. The flow in
`flow/` takes the main line from synthesis to a sealed and filled GDS at
speed grade 133, one script per stage with a checkpoint each: synthesis,
floorplan and pad ring, macros, power grid, placement with scan chains, the
designed clock and reset trees, hold repair by corner and mode, global
routing with repair and antennas, detailed routing, two ECO rounds on the
routed and extracted database, the final database with its netlist,
parasitics and LEF, and the GDS.

Every limit and goal of the table above is met in full run 43 but the
mutant bar of all modules, which stands as a `tool:` row, and the test
coverage target. `make signoff` itself exited 2 on the pattern fault
sample, which passes on the mended coverage accounting (below). Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`): the sign-off
  command counts the chip ports' bond pads on TopMetal2 as signal wire above
  Metal5. It still flags them with version 1.6d in full run 43.
  `scripts/layer_check.tcl` (`make checks`) sums routed wire by layer for
  every signal and clock net and fails on any wire above Metal5; on full run
  43 it passes on 46,105 nets. This row keeps the chip from SIGNOFF PASS and
  any release from the sign-off command's `--release` run.
* `mutants:all` (a `tool:` row): 24 of 30 caught, 80% against 85%, on the
  draw that the output recovery change's RTL gives, the same in full run 43
  as in run 42. The six survivors change nothing at the pins under any
  stimulus that the specification allows (`tb/README.md`, section 17);
  mutant 14 shows only in test mode, and its gate-level form fails `make
  scan-sim`. The control bar passes at 15 of 20.
* Test coverage: 97.47% against the 98% target (`signoff/pending`, key
  `test_coverage`; `doc/atpg.rst`, section 6). The undetected and
  ATPG-untestable faults are 6,778 against release 2.2's 7,862. The ones
  left are those blocked by the macros, those on the scan-enable tree that
  the chain test's simulation cannot credit, and those held by `test_mode`,
  among them each scan output gate's `test_mode` input stuck at 1 and the
  observe registers' gate enables. No pattern expects `oclk` high, so a
  stuck-at 0 on its test-mode path passes the patterns (design review
  DR-126).
* Coverage accounting: `make signoff`'s run of `make pattern-faults` on
  full run 43 detected 199 of 200, and its own step failed.
  `clock_leaf_83/A` stuck at 1 stops a clock leaf, and the accounting of
  `dd1b94c` credited it to `core_2`, since its capture engine takes every
  register's load from the file. The accounting of `d7df0b1` runs every
  fault that holds a clock constant in the chain test first, with the
  registers after it starting at 0 and at 1 (`doc/atpg.rst`, section 6).
  Run again on the run's netlist and pattern file (`make coverage`, then
  `make pattern-faults`), it gives 97.47% test coverage and the sample
  passes 200 of 200; these are the figures of the table. 28 faults on six
  buffers of the east tap and one trim buffer are still credited to capture
  patterns, because the walk does not reach their registers, so a sample
  that draws one of them can miss it (`runs/full-43.rst`, section 3).
* The IR solve of the sign-off command carries the macros' mean access
  current over the workload through the `[power] macro_mw` entries. `make
  ir-interior` solves the grid again at the interior line's currents, each
  macro at its own count (design review DR-144): in full run 43 the drop is
  0.67% on VDD and 0.56% on VSS at 51.6 mW, and the current density 26.8%
  of the limit, against 0.54%, 0.46% and 25.6% for the workload. On
  full run 42's database `make ir-interior` gave the same drop with every
  Metal1 rail drawn 0.04 um wide as with the built rails
  (`tests/cases/bad_ir_rails_narrow.tcl`), so its drop does not follow a
  narrowed wire and only its current density item sees one. The memory
  test's solve runs the same script (`scripts/memtest_grid.tcl`) and was
  not tried with that case.
* Margins at speed grade 133 in full run 43. The SRAM read of `u_raw1` has
  +0.158 ns at the slow corner, and hold at the fast corner +0.064 ns at a
  macro input. OCLK's falling edge keeps 0.034 ns of its 0.25 ns budget at
  the fast corner (49.04%), the CORE_CLK skew 0.026 ns of its 0.6 ns at
  the slow corner, and the CORE_CLK insertion 0.426 ns of its 3.5 ns.
* The reference model's memory-test cases were written from the
  specification after the RTL had landed, not before it (release notes,
  "Release 2.1").
* The memory test's power and the grid under it are computed from the kit's
  typical Liberty for the macros at one access a cycle; the sign-off power
  run measures only the workload.
* PCLK_IN and CORE_CLK must be paired as interface datasheet 3.1 gives
  them; the die at 133.33 MHz does not take a 74.25 MHz sensor.
* The SRAM read registers stay `sg13g2_sdfrbpq_1`: the ECO router found no
  access to the D pin of `sg13g2_sdfbbp_1`, whose setup is 0.11 ns shorter,
  unless every read register's net is routed again
  (`runs/grade-133-1.rst`, section 5).
* The sign-off timing does not analyse crosstalk delay or noise, dynamic
  supply droop, signal electromigration, variation beyond the flat derate,
  ageing, simultaneous switching noise or synchronizer MTBF, since no tool
  on this machine computes them. The integration notes, section 8, give the
  margin left at each corner; no estimate of these effects was made.
* Only `NUM_CORES=8` has been shown to repeat a whole run.

## Hand-off views

`make views` builds the hand-off package from a clean checkout (it runs the
flow to the GDS first) and collects it in `build/flow/views/`. The table
lists each view with the stage that makes it.

| View | File in `build/flow/views/` | Made by |
|---|---|---|
| GDS, sealed and filled | `ribwort_rmsc.gds` | `make gds` (`flow/8_gds.sh`) |
| Abstract LEF | `ribwort_rmsc.lef` | `make final` (`flow/8_final.tcl`) |
| Liberty, slow, typical and fast corners | `ribwort_rmsc_slow.lib`, `_typ.lib`, `_fast.lib` | `make views` (`flow/9_views.tcl`, one session for each corner, written without the constraints' driving cell) |
| Final netlist | `ribwort_rmsc.v` | `make final` (`flow/8_final.tcl`) |
| SPEF, slow, typical and fast corners | `ribwort_rmsc_slow.spef`, `_typ.spef`, `_fast.spef` | `make final` (`flow/extract.tcl`) |
| SDC, functional and scan capture modes for each part, and scan shift | `ribwort_rmsc_func_133.sdc`, `_func_117.sdc`, `_capture_133.sdc`, `_capture_117.sdc`, `ribwort_rmsc_shift.sdc` | `make views` (`scripts/sdc_view.tcl`): plain SDC written by the timer from `constraints/*.sdc` with every clock propagated and the part's grade fixed in the file, checked by `scripts/check_sdc_views.py` (integration notes, section 6.1) |
| Stuck-at test patterns, STIL (IEEE 1450) | `ribwort_rmsc.stil` | `make patterns` (`scripts/atpg/`), run by `make views` |
| Spare cells: instance, master, place, orientation, group, used or free | `ribwort_rmsc_spares.csv` | `make views` (`scripts/spare_list.tcl`) |

The pinout (`doc/pinout.rst`, `make pinout`), the interface timing data sheet
(`doc/interface.rst` with its generated section 3.5, `make datasheet`) and the
integration notes (`doc/integration.rst`) go with them.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and
make, with the IHP SG13G2 kit in `$PDK_ROOT`, and for the test patterns the
SAT-based generator `quaigh` 0.0.5 (crates.io, built with cargo) and the
BENCH writer `nl2bench` 0.13.0 (PyPI), which `scripts/install_test_tools.sh`
installs into `build/tools/` with every dependency pinned
(`scripts/atpg/requirements.txt`), and `python-sat` for the coverage
accounting. `quaigh` 0.0.6, the newest, does not build on this machine: its
SAT solver crate fetches the solver's source from GitHub while it builds, so
0.0.5, whose solver is bundled, is the version used. `build/` holds every result and
can be a link to a cache folder.

The test command is `bash .ci/run`, which CI runs on a clean checkout. It
runs the model's self-test, checks that `tests/cases/` equals a fresh
generation of the vectors, runs the recovery bench (`make recovery-sim`),
runs `signoff run signoff/ribwort_rmsc_133.toml
--only lock,design,bench,mutants,coverage` (the bench at 7.5 ns), runs the
bench at 8.503 ns through `signoff/ribwort_rmsc.toml --only design,bench`,
runs `make mutant-proof`, builds the grade's flow through placement (`make
place`), runs `signoff run --early` on the placed database, the placement
check (`make check-placement`) and the spare check on the placed design
(`make check-spares`). It prints `N passed, N failed`. Its run on a clean
clone of the release 2.2 commit `6c92d21` with an empty HOME took 6.7
minutes on 8 threads of a 15-core machine, beside full run 37, and passed
10 of 10 steps; the function sign-off reads the two mutant bars open on
their `tool:` rows.

The bench's checks were seen to fail on purpose: the run `+test=packets
+expect=packets_bad` compares against an expected file with one status word
and one pixel changed and fails naming both, the run `+test=band
+expect=band_bad` against one with bit 3 flipped in two frames with two
outcomes and fails naming both, the read-ahead assertion fires on
`tests/cases/bad_config_read_ahead.patch`, and the mutant run of `signoff`
plants faults in the RTL that the bench must catch. `tb/README.md` lists
every check, the failure that each was seen to give, and the mutants that
survive.

The table lists the make targets, with the times that full run 26 took on 8
threads of a machine of 15 cores and 47 GB, beside a CI run, except those
that name a later run.

| Target | What it does | Time |
|---|---|---|
| `make vectors` | regenerate the bench vectors from the model | seconds |
| `make synth`, `floorplan`, `macros`, `pdn`, `place` | the flow stages, each writing a checkpoint in `build/flow/`, at `SPEED_GRADE` 133 unless told otherwise | 2.5 min |
| `make check-placement` | floorplan, macro, pad, region, read register and utilization checks, and the scan chains, on the placed design | 30 s |
| `make check-spares` | the spare groups against their plan, ties, dont_touch and reach, on `CHECK_ODB` | 20 s |
| `make cts`, `hold`, `groute`, `route`, `eco`, `final` | the later stages, to the final database | 22 min |
| `make gds` | the sealed and filled GDS | 8 min |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of each mode and part, spare-cell list, and the STIL patterns of `make patterns`, which it runs | 1 min before the patterns |
| `make signoff-function` | lock, design, bench, mutants and coverage of speed grade 133 through `signoff` | 3 min |
| `make signoff-function-117` | the bench at the 117.6 MHz grade's clocks | 20 s |
| `make checks` | the own skew, spread, window, duty, utilization, spare, observe tap, layer and current-density checks on the final database | 1.5 min |
| `make clock-power` | clock network power by kind of clock cell and the clock gates' open time, judged against 27.2 mW, from a sign-off run's power and activity reports | 4 s |
| `make pipeline-figures` | the pipeline figures and the output FIFO window at 8.503 and 7.5 ns (`tb/pipeline_figures_tb.sv`) | 20 s |
| `make recovery-sim` | the recovery bench (`tb/recovery_tb.sv`, `tb/README.md` section 16): frames after one that breaks the sensor rules, `LINE_DELAY` 201 and 239 at any phase and 400 ppm, `pclk_rst_n` alone with the `input_ok` and word-order probes, power-up from 16 random register states with a reset of the least length, 61 runs with the RTL's assertions armed | 17 s on 4 cores |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist | 2.5 min together |
| `make memtest-faults` | the memory test from the pins on the final netlist with a stuck-at 0, a stuck-at 1 and a transition fault in one cell of a raw, a fused and a weight macro's model, and once without a fault | 4.3 min in full run 33 |
| `make patterns` | stuck-at scan patterns in STIL from the final netlist into `build/patterns/` (`scripts/atpg/`, tools pinned by `scripts/install_test_tools.sh`, `doc/atpg.rst`), then the coverage accounting | 3 min 2 s up to the coverage accounting and 10 min 15 s for it, 3 threads, in full run 36; building the tools took 40 s |
| `make pattern-sim` | every pattern of the STIL file on the final netlist with the kit's models, the registers loaded and compared in parallel at each capture, a few patterns serially through every chain, and the capture protocol held on every vector | 9.3 min in full run 39, 3 threads |
| `make pattern-faults` | a fixed sample of detected faults, each injected into the final netlist and run with the pattern credited with it; each must fail | 26.6 min in full run 39, 3 threads |
| `make mutant-proof` | the proof that stands in for the sign-off command's on mutant 93: the original and the mutated memory test sequencer, each with both collar kinds, agree on every output from reset (`MUTANT_PATCH` names another mutant) | 1 s |
| `make ir-interior` | static IR drop and current density at the interior line's currents: the interior window's instance power, each macro at its own counted access power (specification 13.1) | about 1 min |
| `make memtest-grid` | static IR drop and current density of a database under the memory test at both grades, and the map of where the limit is passed; `make checks` runs it as step `memtest_grid` | in `make checks` |
| `make reset-report` | the core reset release tree: buffers, depth, arrivals, recovery and removal, at both corners | not timed |
| `make macro-inputs` | setup slack at the macros' functional input pins by kind, in `func` at the slow corner on `CHECK_ODB` with `CHECK_SPEF` | 1 min |
| `make signoff` | the flow and the views with the patterns, the sign-off command on `signoff/ribwort_rmsc_133.toml`, the same database's timing and power at 117.6 MHz (`signoff/ribwort_rmsc.toml --only timing,power`) and every own check and simulation, the power account at both grades among them; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` | 180 min in full run 43, beside a coverage and a pattern fault trial of 3 threads each in its first hour: 48 to the GDS and the views, 20 for the patterns and their accounting, 53 for the sign-off command (its DRC 52 min), and 59 for the 117.6 MHz timing and power, the own checks, the power windows and the simulations |
| `make macro-access` | each macro's reads and writes in the workload at the Liberty's energies, checked against the passes of specification 4.1, and its bad input | about 1 min |
| `make power-windows` | the sign-off power check in the six row-class windows of `signoff/windows`, three at a time | 7.5 min in full run 39, 2 threads each |
| `make power-account` | core power by window and class and the core energy per 1080p30 frame, against `runs/power-account-2.2.tsv`; `make power-account-117` the whole workload at 117.6 MHz | seconds |
| `make power-split` | the command's power by group, kind, unit and clock gating | 15 s |
| `make pinout` | `doc/pinout.rst` and its pad-ring picture from the final database | 3 s |
| `make datasheet` | section 3.5 of the interface datasheet from the own checks' reports | 1 s |
| `make report-excerpt` | `runs/RUN-interface.txt`, the excerpt of the window and spread reports of both corners | 1 s |
| `make place-images`, `make final-images` | placement, clock arrival and routing pictures | 1 min |
| `make congestion-map` | the global-route congestion map of a stage | 15 s |
| `make cell-area` | standard-cell area by kind of cell on a database | not timed |
| `make decap-capacitance` | decap cell capacitance and leakage at the three corners in ngspice, into `build/decap/` (`runs/decap-capacitance.txt`) | 1 s |
| `make supply-sources` | the supply sources of the sign-off configuration from the power grid | not timed |
| `make rc-calibrate` | `flow/layer_rc.tcl`, the layer RC fitted to extraction on a routed database | 56 s (full run 3's database) |
| `make gds-dev`, `gds-cases` | the GDS stage on a placed DEF, and its bad cases | not timed |
