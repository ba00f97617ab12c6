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
flat level, `ribwort_rmsc`, with its pad ring, ten SRAM macros and 26,541
logic cells at synthesis, on a die of 2730.9 um by 2160 um.

<img src="runs/full-33-route.png" width="480" alt="Routed chip of release 2.1, Metal2 to Metal5">

The picture is the routed chip of release 2.1 (full run 33), Metal2 to
Metal5. `runs/full-33-clock.png` shows the register clock arrivals with the
spare groups and the PCLK_IN capture tree, `runs/full-33-congestion.png` the
global route congestion, and `runs/full-33-place.png` the placement by unit.

Release 2.1 (commit `2b33f28`, notes in `doc/release.rst` under "Release 2.1")
adds the memory self-test: a configuration packet requests it (`MEM_TEST`,
address 0x008), it runs March C- over two data backgrounds on all ten macros
at once, one access per macro and cycle, in the vertical blanking after the
next frame, and status words 9 and 10 report it (specification 11, interface
datasheet 9, integration notes 5). Each SRAM wrapper holds a collar that
drives the macro's own test port from registers at its pins. It is a new die
with every layer built from the main line, on release 2.0's pins, pad edges
and pad order, 68.8 um wider, with the outline fixed again at 52%. The grid's
Metal1 rails end at the core edge and its TopMetal2 stripes stand at half
the pitch, so that the test runs at the full rate; the core reset's release
net is a designed tree, and the divider's trim keeps both OCLK edges inside
their budget. Every existing vector passes byte for byte, since status words
9 and 10 read 0 until a test runs.

Release 2.1 was built and judged as one command, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`, on a clean checkout of `d321086`, in full run 33. The
sign-off command gave SIGNOFF OPEN with 26 checks passed on
`signoff/ribwort_rmsc_133.toml` and two items open, both `tool:` rows of
`signoff/pending`, tried again in this run: `routing:top_layer`, which flags
the 45 chip ports because they are the kit's bond pads on TopMetal2, and the
mutant bar of all modules, where one survivor only swaps the order of the two
data backgrounds that a collar writes and expects back (section "Status").
The same database judged at 117.6 MHz passed all eight timing checks of
`signoff/ribwort_rmsc.toml` in both modes at every corner. Every own check,
the clock power limit, the pipeline figures, the scan shift and reset
simulations and the memory test's fault simulation passed. Because of the
open rows the chip is not signed off: SIGNOFF PASS is not reached, and the
`--release` run of the sign-off command was not made, since it admits no open
item. Full run 32, the run before it, had missed the clock network power
limit (28.92 mW), because the spare groups of the wider east strip stretched
the east tap's tree; `runs/clock-power-3.rst` gives the cause and the change.

Full run 34 rebuilt the release commit `2b33f28` and passed `record`
against full run 33: SIGNOFF OPEN with 27 checks passed, `record` 17 of 17,
and only the same two `tool:` rows open, and every own check and simulation
passed. Its build was a copy of full run 33's, in a clean checkout of the
release commit, whose build inputs equal `d321086`'s; there `make signoff
NUM_CORES=8` found every stage up to the final database current, wrote the
GDS again because the Makefile judged that stage by its scripts' dates (the
same records, only the GDS's dates differ), and ran the views, the sign-off
commands, the own checks and the simulations. The GDS stage now counts its
scripts by content, as the others do.

Release 2.2, production test, is built but not yet released: no recorded
run exists for it. It adds stuck-at scan patterns in STIL with their
coverage (`make patterns`, `doc/atpg.rst`), the scan capture mode
`capture` timed in sign-off at every corner (`constraints/capture.sdc`),
observe registers on the ten macros' functional inputs, and a designed
`scan_en` tree, on a die 26.4 um wider (2757.3 x 2160 um), with release
2.1's pins, pad edges and pad order (specification 12, interface datasheet
10). Its trials are in `runs/capture-1.rst` and `runs/production-1.rst`.
Trial T3 passed every sign-off check on `signoff/ribwort_rmsc_133.toml`
but `record` (against release 2.1's figures) with three `tool:` rows
open, `routing:top_layer`, `mutants:all` and `mutants:control`, the last
because the command's proof of an unobservable mutant now stops at its CPU
limit (`make mutant-proof` stands in); its own checks and the clock power
passed (setup +0.128 ns, hold +0.065 ns, 26.49 mW of clock power). Its
patterns give 96.19% test coverage against the 98% target; with the
observe taps moved to the macro pins (`runs/observe-taps-1.rst`, now on
the main line) they give 96.99%, the best of three attempts, which stands
in `signoff/pending`. The main line as it stands, with those taps, has not
been through the sign-off command.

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
| 2.1 | `2b33f28` | 2730.9 x 2160 um | full run 33 | `make signoff` here | memory self-test, every layer new |

## Targets and results

The table gives each target of speed grade 133 against the figure measured in
full run 33 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean
checkout of `d321086`). Slow and fast are the 1.08 V, 125 C and 1.32 V,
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
| Cells | about 32,000, at most 64,000 synthesized (the locked ceiling) | 26,541 logic cells at synthesis, 45,600 placed with 1,040 spare cells | sign-off and `make checks` |
| Die area (goal) | at most 6,147,000 um2 | 5,898,744 um2 (2730.9 x 2160 um) | sign-off |
| Setup, every corner and mode, extracted | slack >= 0 | +0.118 ns slow (SRAM read of `u_raw1`; serializer outputs +0.881 ns, recovery +1.694 ns), +1.637 ns typical, +2.321 ns fast | sign-off |
| Hold, every corner and mode | slack >= 0 | +0.209 / +0.122 / +0.069 ns slow / typical / fast (worst of both modes, an SRAM data input; shift mode +0.090 ns) | sign-off |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks` |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks` |
| OCLK duty cycle at the pin, both corners | 48.89% to 51.11% (interface datasheet 3.1) | 50.60 / 50.61% slow, 49.05 / 49.17% fast (late / early edges) | `make checks` |
| CORE_CLK skew, same edge, 5% OCV, SRAM clock pins included | 0.6 ns | 0.494 ns slow, 0.217 ns fast | `make checks` |
| CORE_CLK insertion from the pad | 3.5 ns | 2.948 ns slow, 1.270 ns fast | `make checks` |
| PCLK_IN skew among capture registers | 0.5 ns | 0.042 ns slow, 0.021 ns fast | `make checks` |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns | 0.344 ns slow, 0.559 ns fast | `make checks` |
| Serializer switching spread, per bank | 1.0 ns | 0.871 / 0.850 ns slow, 0.643 / 0.632 ns fast (rising / falling bank) | `make checks` |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline; decap and filler not counted | 52.2% for the design's own cells, 53.2% with the 1,040 spare cells (848,655 um2 in all) | `make checks` |
| Spare cells | groups over the logic regions, each logic cell within a stated distance | 52 groups of 20 cells, none used; every logic-region cell within 189.6 um of a group (200 um stated), every corridor and east-strip cell within 331.4 um (360 um stated) | `make checks` (`scripts/check_spares.tcl`) |
| Static IR drop, workload | 3% per rail | 0.56% VDD, 0.48% VSS at 54.2 mW | sign-off |
| Grid current density, workload | within the LEF DC limits | 17.5% of the limit at worst | `make checks` |
| Grid under the memory test, 133.33 / 117.6 MHz | within the LEF DC limits, 3% drop | 39.0% / 34.4% of the limit; drop 1.53% VDD, 1.29% VSS at 133.33 MHz; 131.0 mW in all, 87.35 mW of it in the macros (kit typical Liberty) | `make checks`, step `memtest_grid` |
| Clock network power, workload at 133.33 MHz, typical corner | at most 27.2 mW | 26.08 mW of 54.20 mW | sign-off and `make clock-power` |
| Clock pin slew | 0.15 ns at the typical corner | 0.106 ns at worst | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 83.3% (a `tool:` row, section "Status"), 70% | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 runs | sign-off |
| DRC, LVS, antennas | clean, no waiver | pass | sign-off |
| Scan shift through every chain | every chain | 5 chains (1,764, 1,765, 1,765, 1,765 and 180 registers), 0 mismatches | `make scan-sim` |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known after reset assertion, OCLK at 22.500 ns after release | `make reset-sim` |
| Pipeline figures of specification 4.4 at both grades | the FIFO window holds `LINE_DELAY` 220 | equal in cycles at both grades; window 201 to 240 at 7.5 ns | `make pipeline-figures` |

Every figure of the table is full run 33's. The line period of the `latency`
runs is 200 PCLK_IN cycles, so the limit of each row is five such periods at
that run's PCLK_IN frequency plus 250 CORE_CLK cycles.

The memory test takes 10,245 CORE_CLK cycles, 76.8 us at 133.33 MHz and
87.1 us at 117.6 MHz, and drops no frame when the vertical blanking after the
start of a frame's last line holds at least 4L + `WIN_WIDTH` + 6,498 words,
where L is the line period in words: 17,218 words or 7.83 line periods at
1080p30 (specification 11.5). A requested test starts after the last
line-buffer access of the first frame that starts after the request.

The same die at 117.6 MHz (`signoff/ribwort_rmsc.toml`, the locked limits
of that grade, `--only timing` in both modes at every corner, full run 33):
setup +0.972 ns slow, +2.139 ns typical, +2.351 ns fast, and hold
+0.209 / +0.122 / +0.069 ns, with slack, clocks, corners, electrical, sdc,
constrained, exceptions and parasitics passing. The bench at 8.503 ns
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

Every limit and goal of the table above is met in full run 33 but the mutant
bar of all modules, which stands as a `tool:` row. Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`): the sign-off
  command counts the chip ports' bond pads on TopMetal2 as signal wire above
  Metal5. It was tried again with version 1.6d in full run 33 and still
  flags them. `scripts/layer_check.tcl` (`make checks`) sums routed wire by
  layer for every signal and clock net and fails on any wire above Metal5;
  on full run 33 it passes on 45,244 nets. This row keeps the chip from
  SIGNOFF PASS and the release from the sign-off command's `--release` run.
* `mutants:all` (a `tool:` row): 25 of 30 caught, 83.3% against 85%.
  Survivor 1 only swaps the order of the two data backgrounds that
  `u_weight0`'s collar writes and then expects back, which no output can
  show while a macro returns what was written, and the sign-off command's
  proof cuts the macros out; without it the draw is caught 25 times of 29
  (86.2%). `make memtest-faults` stands in for the collars' data path, and
  it catches the control survivor that holds the written value at 0. The
  control bar passes at 70%, exactly its limit: six control survivors sit
  in the collars and the test sequencer. `tb/README.md`, section 12.7,
  reads each of them: they change what a collar writes and expects alike,
  or its idle test port, so no pin shows them while the macros return what
  was written, and the kit's macro models offer no faulty macro.
* Margins at speed grade 133. The SRAM read of `u_raw1` has +0.118 ns at
  the slow corner, and hold at the fast corner +0.069 ns on a macro's data
  input. OCLK's falling edge keeps 0.037 ns of its 0.25 ns budget at the
  fast corner (0.115 ns at the slow one).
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
* `mutants:control` (a `tool:` row, release 2.2 only): with the observe
  registers the command's proof of mutant 93, which release 2.1's run
  proved equivalent and replaced, stops at its CPU limit, so the control
  bar reads 13 of 20 (65%) on trial T2 and in CI. The mutant changes no
  output, which `make mutant-proof` proves (`tb/README.md`, section 12.7).
* Release 2.2's stuck-at patterns reach 96.99% test coverage against the
  98% target after three attempts (`signoff/pending`, `doc/atpg.rst`
  section 6). The ATPG-untestable faults left are those blocked by the
  macros (the SRAM-loaded registers, the test port's buffers, the enables
  gated by `test_mode`) and those on the scan-enable tree that the chain
  test's simulation cannot credit. The taps run's final database held
  +0.023 ns of hold at the fast corner by the flow's own report and
  +0.050 ns by the sign-off command's timing (`--only timing`, 8 of 8
  checks passed), on a macro data pin next to a tap. No pattern expects
  `oclk` high, so a stuck-at 0 on its test-mode path passes the patterns
  (design review DR-126).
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
builds the grade's flow through placement (`make place`), runs `signoff run
--early` on the placed database, the placement check (`make
check-placement`) and the spare check on the placed design (`make
check-spares`). It prints `N passed, N failed`. Its run on a clean clone of
the release 2.1 commit `2b33f28` with an empty HOME took 8 minutes on 8
threads of a 15-core machine, beside full run 34, and passed 9 of 9 steps.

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
that name full run 33.

| Target | What it does | Time |
|---|---|---|
| `make vectors` | regenerate the bench vectors from the model | seconds |
| `make synth`, `floorplan`, `macros`, `pdn`, `place` | the flow stages, each writing a checkpoint in `build/flow/`, at `SPEED_GRADE` 133 unless told otherwise | 2.5 min |
| `make check-placement` | floorplan, macro, pad, region, read register and utilization checks, and the scan chains, on the placed design | 30 s |
| `make check-spares` | the spare groups against their plan, ties, dont_touch and reach, on `CHECK_ODB` | 20 s |
| `make cts`, `hold`, `groute`, `route`, `eco`, `final` | the later stages, to the final database | 22 min |
| `make gds` | the sealed and filled GDS | 8 min |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of both modes, spare-cell list | 1 min |
| `make signoff-function` | lock, design, bench, mutants and coverage of speed grade 133 through `signoff` | 3 min |
| `make signoff-function-117` | the bench at the 117.6 MHz grade's clocks | 20 s |
| `make checks` | the own skew, spread, window, duty, utilization, spare, layer and current-density checks on the final database | 1.5 min |
| `make clock-power` | clock network power by kind of clock cell and the clock gates' open time, judged against 27.2 mW, from a sign-off run's power and activity reports | 4 s |
| `make pipeline-figures` | the pipeline figures and the output FIFO window at 8.503 and 7.5 ns (`tb/pipeline_figures_tb.sv`) | 10 s |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist | 2.5 min together |
| `make memtest-faults` | the memory test from the pins on the final netlist with a stuck-at 0, a stuck-at 1 and a transition fault in one cell of a raw, a fused and a weight macro's model, and once without a fault | 4.3 min in full run 33 |
| `make patterns` | stuck-at scan patterns in STIL from the final netlist into `build/patterns/` (`scripts/atpg/`, tools pinned by `scripts/install_test_tools.sh`, `doc/atpg.rst`), then the coverage accounting | 2 min 40 s up to the coverage accounting, on release 2.1's netlist with 3 threads |
| `make pattern-sim` | every pattern of the STIL file on the final netlist with the kit's models, the registers loaded and compared in parallel at each capture, a few patterns serially through every chain, and the capture protocol held on every vector | 6.2 min on trial T2 of release 2.2, 3 threads |
| `make pattern-faults` | a fixed sample of detected faults, each injected into the final netlist and run with the pattern credited with it; each must fail | see the recorded run |
| `make mutant-proof` | the proof that stands in for the sign-off command's on mutant 93: the original and the mutated memory test sequencer, each with both collar kinds, agree on every output from reset (`MUTANT_PATCH` names another mutant) | 1 s |
| `make memtest-grid` | static IR drop and current density of a database under the memory test at both grades, and the map of where the limit is passed; `make checks` runs it as step `memtest_grid` | in `make checks` |
| `make reset-report` | the core reset release tree: buffers, depth, arrivals, recovery and removal, at both corners | not timed |
| `make signoff` | release 2.1: the flow and the views, the sign-off command on `signoff/ribwort_rmsc_133.toml`, the same database's timing at 117.6 MHz (`signoff/ribwort_rmsc.toml --only timing`) and every own check and simulation, the memory test's fault simulation among them; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` | 106 min in full run 33: 45 to the views, 48 for the sign-off command (its DRC 48 min, beside the other checks), 1.5 for the 117.6 MHz timing, 11 for the own checks and simulations |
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
