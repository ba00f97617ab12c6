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

Release 1.5 (commit `7001495`, notes in `doc/release.rst`, section 1)
keeps the masks of release 1.4 and settles which configuration packets a
frame uses when a packet ends near its frame start. Interface datasheet 6.3
now states the rule as the chip has always applied it: a frame start loads the shadows as
they stood before its edge unless a commit is part-way through, so a packet
whose commit begins on the frame-start word waits while every earlier packet
is used. Section 6.4 tells host software how to use it, and specification
9.5 gives the decision and its reasons. The reference model follows the rule
and gives both outcomes for a packet that ends 2 to 23 words before the
frame start, and the bench tells them apart by the status words in force and
the pixels and checks the commit-deferred flag (status word 2 bit 3)
against the outcome. Two runs are new, `pairs` and `band`.

`rtl/` and `tb/` now hold the main line, release 1.4's flag included. The
base of the masks is still the database of release 1.3: `make base-sources`
copies `rtl/` to `build/base`, takes the change's patch
(`eco/commit_deferred_rtl.patch`) out again and checks every file against
the release 1.3 RTL (`runs/rtl-1.3.sha256`). The flow builds that base, and
`make base-check` holds it to the checksums of full run 21
(`runs/base-1.3.sha256`). The change file `eco/commit_deferred.tcl` names
six spare cells and the pins they join, `flow/metal_eco.tcl` applies it to
the base's routed database in metal alone, and `make eco-check` holds the
result to the checksums of release 1.4's full run 22
(`runs/eco-1.4.sha256`). `eco/` keeps those two files only. The sign-off
configuration `signoff/ribwort_rmsc_eco.toml` judges the changed database
against the main line, with the limits of release 1.3 and a `[frozen]` table
that keeps the base layers, clock tree, ports, pins, pin order and outline
of release 1.3.

Release 1.5 was built and judged as one command from a clean checkout of
commit `b1110ab` (`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`, full run
24, 91 minutes). The release commit `7001495` adds only documents to it.
The base came out equal to full run 21 in all 80 entries of its manifest and the change
equal to full run 22 in all 69 entries of its own, so the masks, netlists
and parasitics of release 1.5 are release 1.4's. The sign-off command gave
SIGNOFF OPEN with 28 checks passed: every check passes but one item,
`routing:top_layer`, which flags the 45 chip ports because they are the
kit's bond pads on TopMetal2. That item stands in `signoff/pending` as a
`tool:` row, beside the own check `scripts/layer_check.tcl`, which finds no
signal or clock wire above Metal5. `frozen` counts 0 cells added, removed,
resized or moved and 19 nets rerouted, as in release 1.4. The bench's
twelve runs pass on the RTL and all 24 gate-level runs pass on the
synthesized and final netlists, `pairs` and `band` among them. Every own
check passes, the scan shift and reset simulations too. The 14 figures that
the run recorded equal those of full run 22, and of the sign-off command's
95 figures only the RTL simulation's wall time differs. Because of the one
open row the chip is not signed off: SIGNOFF PASS is not reached, and the
`--release` run of the sign-off command was not made, since it admits no
open item.

Full run 25 rebuilt the release commit `7001495` and passed `record`
against full run 24 (SIGNOFF OPEN, 29 checks passed, `record` 16 of 16, only
`routing:top_layer` open; every own check and both simulations passed).
Its build was made by `make eco-views NUM_CORES=8` from a clean checkout of
commit `3ac3556`, the first commit of the main line, whose build inputs
differ from the release commit's only in the per-file check of the base
RTL. The checkout was then moved to the release commit, where `make signoff
NUM_CORES=8` found every stage current and ran the base sources, the views,
both checksum checks, the sign-off command, the own checks and the
simulations (58 minutes). Both manifests pass in full (80 and 69 entries),
the own check reports equal full run 24's, and of the sign-off command's 95
figures only the RTL simulation's wall time differs. Local CI passed 10 of
10 at the release commit in 6.3 minutes, beside full run 25.

Each release is rebuilt by one command from committed files, at
`NUM_CORES=8` since the flow repeats exactly only at a fixed thread count.
Release 1.5 is `make signoff NUM_CORES=8` here. Release 1.4 is `make
signoff NUM_CORES=8` at its release commit `4b66001`, and its database is
the one that release 1.5 builds. Release 1.3 is `make signoff-base
NUM_CORES=8` here, which builds the same base and runs release 1.3's
sign-off configuration (`signoff/ribwort_rmsc.toml` with
`design_base.json`, its RTL and runs read with the bench of `tb/`), or
`make signoff NUM_CORES=8` at `6c314f2` (full run 21). Release 1.3's
configuration, with the bench of `tb/`, was run from commit `c3461e5` on the
base built for full run 25 with `--only
function,logic,timing,layout,record`: 25 checks passed, `record` 15 of 15
against full run 20, the nine runs on the RTL and 18 gate-level runs among
them, with only `routing:top_layer` open. Its DRC and LVS were not run
there, and rest on full run 21, whose GDS layers the base equals.

Each release is named by its commit; the repository holds no tags.

| Release | Commit | Die | Recorded run | Main change |
|---|---|---|---|---|
| 1.0 | `9f2f8a3` | 2845.8 x 2160 um | full run 7 | first release |
| 1.0.1 | `f5f7477` | 2845.8 x 2160 um | full run 11 | flow repeats exactly |
| 1.1 | `1559ce6` | 2845.8 x 2160 um | full run 15 | clock network power |
| 1.2 | `315cd59` | 2662.1 x 2160 um | full run 18 | outline fixed again at 52% |
| 1.3 | `6c314f2` | 2662.1 x 2160 um | full run 20 | tape-out base: spares, decaps, capture tree |
| 1.4 | `4b66001` | 2662.1 x 2160 um | full run 22 | commit-deferred flag, in metal on the 1.3 base |
| 1.5 | `7001495` | 2662.1 x 2160 um | full run 24 | frame-start commit rule settled, main line holds the flag; masks of 1.4 |

<img src="runs/full-22-eco.png" width="480" alt="Routed chip with the six spare cells and the 19 rerouted nets of release 1.4 highlighted">

The picture is the routed chip of release 1.4, whose database release 1.5
keeps file for file, with the change highlighted:
the six spare cells put to use (red) in groups g29 and g35 of channel A, and
the 19 nets routed again, coloured by layer, among them the flag's 1.2 mm
Metal5 run from g29 to g35. The two panels below zoom on the two groups.
`runs/full-22-route.png` shows the whole routed chip of release 1.4,
Metal2 to Metal5, `runs/full-20-clock.png` the register clock
arrivals with the spare groups and the PCLK_IN capture tree, and
`runs/full-20-congestion.png` the global route congestion.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run and commit that made it. The runs are recorded in `runs/`. Slow
and fast are the 1.08 V, 125 C and 1.32 V, -40 C corners. Sign-off figures
are the `signoff` command's, own figures those of `make checks`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Active video throughput | at least 62.2 Mpixel/s | 64.80 Mpixel/s | bench `test=workload` in sign-off, full-24, b1110ab |
| Row offset after the centre input row | at most 5 line periods + 250 CORE_CLK cycles | worst 12,715.5 ns against 15,596.4 ns at that row (-200 ppm), 12,711.6 ns against 15,591.1 ns (+200 ppm); least margin 2,879.4 ns | bench `test=latency` at +200 and -200 ppm, RTL and final netlist alike, sign-off of full-24, b1110ab |
| Offset spread, +-200 ppm, random phase | at most one OCLK period (25.51 ns) | 16.95 ns (+200 ppm), 16.35 ns (-200 ppm) | bench `test=latency`, RTL and final netlist alike, sign-off of full-24, b1110ab |
| Cells | about 32,000, at most 1.5 x 64,000 synthesized | 24,232 logic cells at synthesis of the main line (24,341 for release 1.3, whose layout releases 1.4 and 1.5 keep), 42,954 placed, and 960 spare cells, 6 of them used | sign-off and `make checks`, full-24, b1110ab |
| Die area (goal) | at most 6,147,000 um2 | 5,750,136 um2 (2662.1 x 2160 um) | sign-off, full-24, b1110ab |
| Setup, every corner and mode, extracted | slack >= 0 | +0.269 ns slow (a recovery check; register setup +0.478 ns), +2.046 ns typical, +2.357 ns fast | sign-off, full-24, b1110ab |
| Hold, every corner and mode | slack >= 0 | +0.214 / +0.126 / +0.063 ns slow / typical / fast (worst of both modes) | sign-off, full-24, b1110ab |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins at both corners, at the driving cell's edge and at 1.0 ns | `make checks`, full-24, b1110ab |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins at both corners | `make checks`, full-24, b1110ab |
| OCLK duty cycle at the pin, both corners | 47.06% to 52.94% (interface datasheet 3.1) | 51.46 / 51.36% slow, 49.55 / 49.61% fast (late / early edges) | `make checks`, full-24, b1110ab |
| CORE_CLK skew, same edge, 5% OCV | 0.6 ns | 0.502 ns slow, 0.219 ns fast | `make checks`, full-24, b1110ab |
| CORE_CLK insertion from the pad | 3.5 ns | 3.164 ns slow, 1.353 ns fast | `make checks`, full-24, b1110ab |
| PCLK_IN skew among capture registers | 0.5 ns; goal 0.15 ns slow | 0.044 ns slow, 0.020 ns fast | `make checks`, full-24, b1110ab |
| Sensor data-minus-clock spread, 1.0 ns edges | 0.8 ns; goal 0.6 ns at both corners | 0.351 ns slow, 0.560 ns fast | `make checks`, full-24, b1110ab |
| Serializer switching spread, per bank | 1.0 ns | 0.876 / 0.902 ns slow, 0.639 / 0.650 ns fast (rising / falling bank) | `make checks`, full-24, b1110ab |
| Utilization of the area free of macros and halos | 52%, within one point, which fixes the outline; decap and filler not counted | 52.8% for the design's own cells (790,182 um2 on 1,495,220 um2); 53.8% with the 960 spare cells (14,718 um2) | `make checks`, full-24, b1110ab |
| Spare cells | groups over the logic regions, each logic cell within a stated distance | 48 groups of 20 cells; every logic-region cell within 186.2 um of a group (200 um stated), every corridor and east-strip cell within 350.9 um (360 um stated); 6 used in groups g29 and g35, which keep 16 and 18 of their 20 cells | `make checks` (`scripts/check_spares.tcl`), full-24, b1110ab |
| Decap cells | placed before detailed routing at the clock leaves and densest logic | 16,370 cells, 186,025 um2, 510 pF at the typical corner | `flow/decaps.tcl` log and `make decap-capacitance`, full-24, b1110ab |
| Static IR drop | 3% per rail | 0.56% VDD, 0.50% VSS at 48.3 mW | sign-off, full-24, b1110ab |
| Clock network power, sign-off workload, typical corner | at most 24.0 mW (release 1.1 goal) | 23.69 mW of 48.28 mW (22.69 mW in release 1.2); 6,434 clock cells: 750 builder buffers (10.49 mW), 2,053 leaf trims (4.52 mW), 1,359 gate copies (4.20 mW), 274 RTL gates (0.61 mW), 1,633 buffers behind the gates (1.63 mW), 287 leaf buffers (1.57 mW), 42 leaf buffers of spare registers (0.14 mW), 3 PCLK_IN capture tree buffers (0.05 mW), 33 trunk, tap and OCLK cells (0.48 mW) | sign-off and `make clock-power`, full-24, b1110ab |
| Clock pin slew | 0.15 ns at the typical corner; goal 0.14 ns | 0.103 ns at worst | sign-off, full-24, b1110ab |
| Grid current density | within the LEF DC limits | 45.1% of the limit at worst | `make checks`, full-24, b1110ab |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 100% | sign-off, full-24, b1110ab |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off, full-24, b1110ab |
| LVS | clean | pass | sign-off, full-24, b1110ab |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 runs, `test=deferred`, `test=pairs` and `test=band` among them | sign-off, full-24, b1110ab |
| DRC | clean, no waiver | pass | sign-off, full-24, b1110ab |
| Antennas | clean | pass | sign-off, full-24, b1110ab |
| Scan shift through every chain | every chain | 5 chains, chain 0 at 1,676 registers with the flag register, 0 mismatches | `make scan-sim`, full-24, b1110ab |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known from 0.2 ns after reset assertion | `make reset-sim`, full-24, b1110ab |
| Metal-only change | no cell added, removed, resized or moved; base layers, clock tree, ports, pins, pin order and outline of release 1.3 kept | 0 added, 0 removed, 0 resized, 0 moved, 19 nets routed again; `frozen` passes | sign-off, full-24, b1110ab |
| Masks | every layer below Metal1 equal to release 1.3, fill included | equal; 9 masks differ, Metal1 to Metal5 and Via1 to Via4 | `make gds-compare`, full-24, b1110ab |
| Base database | release 1.3's, file for file | all 80 entries of the checksum manifest equal to full run 21 | `make base-check`, full-24, b1110ab |
| Equivalence with the main line's RTL | proven | `equiv` and `rtl` pass | sign-off, full-24, b1110ab |
| Release 1.4 database | release 1.4's, file for file | all 69 entries of its checksum manifest equal to full run 22 | `make eco-check`, full-24, b1110ab |

The line period of the `latency` runs is 200 PCLK_IN cycles, so the limit
of each row is five such periods at that run's PCLK_IN frequency plus 250
CORE_CLK cycles. The bench prints both figures and the least margin over all
rows (`tb/README.md`, section 1).

## Status

The specification, interface datasheet, pinout, integration notes and review
table are in `doc/`, the reference model and vector generator in `model/`,
the RTL in `rtl/` and the self-checking testbench in `tb/`, both the main
line, and what the release 1.4 change still needs in `eco/`. The flow in
`flow/` takes the release 1.3 base from synthesis to a sealed and filled
GDS, one script per stage with a checkpoint each: synthesis, floorplan and
pad ring, macros, power grid, placement with scan chains, the designed clock
tree, hold repair by corner and mode, global routing with repair and
antennas, detailed routing, two ECO rounds on the routed and extracted
database, the final database with its netlist, parasitics and LEF, and the
GDS. The metal-only change then runs on that final database in
`build/eco/`: synthesis of the main line for equivalence, the change
(`flow/metal_eco.tcl`), the final database and the GDS of releases 1.4
and 1.5.

Every limit and goal of the table above is met in full run 24. Open:

* `routing:top_layer` (a `tool:` row in `signoff/pending`, for both sign-off
  configurations): the sign-off command counts the chip ports' bond pads on
  TopMetal2 as signal wire above Metal5. It was tried again with version
  1.6d on full runs 6, 7, 11, 15, 18, 20, 22 and 24 and still flags them.
  `scripts/layer_check.tcl` (`make checks`) sums routed wire by layer for
  every signal and clock net and fails on any wire above Metal5; on full run
  24 it passes on 43,555 nets. This row keeps the chip from SIGNOFF PASS
  and the release from the sign-off command's `--release` run.
* Margins, unchanged from release 1.3. The clock network takes 23.69 mW
  against the goal of 24.0 mW, with 2,053 leaf trims. The falling bank
  switches within 0.902 ns against 1.0 ns at the slow corner. The slow
  corner's worst setup-type slack is +0.269 ns, a recovery check on the
  core reset tree. Hold at the fast corner is +0.063 ns.
* Utilization of the design's own cells is 52.8%, within one point of 52%;
  with the spare cells it is 53.8%. Decap and filler are not counted.
* The corridor and the east strip hold no spare group. Their cells have one
  within 360 um, the logic regions' cells within 200 um
  (specification 6.1). The used spares' groups keep 16 and 18 of their 20
  cells.
* Hand mutants 4a and 4b of the flag (reset value 1, no reset) survive,
  since every frame start loads the flag before its status line leaves and
  no run at the pins can see the reset value (`tb/README.md`, section 9.5).
  Rule mutant R3 (loading when only the last write is left) is caught only
  where the phase gives outcome B at that write; both sign-off runs catch
  it.
* Outcome B of the band is seen only from 2 to 6 words before the frame
  start at the bench's clocks, and no other clock periods are run. The
  placements the model refuses, a reset during a commit, `pclk_rst_n` while
  a packet waits, and a packet line cut by the frame start are not in the
  vectors (`tb/README.md`, section 9.6).
* The sign-off command takes twelve bench runs at most, so each new run is
  in the sign-off list at one phase. Their other 34 phases ran outside it,
  on the RTL alone.
* The sign-off timing does not analyse crosstalk delay or noise, dynamic
  supply droop, signal electromigration, variation beyond the flat derate,
  ageing, simultaneous switching noise or synchronizer MTBF, since no tool
  on this machine computes them. The integration notes, section 8, give the
  margin left at each corner; no estimate of these effects was made.
* Four mutants survive the bench (86.7% of 30, the same four as in release
  1.3); `tb/README.md` gives the reason for each. No test with a legal input
  kills any of them.
* Test patterns for the new chain length are not generated, since no ATPG
  runs here; the scan shift simulation covers the chains.
* Only `NUM_CORES=8` has been shown to repeat a whole run.

## Hand-off views

`make eco-views` builds the hand-off package of releases 1.4 and 1.5, which
share one database, from a clean checkout (it runs the flow and the change
to the GDS first) and collects it in `build/eco/views/`. `make views`
collects release 1.3's in `build/flow/views/`. The table lists each view
with the stage that makes it, for releases 1.4 and 1.5.

| View | File in `build/eco/views/` | Made by |
|---|---|---|
| GDS, sealed and filled | `ribwort_rmsc.gds` | `make eco-gds` (`flow/8_gds.sh`) |
| Abstract LEF | `ribwort_rmsc.lef` | `make eco-final` (`flow/8_final.tcl`) |
| Liberty, slow, typical and fast corners | `ribwort_rmsc_slow.lib`, `_typ.lib`, `_fast.lib` | `make eco-views` (`flow/9_views.tcl`, one session for each corner, written without the constraints' driving cell) |
| Final netlist | `ribwort_rmsc.v` | `make eco-final` (`flow/8_final.tcl`) |
| SPEF, slow, typical and fast corners | `ribwort_rmsc_slow.spef`, `_typ.spef`, `_fast.spef` | `make eco-final` (`flow/extract.tcl`) |
| SDC, functional and scan shift modes | `ribwort_rmsc_func.sdc`, `ribwort_rmsc_shift.sdc` | copies of `constraints/func.sdc` and `constraints/shift.sdc` |
| Spare cells: instance, master, place, orientation, group, used or free | `ribwort_rmsc_spares.csv` | `make eco-views` (`scripts/spare_list.tcl`) |
| Masks: each GDS layer against release 1.3, the layers and masks that differ | `ribwort_rmsc_masks.txt` | `make gds-compare` (`scripts/gds_layers.py`) |

The pinout (`doc/pinout.rst`, `make pinout`), the interface timing data sheet
(`doc/interface.rst` with its generated section 3.5, `make datasheet`) and the
integration notes (`doc/integration.rst`) go with them.

## Building and testing

The tools needed are the `signoff` command (the project's sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, patch and make,
with the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds every result and can
be a link to a cache folder.

The test command is `bash .ci/run`, which CI runs on a clean checkout. It
runs the model's self-test, checks that `tests/cases/` (the three releases'
vectors) equals a fresh generation, makes the release 1.3 RTL
(`make base-sources`) and runs `signoff run signoff/ribwort_rmsc.toml
--only lock,design,bench,mutants,coverage` on it, runs the same with
`signoff/ribwort_rmsc_eco.toml` on the main line, synthesizes the main line
(`make eco-synth`), builds the base flow through placement (`make place`),
runs `signoff run --early` on the placed database, the placement check
(`make check-placement`) and the spare check on the placed design (`make
check-spares`). It prints `N passed, N failed`. Its run at the release
commit `7001495` took 6.3 minutes on 8 threads of a 15-core machine, beside
full run 25 (6.2 minutes at `b69f20f`, beside full run 24).

The bench's checks were seen to fail on purpose: the run `+test=packets
+expect=packets_bad` compares against an expected file with one status word
and one pixel changed and fails naming both, the run `+test=band
+expect=band_bad` against one with bit 3 flipped in two frames with two
outcomes and fails naming both, and the mutant run of `signoff`
plants faults in the RTL that the bench must catch. `tb/README.md` lists every
check, the failure that each was seen to give, and the mutants that survive.

The table lists the make targets, with the times that full run 24 took
where they were taken, and those of full runs 22 and 20 for the targets
that it did not run. Full run 24 used `NUM_CORES=8` on a machine of 15
cores and 47 GB, beside the build of full run 25 for its first 40 minutes,
a CI run and a run of release 1.3's configuration. The sign-off command's
DRC takes most of its time and depends most on the machine.

| Target | What it does | Time |
|---|---|---|
| `make vectors` | regenerate the bench vectors from the model | seconds |
| `make synth`, `floorplan`, `macros`, `pdn`, `place` | the flow stages, each writing a checkpoint in `build/flow/` | 3.5 min |
| `make check-placement` | floorplan, macro, pad, region and utilization checks on the placed design | not timed |
| `make check-spares` | the spare groups against their plan, ties, dont_touch and reach, on `CHECK_ODB` | 20 s |
| `make decap-capacitance` | decap cell capacitance and leakage at the three corners in ngspice, into `build/decap/` (`runs/decap-capacitance.txt`) | 1 s |
| `make place-images`, `make final-images` | placement, clock arrival and routing pictures | not timed |
| `make congestion-map` | the global-route congestion map of a stage | 14 s |
| `make signoff-function` | bench, mutants and coverage through `signoff` | not timed |
| `make cts`, `hold`, `groute`, `route`, `eco`, `final`, `gds` | the later stages, to the sealed and filled GDS | 37 min |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC of both modes, spare-cell list | 1 min |
| `make checks` | the own skew, spread, window, duty, utilization, spare, layer and current-density checks on the final database | 2 min |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist | 2.5 min together |
| `make base-sources` | the release 1.3 RTL in `build/base/rtl`: `rtl/` copied, the change's patch taken out and every file checked against `runs/rtl-1.3.sha256` | 1 s |
| `make eco-synth` | the synthesis of the main line in `build/eco/`, for equivalence | 20 s |
| `make metal-eco`, `eco-final`, `eco-gds` | the metal-only change on `build/flow/8_final.odb`, its final database, netlist, parasitics and GDS in `build/eco/` | 10 min |
| `make eco-views` | the hand-off views of releases 1.4 and 1.5 in `build/eco/views/`, the masks report among them | 3 min |
| `make gds-compare` | the GDS of the change against the base's, layer by layer (`scripts/gds_layers.py`) | 1.5 min |
| `make gds-layers-cases` | the compare on a file against itself, and on a copy with one cell moved by a site, which must fail | not timed as a target; each compare took 1.5 min |
| `make base-check` | the base build against `runs/base-1.3.sha256` (`scripts/base_manifest.py`) | 4 min |
| `make eco-check` | the change's build against `runs/eco-1.4.sha256`, the checksums of release 1.4's full run 22 | 3 min |
| `make eco-images` | the change's picture with its cells and nets, and the routing and clock pictures of the changed chip | 1 min |
| `make signoff-function-eco` | bench, mutants and coverage of the main line | 4 min |
| `make signoff` | release 1.5: the base sources, the flow, the change and the views, the base and change checks, the sign-off command on `signoff/ribwort_rmsc_eco.toml` and every own check on the change; `SIGNOFF_ARGS=--record` renews its rows of `runs/signoff.csv` | 91 min in full run 24: 40 to the views, 3 each for the base and change checks, 42 for the sign-off command (its DRC 42 min, beside the other checks), 3 for the own checks and the simulations |
| `make signoff-base` | release 1.3 alone: its views, the sign-off command on `signoff/ribwort_rmsc.toml` and every own check on the base | 104 min in full run 20, as `make signoff` of release 1.3 |
| `make pinout` | `doc/pinout.rst` and its pad-ring picture from the final database | 3 s |
| `make datasheet` | section 3.5 of the interface datasheet from the own checks' reports | 1 s |
| `make report-excerpt` | `runs/RUN-interface.txt`, the excerpt of the window and spread reports of both corners | 1 s |
| `make cell-area` | standard-cell area by kind of cell on a database | not timed |
| `make supply-sources` | the supply sources of the sign-off configuration from the power grid | not timed |
| `make clock-power` | clock network power by kind of clock cell and the clock gates' open time, from a sign-off run's power and activity reports | 4 s |
| `make rc-calibrate` | `flow/layer_rc.tcl`, the layer RC fitted to extraction on a routed database | 56 s (full run 3's database) |
