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
flat level, `ribwort_rmsc`, with its pad ring, ten SRAM macros and 26,876
logic cells at synthesis, on a die of 2757.3 um by 2160 um. Five scan chains
and stuck-at patterns in STIL test its logic on a tester.

<img src="runs/full-36-route.png" width="480" alt="Routed chip of release 2.2, Metal2 to Metal5">

The picture is the routed chip of release 2.2 (full run 36), Metal2 to
Metal5. `runs/full-36-clock.png` shows the register clock arrivals,
`runs/full-36-congestion.png` the global route congestion, and
`runs/full-36-place.png` the placement by unit.

Release 2.2 (commit `6c92d21`, notes in `doc/release.rst` under "Release
2.2") makes the part testable on a tester. `make patterns` writes stuck-at
scan patterns in STIL (IEEE 1450) from the final netlist with their coverage
by class (`doc/atpg.rst`), and the file joins the hand-off views; the scan
capture mode `capture` is timed in sign-off at every corner
(`constraints/capture.sdc`); and observe registers with XOR trees, tapped
at the pins, watch the ten macros' functional inputs. `scan_en` has a
designed buffer tree. It changes no function, so every vector of earlier
releases passes as it is. It is a new die with every layer built from the
main line, on release 2.1's pins, pad edges and pad order, 26.4 um wider,
with the outline fixed again at 52% (specification 12, interface datasheet
10, integration notes 5).

Release 2.2 was built and judged as one command, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`, on a clean checkout of `b9e379a`, in full run 36
(`runs/full-36.rst`). The sign-off command gave SIGNOFF OPEN with 26 checks
passed on `signoff/ribwort_rmsc_133.toml` and three items open, all `tool:`
rows of `signoff/pending` tried again in this run: `routing:top_layer`, the
45 bond pads on TopMetal2; the mutant bar of all modules, release 2.1's
survivor; and the control bar, whose proof of one equivalent mutant now
stops at the command's CPU limit (section "Status"). Setup and hold passed
in `func`, `shift` and `capture` at every corner, and the same database
judged at 117.6 MHz passed all eight timing checks of
`signoff/ribwort_rmsc.toml`. Every own check, the clock power limit, the
pipeline figures, the scan shift and reset simulations, the memory test's
fault simulation, the mutant proof, the pattern simulation (every pattern,
no mismatch) and the pattern fault check (200 of 200 sampled faults
detected) passed. The patterns reach 96.99% test coverage against the 98%
target, which stays open after three attempts. Because of the open rows the
chip is not signed off: SIGNOFF PASS is not reached, and the `--release`
run of the sign-off command was not made, since it admits no open item.
Full run 35, the same command before it, was cut off when its machine was
replaced.

Full run 37 rebuilt the release commit `6c92d21` and passed `record`
against full run 36: SIGNOFF OPEN with 27 checks passed, `record` 17 of 17,
and only the same three `tool:` rows open, and every own check and
simulation passed. Its build was a copy of full run 36's, in a clean
checkout of the release commit, whose build inputs equal `b9e379a`'s; there
`make signoff NUM_CORES=8` found every stage up to the GDS current and ran
the views, the patterns, the sign-off commands, the own checks and the
simulations in 91 minutes. The views equal full run 36's but the STIL
file's date line.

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
full run 36 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean
checkout of `b9e379a`). Slow and fast are the 1.08 V, 125 C and 1.32 V,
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
| Cells | about 32,000, at most 64,000 synthesized (the locked ceiling) | 26,876 logic cells at synthesis, 45,797 placed with 1,040 spare cells | sign-off and `make checks` |
| Die area (goal) | at most 6,147,000 um2 | 5,955,768 um2 (2757.3 x 2160 um) | sign-off |
| Setup, every corner and mode, extracted | slack >= 0 | +0.113 ns slow (SRAM read of `u_raw3`; serializer outputs +1.034 ns, recovery +1.799 ns), +1.776 ns typical, +2.349 ns fast, all in `func`; `shift` +11.017 ns and `capture` +13.781 ns at the slow corner | sign-off |
| Hold, every corner and mode | slack >= 0 | +0.263 / +0.146 / +0.051 ns slow / typical / fast (worst of the three modes, an SRAM data input in `func`; `shift` and `capture` +0.095 ns at the fast corner) | sign-off |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks` |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks` |
| OCLK duty cycle at the pin, both corners | 48.89% to 51.11% (interface datasheet 3.1) | 50.78 / 50.76% slow, 49.12 / 49.22% fast (late / early edges) | `make checks` |
| CORE_CLK skew, same edge, 5% OCV, SRAM clock pins included | 0.6 ns | 0.557 ns slow, 0.229 ns fast | `make checks` |
| CORE_CLK insertion from the pad | 3.5 ns | 2.858 ns slow, 1.229 ns fast | `make checks` |
| PCLK_IN skew among capture registers | 0.5 ns | 0.033 ns slow, 0.014 ns fast | `make checks` |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns | 0.338 ns slow, 0.554 ns fast | `make checks` |
| Serializer switching spread, per bank | 1.0 ns | 0.879 / 0.857 ns slow, 0.638 / 0.630 ns fast (rising / falling bank) | `make checks` |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline; decap and filler not counted | 51.7% for the design's own cells, 52.7% with the 1,040 spare cells (861,684 um2 in all) | `make checks` |
| Spare cells | groups over the logic regions, each logic cell within a stated distance | 52 groups of 20 cells, none used; every logic-region cell within 192.5 um of a group (200 um stated), every corridor and east-strip cell within 343.4 um (360 um stated) | `make checks` (`scripts/check_spares.tcl`) |
| Static IR drop, workload | 3% per rail | 0.57% VDD, 0.48% VSS at 58.0 mW | sign-off |
| Grid current density, workload | within the LEF DC limits | 20.0% of the limit at worst | `make checks` |
| Grid under the memory test, 133.33 / 117.6 MHz | within the LEF DC limits, 3% drop | 52.0% / 45.8% of the limit; drop 1.55% VDD, 1.29% VSS at 133.33 MHz; 130.0 mW in all, 87.35 mW of it in the macros (kit typical Liberty) | `make checks`, step `memtest_grid` |
| Clock network power, workload at 133.33 MHz, typical corner | at most 27.2 mW | 24.16 mW of 58.04 mW | sign-off and `make clock-power` |
| Clock pin slew | 0.15 ns at the typical corner | 0.106 ns at worst | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% and 65% (both `tool:` rows, section "Status"; `make mutant-proof` proves the control survivor equivalent) | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 runs | sign-off |
| DRC, LVS, antennas | clean, no waiver | pass | sign-off |
| Scan shift through every chain | every chain | 5 chains (1,792, 1,792, 1,792, 1,793 and 180 registers), 0 mismatches | `make scan-sim` |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known from 50.2 ns, 0.2 ns after reset assertion; OCLK at 22.500 ns after release | `make reset-sim` |
| Pipeline figures of specification 4.4 at both grades | the FIFO window holds `LINE_DELAY` 220 | equal in cycles at both grades; window 201 to 240 at 7.5 ns | `make pipeline-figures` |
| Stuck-at test coverage (specification 12.5) | at least 98% | 96.99% test coverage, 94.19% fault coverage: missed after three attempts (`signoff/pending`, key `test_coverage`); left: 7,310 ATPG-untestable (4,332 blocked by the macros, 2,340 held by `scan_en`, 340 by several constraints, 291 by `test_mode`, 7 by the resets), 552 undetected, 0 aborted | `make patterns` (coverage report) |
| Patterns per capture domain and test time | patterns per domain, the chain test and two reset patterns (specification 12.3) | 4,154 CORE_CLK and 75 PCLK_IN patterns, the chain test and 2 reset patterns; 7,602,464 vectors, 304.1 ms a die at 25 MHz (CORE_CLK 298.4 ms, PCLK_IN 5.4 ms) | `make patterns` |
| Pattern simulation on the final netlist | every pattern, and each domain serially | all 4,232 patterns in parallel and 7 serially through the pins (chain test, 2 CORE_CLK, 2 PCLK_IN, 2 reset), 0 mismatches in 28,822,050 compared bits, the capture protocol held on every vector, 4.7 min | `make pattern-sim` |
| Sampled faults fail their credited pattern | at least 200 pin faults, each fails | 200 of 200 detected (119 at random, 45 for the units, 12 each on observe registers, XOR trees and clock gate enables), 25 of them seen only as an X where the file expects L or H; 15.4 min | `make pattern-faults` |
| Macro input setup, worst, slow | slack >= 0 | +2.520 ns (`A_WEN`); `A_ADDR` +5.192 ns, `A_DIN` +5.275 ns; release 2.1 +2.250 ns | `make macro-inputs` |

Every figure of the table is full run 36's. The line period of the `latency`
runs is 200 PCLK_IN cycles, so the limit of each row is five such periods at
that run's PCLK_IN frequency plus 250 CORE_CLK cycles.

The memory test takes 10,245 CORE_CLK cycles, 76.8 us at 133.33 MHz and
87.1 us at 117.6 MHz, and drops no frame when the vertical blanking after the
start of a frame's last line holds at least 4L + `WIN_WIDTH` + 6,498 words,
where L is the line period in words: 17,218 words or 7.83 line periods at
1080p30 (specification 11.5). A requested test starts after the last
line-buffer access of the first frame that starts after the request.

The same die at 117.6 MHz (`signoff/ribwort_rmsc.toml`, the locked limits
of that grade, `--only timing` in all three modes at every corner, full run
36): setup +1.114 ns slow, +2.268 ns typical, +2.349 ns fast in `func`, and
hold +0.263 / +0.146 / +0.051 ns, with slack, clocks, corners, electrical,
sdc, constrained, exceptions and parasitics passing. The bench at 8.503 ns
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

Every limit and goal of the table above is met in full run 36 but the two
mutant bars, which stand as `tool:` rows, and the test coverage target.
Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`): the sign-off
  command counts the chip ports' bond pads on TopMetal2 as signal wire above
  Metal5. It was tried again with version 1.6d in full run 36 and still
  flags them. `scripts/layer_check.tcl` (`make checks`) sums routed wire by
  layer for every signal and clock net and fails on any wire above Metal5;
  on full run 36 it passes on 45,122 nets. This row keeps the chip from
  SIGNOFF PASS and the release from the sign-off command's `--release` run.
* `mutants:all` (a `tool:` row): 25 of 30 caught, 83.3% against 85%.
  Survivor 1 only swaps the order of the two data backgrounds that
  `u_weight0`'s collar writes and then expects back, which no output can
  show while a macro returns what was written, and the sign-off command's
  proof cuts the macros out; without it the draw is caught 25 times of 29
  (86.2%). `make memtest-faults` stands in for the collars' data path.
  `tb/README.md`, section 12.7, reads each survivor.
* `mutants:control` (a `tool:` row): 13 of 20 (65%) against 70%. With the
  observe registers the command's proof of mutant 93, which release 2.1's
  run proved equivalent and replaced, stops at its CPU limit, so the mutant
  counts as a survivor. It changes no output, which `make mutant-proof`
  proves in `make signoff` and CI (`tb/README.md`, section 12.7).
* Test coverage: 96.99% against the 98% target, after three attempts
  (`signoff/pending`, key `test_coverage`; `doc/atpg.rst`, section 6). The
  ATPG-untestable faults left are those blocked by the macros (the
  SRAM-loaded registers, the test port's buffers, the enables gated by
  `test_mode`) and those on the scan-enable tree that the chain test's
  simulation cannot credit. The macros' own pin branches are outside the
  fault list. No pattern expects `oclk` high, so a stuck-at 0 on its
  test-mode path passes the patterns (design review DR-126).
* `scan_out[4]` follows the last register of chain 4, a bit of the capture
  FIFO's write pointer, in functional operation, and its pad draws 5.21 mW
  of the workload's 58.04 mW into the 10 pF board load (release 2.1: none;
  `runs/full-36.rst`, section 5). The integration notes ask for a light
  load on the scan outputs; gating them with `test_mode` is left to a
  later release.
* Margins at speed grade 133. The SRAM read of `u_raw3` has +0.113 ns at
  the slow corner, and hold at the fast corner +0.051 ns on a macro data
  input beside a tap buffer (+0.023 ns by the flow's own report). OCLK's
  falling edge keeps 0.051 ns of its 0.25 ns budget at the fast corner
  (0.074 ns at the slow one), and the CORE_CLK skew 0.043 ns of its
  0.6 ns at the slow corner.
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
| SDC, functional, scan shift and scan capture modes | `ribwort_rmsc_func.sdc`, `ribwort_rmsc_shift.sdc`, `ribwort_rmsc_capture.sdc` | copies of `constraints/func.sdc` (speed grade from `SPEED_GRADE`, 133 by default), `constraints/shift.sdc` and `constraints/capture.sdc` |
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
generation of the vectors, runs `signoff run signoff/ribwort_rmsc_133.toml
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
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of the three modes, spare-cell list, and the STIL patterns of `make patterns`, which it runs | 1 min before the patterns |
| `make signoff-function` | lock, design, bench, mutants and coverage of speed grade 133 through `signoff` | 3 min |
| `make signoff-function-117` | the bench at the 117.6 MHz grade's clocks | 20 s |
| `make checks` | the own skew, spread, window, duty, utilization, spare, observe tap, layer and current-density checks on the final database | 1.5 min |
| `make clock-power` | clock network power by kind of clock cell and the clock gates' open time, judged against 27.2 mW, from a sign-off run's power and activity reports | 4 s |
| `make pipeline-figures` | the pipeline figures and the output FIFO window at 8.503 and 7.5 ns (`tb/pipeline_figures_tb.sv`) | 10 s |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist | 2.5 min together |
| `make memtest-faults` | the memory test from the pins on the final netlist with a stuck-at 0, a stuck-at 1 and a transition fault in one cell of a raw, a fused and a weight macro's model, and once without a fault | 4.3 min in full run 33 |
| `make patterns` | stuck-at scan patterns in STIL from the final netlist into `build/patterns/` (`scripts/atpg/`, tools pinned by `scripts/install_test_tools.sh`, `doc/atpg.rst`), then the coverage accounting | 3 min 2 s up to the coverage accounting and 10 min 15 s for it, 3 threads, in full run 36; building the tools took 40 s |
| `make pattern-sim` | every pattern of the STIL file on the final netlist with the kit's models, the registers loaded and compared in parallel at each capture, a few patterns serially through every chain, and the capture protocol held on every vector | 4.7 min in full run 36, 3 threads |
| `make pattern-faults` | a fixed sample of detected faults, each injected into the final netlist and run with the pattern credited with it; each must fail | 15.4 min in full run 36, 3 threads |
| `make mutant-proof` | the proof that stands in for the sign-off command's on mutant 93: the original and the mutated memory test sequencer, each with both collar kinds, agree on every output from reset (`MUTANT_PATCH` names another mutant) | 1 s |
| `make memtest-grid` | static IR drop and current density of a database under the memory test at both grades, and the map of where the limit is passed; `make checks` runs it as step `memtest_grid` | in `make checks` |
| `make reset-report` | the core reset release tree: buffers, depth, arrivals, recovery and removal, at both corners | not timed |
| `make macro-inputs` | setup slack at the macros' functional input pins by kind, in `func` at the slow corner on `CHECK_ODB` with `CHECK_SPEF` | 1 min |
| `make signoff` | release 2.2: the flow and the views with the patterns, the sign-off command on `signoff/ribwort_rmsc_133.toml`, the same database's timing at 117.6 MHz (`signoff/ribwort_rmsc.toml --only timing`) and every own check and simulation, the pattern simulation and fault check among them; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` | 136 min in full run 36: 37 to the final database, 22 to the views and patterns, 46 for the sign-off command (its DRC 46 min, beside the other checks), 2 for the 117.6 MHz timing, 29 for the own checks and simulations |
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
