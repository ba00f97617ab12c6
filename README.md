# ribwort-rmsc

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It sits between a 1920x1080 two-exposure Quad-Bayer sensor at
30 frames/s and a parallel-input serializer: it fuses the two exposures into a
16-bit linear image, suppresses motion ghosts, remosaics to standard Bayer,
compands to 12 bits and sends the result on a double-data-rate port with a
forwarded clock. The core runs at 117.6 MHz (8.503 ns at the slow corner,
1.08 V, 125 C) and takes one pixel per cycle. The chip is one flat level,
`ribwort_rmsc`, with its pad ring, ten SRAM macros and 24,341 logic cells at
synthesis, on a die of 2662.1 um by 2160 um.

Release 1.2 (commit `315cd59`, notes in `doc/release.rst`) fixes the outline
again at 52% of the area free of macros and halos, on the cell area that the
released flow makes from the frozen RTL: the die falls from 2845.8 um to
2662.1 um wide (6.15 to 5.75 mm2), and utilization rises from 44.1% to
52.5% (`runs/floorplan-5.rst`). The weight macros now stand in one column
east of the macro columns. It was built and judged as one command from a
clean checkout of commit `1a45bd6` (`make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`, full run 18). The release commit adds only that
run's record and documents, and no build input. The verdict is SIGNOFF
OPEN with 27 checks passed: every check of the `signoff` command passes but
one item, `routing:top_layer`, which flags the 45 chip ports because they
are the kit's bond pads on TopMetal2. That item stands in `signoff/pending`
as a `tool:` row, beside the own check `scripts/layer_check.tcl`, which finds
no signal or clock wire above Metal5. Every own check passes. Because of
that one row the chip is not signed off: SIGNOFF PASS is not reached, and
the `--release` run of the sign-off command was not made, since it admits no
open item.

Full run 19, `make signoff NUM_CORES=8` from a clean checkout of the
release commit `315cd59`, rebuilt full run 18 file for file and passed
`record` against it (SIGNOFF OPEN, 28 checks passed).

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Die | Recorded run | Main change |
|---|---|---|---|---|
| 1.0 | `9f2f8a3` | 2845.8 x 2160 um | full run 7 | first release |
| 1.0.1 | `f5f7477` | 2845.8 x 2160 um | full run 11 | flow repeats exactly |
| 1.1 | `1559ce6` | 2845.8 x 2160 um | full run 15 | clock network power |
| 1.2 | `315cd59` | 2662.1 x 2160 um | full run 18 | outline fixed again at 52% |

<img src="runs/full-18-route.png" width="480" alt="Routed chip: macro rows, two logic channels, weight macro column, pad ring">

The picture is the routed chip of full run 18, Metal2 to Metal5: the macro
rows with the two channels between them, the two turned weight macros in one
column east of the rows, the capture stages in the west band and the output
banks along the east pads, inside the pad ring.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run and commit that made it. The runs are recorded in `runs/`. Slow
and fast are the 1.08 V, 125 C and 1.32 V, -40 C corners. Sign-off figures
are the `signoff` command's, own figures those of `make checks`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Active video throughput | at least 62.2 Mpixel/s | 64.80 Mpixel/s | bench `test=workload` in sign-off, full-18, 1a45bd6 |
| Row offset after the centre input row | at most 5 line periods + 250 CORE_CLK cycles | worst 12,715.5 ns against 15,596.4 ns at that row (-200 ppm), 12,711.6 ns against 15,591.1 ns (+200 ppm); least margin 2,879.4 ns | bench `test=latency` at +200 and -200 ppm, RTL and final netlist alike, sign-off of full-18, 1a45bd6 |
| Offset spread, +-200 ppm, random phase | at most one OCLK period (25.51 ns) | 16.95 ns (+200 ppm), 16.35 ns (-200 ppm) | bench `test=latency`, RTL and final netlist alike, sign-off of full-18, 1a45bd6 |
| Cells | about 32,000, at most 1.5 x 64,000 synthesized | 24,341 logic cells at synthesis, 42,472 placed | sign-off, full-18, 1a45bd6 |
| Die area (goal) | at most 6,147,000 um2 | 5,750,136 um2 (2662.1 x 2160 um) | sign-off, full-18, 1a45bd6 |
| Setup, every corner and mode, extracted | slack >= 0 | +0.533 ns slow, +2.003 ns typical, +2.282 ns fast | sign-off, full-18, 1a45bd6 |
| Hold, every corner and mode | slack >= 0 | +0.233 / +0.131 / +0.063 ns slow / typical / fast (worst of both modes) | sign-off, full-18, 1a45bd6 |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks`, full-18, 1a45bd6 |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks`, full-18, 1a45bd6 |
| CORE_CLK skew, same edge, 5% OCV | 0.6 ns | 0.498 ns slow, 0.202 ns fast | `make checks`, full-18, 1a45bd6 |
| CORE_CLK insertion from the pad | 3.5 ns | 3.263 ns slow, 1.395 ns fast | `make checks`, full-18, 1a45bd6 |
| PCLK_IN skew among capture registers | 0.5 ns | 0.388 ns slow, 0.180 ns fast | `make checks`, full-18, 1a45bd6 |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns | 0.692 ns slow, 0.719 ns fast | `make checks`, full-18, 1a45bd6 |
| Serializer switching spread, per bank | 1.0 ns | 0.872 / 0.848 ns slow, 0.636 / 0.632 ns fast (rising / falling bank) | `make checks`, full-18, 1a45bd6 |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline | 52.5% (785,421 um2 of cells on 1,495,220 um2) | `make checks`, full-18, 1a45bd6 |
| Static IR drop | 3% per rail | 0.53% VDD, 0.48% VSS at 46.8 mW | sign-off, full-18, 1a45bd6 |
| Clock network power, sign-off workload, typical corner | at most 24.0 mW (release 1.1 goal) | 22.69 mW of 46.76 mW (21.47 mW in release 1.1); 5,999 clock cells: 738 builder buffers (10.35 mW), 1,707 leaf trims (3.74 mW), 1,329 gate copies (4.20 mW), 274 RTL gates (0.61 mW), 1,603 buffers behind the gates (1.67 mW), 301 leaf buffers (1.59 mW), 34 trunk, repeater, tap and OCLK cells (0.50 mW), 13 PCLK_IN capture repeaters (0.04 mW) | sign-off and `make clock-power`, full-18, 1a45bd6 |
| Clock pin slew | 0.15 ns at the typical corner | 0.149 ns at worst | sign-off, full-18, 1a45bd6 |
| Grid current density | within the LEF DC limits | 41.5% of the limit at worst | `make checks`, full-18, 1a45bd6 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 100% | sign-off, full-18, 1a45bd6 |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off, full-18, 1a45bd6 |
| LVS | clean | pass | sign-off, full-18, 1a45bd6 |
| Gate-level bench, synthesized and final netlists | every run passes | 18 of 18 runs | sign-off, full-18, 1a45bd6 |
| DRC | clean, no waiver | pass | sign-off, full-18, 1a45bd6 |
| Antennas | clean | pass | sign-off, full-18, 1a45bd6 |
| Scan shift through every chain | every chain | 5 chains, 0 mismatches | `make scan-sim`, full-18, 1a45bd6 |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known from 0.2 ns after reset assertion | `make reset-sim`, full-18, 1a45bd6 |

The line period of the `latency` runs is 200 PCLK_IN cycles, so the limit
of each row is five such periods at that run's PCLK_IN frequency plus 250
CORE_CLK cycles. The bench prints both figures and the least margin over all
rows (`tb/README.md`, section 1).

## Status

The specification, interface datasheet, pinout, integration notes and review
table are in `doc/`, the reference model and vector generator in `model/`,
the RTL in `rtl/` and the self-checking testbench in `tb/`. The flow in
`flow/` takes the chip from synthesis to a sealed and filled GDS, one script
per stage with a checkpoint each: synthesis, floorplan and pad ring, macros,
power grid, placement with scan chains, the designed clock tree, hold repair
by corner and mode, global routing with repair and antennas, detailed
routing, two ECO rounds on the routed and extracted database, the final
database with its netlist, parasitics and LEF, and the GDS.

Every limit of the table above is met in full run 18. Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`): the sign-off
  command counts the chip ports' bond pads on TopMetal2 as signal wire above
  Metal5. It was tried again with version 1.6d on full runs 6, 7, 11, 15
  and 18 and still flags them. `scripts/layer_check.tcl` (`make checks`)
  sums routed wire by layer for every signal and clock net and fails on any
  wire above Metal5; on full run 18 it passes on 42,825 nets. This
  row keeps the chip from SIGNOFF PASS and the release from the sign-off
  command's `--release` run.
* Margins. The clock pin slew at the typical corner is 148.6 ps against
  150 ps, at the divider's registers behind their test-mode mux. The sensor
  data-minus-clock spread is 0.692 ns slow and 0.719 ns fast against 0.8 ns,
  and PCLK_IN capture skew 0.388 ns slow against 0.5 ns, since seven of the
  fourteen capture registers now hang on their own capture repeater
  (`runs/full-17.rst`). CORE_CLK insertion is 3.263 ns against 3.5 ns at the
  falling-edge divider register, and the serializer's rising bank switches
  within 0.872 ns against 1.0 ns at the slow corner. Hold at the fast corner
  is +0.063 ns.
* Utilization is 52.5%, within one point of 52% but 0.5 points above it,
  because the core width was kept at the trial's own (specification 8.2).
* The clock tree holds 1,707 `sg13g2_buf_1` trims in front of early leaf
  cells and the divider. Three attempts at fewer trims in release 1.1 lost
  skew or saved almost nothing (`runs/clock-power-1.rst`,
  `runs/clock-power-2.rst`).
* The OCLK duty cycle at the pin is reported and not judged: 51.02% at the
  slow corner and 49.44% at the fast corner.
* Four mutants survive the bench (86.7% of 30); `tb/README.md` gives the
  reason for each. No test with a legal input kills any of them.
* Only `NUM_CORES=8` has been shown to repeat a whole run. The floorplan
  trials at 6 and 7 threads gave databases equal to those of the 8-thread
  runs from the same inputs (`runs/floorplan-5.rst`), which was seen and not
  relied on.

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
| SDC, functional and scan shift modes | `ribwort_rmsc_func.sdc`, `ribwort_rmsc_shift.sdc` | copies of `constraints/func.sdc` and `constraints/shift.sdc` |

The pinout (`doc/pinout.rst`, `make pinout`), the interface timing data sheet
(`doc/interface.rst` with its generated section 3.5, `make datasheet`) and the
integration notes (`doc/integration.rst`) go with them.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3 and make, with the
IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can be a link
to a cache folder.

The test command is `bash .ci/run`, which CI runs on a clean checkout. It
runs the model's self-test, checks that `tests/cases/` equals a fresh
generation, runs `signoff run signoff/ribwort_rmsc.toml --only
lock,design,bench,mutants,coverage`, builds the flow through placement (`make place`),
runs `signoff run --early` on the placed database and the placement check
(`make check-placement`). It prints `N passed, N failed`. Its run at the release commit `315cd59` took 4.9 minutes on 8 threads of
a 15-core machine, beside full run 19.

The bench's checks were seen to fail on purpose: the run `+test=packets
+expect=packets_bad` compares against an expected file with one status word
and one pixel changed and fails naming both, and the mutant run of `signoff`
plants faults in the RTL that the bench must catch. `tb/README.md` lists every
check, the failure that each was seen to give, and the mutants that survive.

The table lists the make targets, with the times that full run 18 took
where they were taken. That run used `NUM_CORES=8` on a machine of 15 cores
and 47 GB, alone for most of its time. The sign-off command's DRC takes most
of its time and depends most on the machine.

| Target | What it does | Time |
|---|---|---|
| `make vectors` | regenerate the bench vectors from the model | seconds |
| `make synth`, `floorplan`, `macros`, `pdn`, `place` | the flow stages, each writing a checkpoint in `build/flow/` | 4 min |
| `make check-placement` | floorplan, macro, pad, region and utilization checks on the placed design | not timed |
| `make place-images`, `make final-images` | placement, clock arrival and routing pictures | not timed |
| `make congestion-map` | the global-route congestion map of a stage | 14 s |
| `make signoff-function` | bench, mutants and coverage through `signoff` | not timed |
| `make cts`, `hold`, `groute`, `route`, `eco`, `final`, `gds` | the later stages, to the sealed and filled GDS | 26 min |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of both modes | 1 min |
| `make checks` | the own skew, spread, window, utilization, layer and current-density checks on the final database | 1.5 min |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist | 2.5 min together |
| `make signoff` | the flow to GDS and the views, the sign-off command and every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` | 78 min: 30 to the views, 45 for the sign-off command (its DRC 45 min, beside the other checks), 3 for the own checks and the simulations |
| `make pinout` | `doc/pinout.rst` and its pad-ring picture from the final database | 3 s |
| `make datasheet` | section 3.5 of the interface datasheet from the own checks' reports | 1 s |
| `make report-excerpt` | `runs/RUN-interface.txt`, the excerpt of the window and spread reports of both corners | 1 s |
| `make cell-area` | standard-cell area by kind of cell on a database | not timed |
| `make supply-sources` | the supply sources of the sign-off configuration from the power grid | not timed |
| `make clock-power` | clock network power by kind of clock cell and the clock gates' open time, from a sign-off run's power and activity reports | 4 s |
| `make rc-calibrate` | `flow/layer_rc.tcl`, the layer RC fitted to extraction on a routed database | 56 s (full run 3's database) |
