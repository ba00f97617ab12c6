# ribwort-rmsc

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It sits between a 1920x1080 two-exposure Quad-Bayer sensor at
30 frames/s and a parallel-input serializer: it fuses the two exposures into a
16-bit linear image, suppresses motion ghosts, remosaics to standard Bayer,
compands to 12 bits and sends the result on a double-data-rate port with a
forwarded clock. The core takes one pixel per cycle. Speed grade 133 runs it at
133.33 MHz (7.500 ns at the slow corner, 1.08 V, 125 C) with an 84.18 MHz
sensor clock, and the same die is sold at 117.6 MHz with a 74.25 MHz one. The
chip is one flat level, `ribwort_rmsc`, with its pad ring, ten SRAM macros
and 24,266 logic cells at synthesis, on a die of 2662.1 um by 2160 um.

<img src="runs/full-27-route.png" width="480" alt="Routed chip of speed grade 133, Metal2 to Metal5">

The picture is the routed chip of release 2.0 (full run 27), Metal2 to
Metal5. `runs/full-27-clock.png` shows the register clock arrivals with the
spare groups and the PCLK_IN capture tree, `runs/full-27-congestion.png` the
global route congestion, and `runs/full-27-place.png` the placement by unit.

The main line holds the work of release 2.1, a self-test of the ten SRAM
macros (section "Release 2.1 in progress" below). It is not released: its
recorded run, full run 32, misses the clock network power limit, so
release 2.0 stays the current part.

Release 2.0 (commit `bea223a`, notes in `doc/release.rst`, section 1) is
speed grade 133: a new die with every layer built from the main line, on the
pins, pad edges and pad order of release 1.5, so a board laid out for
release 1.5 takes it. Every functional clock is the 117.6 MHz grade's scaled
by 8.503 / 7.500 (specification 10). One RTL change came from the timing
read: the configuration unit reads each commit write's code and value one
cycle ahead, so that the shadows' clock gate enables decode a register; an
assertion checks the read-ahead in every bench run. The flow places each
SRAM clock pin 0.1 to 0.19 ns ahead of its read registers, buffers the
enables of split clock gates, and leads the divider's falling-edge clock to
keep OCLK's duty within the grade's 0.25 ns. Reset release stays the
synchronizer's.

Release 2.0 was built and judged as one command, `make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`, in full run 27: its flow ran from a clean checkout of
`6a3b3dc` and its sign-off at `f323999`, which adds one sign-off
configuration entry. The database is byte for byte that of full run 26, the
first run from a clean checkout, whose sign-off had failed `crossings` on
two FIFO pointer registers that synthesis had named after the binary count
(`runs/full-26.rst`). The sign-off command gave SIGNOFF OPEN with 27 checks
passed on `signoff/ribwort_rmsc_133.toml`: every check passes but
`routing:top_layer`,
which flags the 45 chip ports because they are the kit's bond pads on
TopMetal2. That item stands in `signoff/pending` as a `tool:` row, tried
again in this release, beside the own check `scripts/layer_check.tcl`, which
finds no signal or clock wire above Metal5. The same database judged at
117.6 MHz passed all eight timing checks of `signoff/ribwort_rmsc.toml` in
both modes at every corner. Every own check, the clock power limit, the
pipeline figures and the scan shift and reset simulations passed. Because
of the one open row the chip is not signed off: SIGNOFF PASS is not reached,
and the `--release` run of the sign-off command was not made, since it
admits no open item.

Full run 28 rebuilt the release commit `bea223a` and passed `record`
against full run 27: SIGNOFF OPEN with 28 checks passed, `record` 16 of 16,
only `routing:top_layer` open, and every own check and both simulations
passed. Its build was full run 26's, from a clean checkout of `6a3b3dc`,
whose build inputs the release commit keeps; there `make signoff
NUM_CORES=8` found every flow stage current and ran the views, the sign-off
commands, the own checks and the simulations in 51 minutes. The own check
reports equal full run 27's, and of the sign-off command's 90 figures only
the RTL simulation's wall time differs. Local CI passed 9 of 9 at the
release commit in 8 minutes, beside full run 28.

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
| 2.0 | `bea223a` | 2662.1 x 2160 um | full run 27 | `make signoff` here | speed grade 133, every layer new |

## Targets and results

The table gives each target of speed grade 133 against the figure measured in
full run 27 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, built from a
clean checkout of `6a3b3dc` and signed at `f323999`). Slow and fast are the
1.08 V, 125 C and 1.32 V, -40 C corners. Sign-off figures are the `signoff` command's on
`signoff/ribwort_rmsc_133.toml`, own figures those of `make checks` and the
other targets named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Active video throughput, at the grade's clocks | at least 70.5 Mpixel/s | 73.47 Mpixel/s | bench `test=workload` in sign-off |
| Row offset after the centre input row | at most 5 line periods + 250 CORE_CLK cycles | worst 11,215.6 ns against 13,756.7 ns at that row (-200 ppm), 11,212.2 ns against 13,752.0 ns (+200 ppm); least margin 2,539.8 ns; 1,495.4 CORE_CLK cycles, as in release 1.5 | bench `test=latency` at +200 and -200 ppm, RTL and final netlist alike, in sign-off |
| Offset spread, +-200 ppm, random phase | at most one OCLK period (22.50 ns) | 14.95 ns (+200 ppm), 14.41 ns (-200 ppm) | bench `test=latency` in sign-off |
| Cells | about 32,000, at most 64,000 synthesized (the locked ceiling) | 24,266 logic cells at synthesis, 43,284 placed, and 960 spare cells | sign-off and `make checks` |
| Die area (goal) | at most 6,147,000 um2 | 5,750,136 um2 (2662.1 x 2160 um) | sign-off |
| Setup, every corner and mode, extracted | slack >= 0 | +0.067 ns slow (SRAM read of `u_raw3`; register paths +0.410 ns, recovery +0.530 ns, clock gate enables +0.555 ns), +1.639 ns typical, +2.313 ns fast | sign-off |
| Hold, every corner and mode | slack >= 0 | +0.207 / +0.121 / +0.057 ns slow / typical / fast (worst of both modes, an SRAM data input) | sign-off |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks` |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks` |
| OCLK duty cycle at the pin, both corners | 48.89% to 51.11% (interface datasheet 3.1) | 51.05 / 51.01% slow, 49.24 / 49.34% fast (late / early edges) | `make checks` |
| CORE_CLK skew, same edge, 5% OCV, SRAM clock pins included | 0.6 ns | 0.502 ns slow, 0.226 ns fast | `make checks` |
| CORE_CLK insertion from the pad | 3.5 ns | 3.030 ns slow, 1.302 ns fast | `make checks` |
| PCLK_IN skew among capture registers | 0.5 ns | 0.034 ns slow, 0.015 ns fast | `make checks` |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns | 0.338 ns slow, 0.555 ns fast | `make checks` |
| Serializer switching spread, per bank | 1.0 ns | 0.888 / 0.901 ns slow, 0.641 / 0.645 ns fast (rising / falling bank) | `make checks` |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline; decap and filler not counted | 52.5% for the design's own cells (784,964 um2 on 1,495,220 um2), so release 1.5's die stays; 53.5% with the 960 spare cells | `make checks` |
| Spare cells | groups over the logic regions, each logic cell within a stated distance | 48 groups of 20 cells, none used; every logic-region cell within 193.0 um of a group (200 um stated), every corridor and east-strip cell within 354.9 um (360 um stated) | `make checks` (`scripts/check_spares.tcl`) |
| Decap cells | placed before detailed routing at the clock leaves and densest logic | 16,529 cells, 188,311 um2, 517 pF at the typical corner | `flow/decaps.tcl` log and the cells' capacitance (`runs/decap-capacitance.txt`) |
| Static IR drop | 3% per rail | 0.70% VDD, 0.55% VSS at 53.4 mW | sign-off |
| Clock network power, workload at 133.33 MHz, typical corner | at most 27.2 mW | 25.48 mW of 53.43 mW | sign-off and `make clock-power` |
| Clock pin slew | 0.15 ns at the typical corner | 0.104 ns at worst | sign-off |
| Grid current density | within the LEF DC limits | 62.8% of the limit at worst | `make checks` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 100% | sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 runs | sign-off |
| DRC, LVS, antennas | clean, no waiver | pass | sign-off |
| Scan shift through every chain | every chain | 5 chains (1,680, 1,681, 1,680, 1,681 and 180 registers), 0 mismatches | `make scan-sim` |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known after reset assertion, OCLK at 22.500 ns after release | `make reset-sim` |
| Pipeline figures of specification 4.4 at both grades | the FIFO window holds `LINE_DELAY` 220 | equal in cycles at both grades; window 201 to 240 at 7.5 ns | `make pipeline-figures` |

Every figure of the table is full run 27's (and full run 26's, whose
database and own check reports are the same). The line period of the
`latency` runs is 200 PCLK_IN cycles, so the limit of each row is five such
periods at that run's PCLK_IN frequency plus 250 CORE_CLK cycles.

The same die at 117.6 MHz (`signoff/ribwort_rmsc.toml`, the locked limits
of that grade, `--only timing` in both modes at every corner, full run 27):
setup +1.003 ns slow, +2.141 ns typical, +2.346 ns fast, and hold
+0.207 / +0.121 / +0.057 ns, with slack, clocks, corners, electrical, sdc,
constrained, exceptions and parasitics passing. The bench at 8.503 ns
passes its twelve runs in CI.

## Status

The specification, interface datasheet, pinout, integration notes and review
table are in `doc/`, the reference model and vector generator in `model/`,
the RTL in `rtl/` and the self-checking testbench in `tb/`. The flow in
`flow/` takes the main line from synthesis to a sealed and filled GDS at
speed grade 133, one script per stage with a checkpoint each: synthesis,
floorplan and pad ring, macros, power grid, placement with scan chains, the
designed clock tree, hold repair by corner and mode, global routing with
repair and antennas, detailed routing, two ECO rounds on the routed and
extracted database, the final database with its netlist, parasitics and
LEF, and the GDS.

Every limit and goal of the table above is met in full run 27. Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`): the sign-off
  command counts the chip ports' bond pads on TopMetal2 as signal wire above
  Metal5. It was tried again with version 1.6d in full runs 26 and 27 and
  still flags them. `scripts/layer_check.tcl` (`make checks`) sums routed
  wire by layer for every signal and clock net and fails on any wire above
  Metal5; on full run 27 it passes on 42,994 nets. This row keeps the chip
  from SIGNOFF PASS and the release from the sign-off command's `--release`
  run.
* Margins at speed grade 133. The SRAM read of `u_raw3` has +0.067 ns at
  the slow corner, with its clock pin 0.099 ns ahead of its read registers,
  the least advance of the ten. Hold at the fast corner is +0.057 ns. The
  falling bank switches within 0.901 ns against 1.0 ns at the slow corner.
* OCLK's falling edge comes 0.236 ns late at the slow corner against the
  grade's 0.25 ns, and 0.171 ns early at the fast corner. One trim buffer
  fewer at the divider would balance the two at about 0.11 and 0.03 ns of
  margin; it was not built (specification 10.8).
* Reset release stays the synchronizer's. A release stage per unit was
  built and taken out, because two of its mutants can be caught by no run
  of the locked bench (specification 10.4). Recovery has +0.530 ns.
* The SRAM read registers stay `sg13g2_sdfrbpq_1`: the ECO router found no
  access to the D pin of `sg13g2_sdfbbp_1`, whose setup is 0.11 ns shorter,
  unless every read register's net is routed again
  (`runs/grade-133-1.rst`, section 5).
* PCLK_IN and CORE_CLK must be paired as interface datasheet 3.1 gives
  them; the die at 133.33 MHz does not take a 74.25 MHz sensor.
* The sign-off timing does not analyse crosstalk delay or noise, dynamic
  supply droop, signal electromigration, variation beyond the flat derate,
  ageing, simultaneous switching noise or synchronizer MTBF, since no tool
  on this machine computes them. The integration notes, section 8, give the
  margin left at each corner; no estimate of these effects was made.
* Four mutants survive the bench (86.7% of 30, the same four as in release
  1.5); `tb/README.md` gives the reason for each. The bench and vectors are
  locked for this grade, so no run was added.
* Test patterns are not generated, since no ATPG runs here; the scan shift
  simulation covers the chains.
* Only `NUM_CORES=8` has been shown to repeat a whole run.

## Release 2.1 in progress

Release 2.1 adds a March C- self-test of the ten SRAM macros, two data
backgrounds at one access per macro and cycle, requested by a configuration
packet (`MEM_TEST`, address 0x008) and reported in status words 9 and 10
(specification 11, interface datasheet 9, integration notes 5). It is a new
die, 2730.9 x 2160 um, on release 2.0's pins, pad edges and pad order. The
test takes 10,245 CORE_CLK cycles (76.8 us at 133.33 MHz) and needs a
vertical blanking of 4L + `WIN_WIDTH` + 6,498 words after the start of a
frame's last line, 7.83 line periods at 1080p30, to drop no frame.

Full run 32 (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a clean
checkout of `5884237`) gave SIGNOFF OPEN on `signoff/ribwort_rmsc_133.toml`
with 26 checks passed and two `tool:` rows open, `routing:top_layer` as in
release 2.0 and the mutant bar of all modules (below). The same database
passed all eight timing checks at 117.6 MHz. The table gives its figures.

| Target | Required | Full run 32 |
|---|---|---|
| Setup, slow / typical / fast | >= 0 | +0.121 / +1.581 / +2.289 ns |
| Hold, slow / typical / fast | >= 0 | +0.220 / +0.130 / +0.063 ns |
| CORE_CLK skew, slow / fast | 0.6 ns | 0.596 / 0.240 ns |
| CORE_CLK insertion, slow / fast | 3.5 ns | 3.166 / 1.358 ns |
| OCLK duty, slow / fast (late edges) | 48.89% to 51.11% | 51.06% / 49.19% |
| Serializer switching spread, slow | 1.0 ns | 0.876 / 0.864 ns |
| Utilization | 52% within one point | 52.8% |
| Spare reach, logic / corridor and strip | 200 / 360 um | 189.6 / 331.4 um |
| Static IR drop, workload | 3% | 0.60% |
| Grid current density, workload / test at 133.33 MHz / 117.6 MHz | 100% | 20.0% / 50.8% / 44.8% |
| IR drop under the test, VDD / VSS, 133.33 MHz | 3% | 1.55% / 1.31% |
| Clock network power, 133.33 MHz | 27.2 mW | 28.92 mW, missed |
| Memory test window at the pins | 10,245 cycles | 10,244 (tolerance 2.6 cycles) |
| Memory test fault simulation | 10 runs | 10 pass (`make memtest-faults`) |
| Mutants, all / control | 85% / 70% | 83.3% / 70%, `tool:` row |
| Coverage, lines / branches | 90% | 100% / 99.4% |
| Scan shift, five chains | every chain | 1,764 / 1,765 / 1,765 / 1,765 / 180, no mismatch |

Open in release 2.1:

* Clock network power is 28.92 mW against 27.2 mW. Four spare groups stand
  in the wide east strip, which the new outline left beyond the output
  stage, so that the pad drives there keep their spare reach. Their
  registers stretched the east tap's leaf trees: the latest leaf arrived at
  3.202 ns against 2.949 ns in full run 29, the leaf trim added 2,384
  buffers against 1,683, and the skew reached 0.596 ns. The fix to build is
  a spare plan that serves the strip's pad drives without registers there.
  It stands in `signoff/pending` as `clock_power`.
* The mutant bar of all modules is a `tool:` row: a survivor only swaps the
  order of the two data backgrounds that a collar writes and expects back,
  which no output can show while the macros return what was written, and
  the proof cuts the macros out. The other 29 mutants are caught 25 times.
  `make memtest-faults` stands in, and it catches the control survivor that
  holds the written value at 0 (runs `raw2_sa0`, `raw2_rise`, `fused1_fall`
  fail on that mutant's RTL).
* OCLK's late falling edge is 0.238 ns against 0.25 ns at the slow corner,
  where the trial of the two-buffer trim gave 0.126 ns before the strip's
  spare registers raised the leaf target.
* The release commit and its rebuild are not made.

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
| SDC, functional and scan shift modes | `ribwort_rmsc_func.sdc`, `ribwort_rmsc_shift.sdc` | copies of `constraints/func.sdc` (speed grade from `SPEED_GRADE`, 133 by default) and `constraints/shift.sdc` |
| Spare cells: instance, master, place, orientation, group, used or free | `ribwort_rmsc_spares.csv` | `make views` (`scripts/spare_list.tcl`) |

The pinout (`doc/pinout.rst`, `make pinout`), the interface timing data sheet
(`doc/interface.rst` with its generated section 3.5, `make datasheet`) and the
integration notes (`doc/integration.rst`) go with them.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and
make, with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and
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
`6a3b3dc` with an empty HOME took 7 minutes on 8 threads of a 15-core
machine, beside full run 26, and passed 9 of 9 steps.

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
threads of a machine of 15 cores and 47 GB, beside a CI run and, from its
sign-off on, the build of full run 27.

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
| `make signoff` | release 2.0: the flow and the views, the sign-off command on `signoff/ribwort_rmsc_133.toml`, the same database's timing at 117.6 MHz (`signoff/ribwort_rmsc.toml --only timing`) and every own check and simulation; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` | 87 min in full run 26: 32 to the views, 49 for the sign-off command (its DRC 49 min, beside the other checks), 1.5 for the 117.6 MHz timing, 4.5 for the own checks and simulations |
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
