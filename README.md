# ribwort-rmsc

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It sits between a 1920x1080 two-exposure Quad-Bayer sensor at
30 frames/s and a parallel-input serializer: it fuses the two exposures into a
16-bit linear image, suppresses motion ghosts, remosaics to standard Bayer,
compands to 12 bits and sends the result on a double-data-rate port with a
forwarded clock. The core runs at 117.6 MHz (8.503 ns at the slow corner,
1.08 V, 125 C) and takes one pixel per cycle. The chip is one flat level,
`ribwort_rmsc`, with its pad ring, ten SRAM macros and about 24,000 logic
cells at synthesis. It has been built to GDS and run through the whole
sign-off once (full run 2, with a later run, full-3, checked in two parts),
and it is not signed off: the misses are listed below and in
`signoff/pending`. The RTL is frozen (`doc/spec.rst`, section 8.1), and
the outline that 52% utilization gives at freeze is 2.85 mm by 2.16 mm, with
a core of 2156 um by 1467 um (section 8.2), which the plan's macro rows do
not fit yet.

<img src="runs/full-2-route.png" width="480" alt="Routed chip: four macro rows, two logic channels, pad ring">

The picture is the routed chip of full run 2, Metal2 to Metal5: the four
macro rows, the two channels between them, the west band with the capture
registers and the east band with the output stage, inside the pad ring.

## Targets and results

The table gives each target of the requirements against the figure measured,
with the run that made it. The runs are recorded in `runs/`. Slow and fast
are the 1.08 V, 125 C and 1.32 V, -40 C corners.

| Target | Required | Measured | Run |
|---|---|---|---|
| Active video throughput | at least 62.2 Mpixel/s | 64.80 Mpixel/s | bench `test=workload`, full-2 |
| Row offset after the centre input row | at most 5 line periods + 250 CORE_CLK cycles | 4 line periods + `LINE_DELAY` (220) + 6.1 to 8.1 cycles | bench `test=latency`, 9af465b |
| Offset spread, +-200 ppm, random phase | at most one OCLK period (25.51 ns) | 16.3 to 17.0 ns | bench `test=latency,ppm=+-200`, 9af465b |
| Cells | about 32,000, at most 1.5 x 64,000 synthesized | 24,280 logic cells at synthesis | full-2 |
| CORE_CLK setup, slow, extracted | slack >= 0 | -0.951 ns, 11 endpoints (-0.544 ns in full-2) | full-3, sign-off |
| Hold, every corner | slack >= 0 | -0.226 / -0.226 / -0.220 ns slow / typical / fast, 14 endpoints at fast (-0.879 ns slow in full-2) | full-3, sign-off |
| Sensor window at the pins, both corners | valid 3.0 ns before to 3.0 ns after PCLK_IN | met on all 14 pins | full-2, `make checks` |
| Serializer window at the pins, both corners | valid 3.5 ns before to 2.0 ns after each OCLK edge, 10 pF | met on all 14 pins | full-2, `make checks` |
| CORE_CLK skew, same edge | 0.6 ns | 1.648 ns slow among registers and SRAMs (2.256 ns in full-2), 3.517 ns with the output banks | full-3, `make checks` |
| CORE_CLK insertion from the pad | 3.5 ns | 3.966 ns slow (5.885 ns to the output banks) | full-3, `make checks` |
| PCLK_IN skew among capture registers | 0.5 ns | 0.076 ns slow, 0.041 ns fast | full-3, `make checks` |
| Sensor data-minus-clock spread | 0.8 ns | 0.923 ns slow, 0.390 ns fast | full-3, `make checks` |
| Serializer switching spread | 1.0 ns | 2.378 ns slow, 1.322 ns fast | full-3, `make checks` |
| Utilization of the area free of macros and halos | 52% | 46.1% at 3.0 x 2.16 mm; 52% gives 2.85 x 2.16 mm | full-3, `make checks` |
| Static IR drop | 3% per rail | 0.87% on VDD at 58.5 mW (0.74% at 48.8 mW in full-2) | full-3, sign-off |
| Grid current density | within the LEF's DC limits | 73.3% of the limit at worst | full-3, `make checks` |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 100% | full-2, sign-off |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | full-2, sign-off |
| LVS | clean | pass | full-2 and full-3, sign-off |
| Gate-level bench, synthesized and final netlists | every run passes | 18 of 18 (0 of 18 in full-2, where the bench judged outputs before reset) | full-3, sign-off |
| DRC | clean, no waiver | clean (8 fill density windows in full-2) | full-3, sign-off `--only drc` |
| Antennas | clean | 4 nets, at ECO delay cells (15 in full-2) | full-3, sign-off |
| Scan shift through every chain | every chain | 5 chains, 0 mismatches | full-3, `make scan-sim` |
| No control output unknown after reset | `oclk`, `ser_lv`, `ser_fv` | known from 0.2 ns after reset | full-3, `make reset-sim` |

## Status

The specification, interface datasheet, integration notes and review table
are in `doc/`, the reference model and vector generator in `model/`, the RTL
in `rtl/` and the self-checking testbench in `tb/`. The flow in `flow/` takes
the chip from synthesis to a sealed and filled GDS, one script per stage with
a checkpoint each: synthesis, floorplan and pad ring, macro rows, power grid,
placement with scan chains, clock trees, hold repair by corner and mode,
global routing with repair and antennas, detailed routing, a hold ECO on the
routed database, the final database with its netlist, parasitics and LEF,
and the GDS.

Open, each with its figure in `signoff/pending`:

* CORE_CLK skew and insertion delay. Splitting the clock gates, buffering
  each copy and delaying the ungated branch took the register skew from
  2.95 ns (full-1) to 1.65 ns (full-3), still over 0.6 ns. Most of what is
  left is channel B arriving 0.3 to 0.6 ns after channel A
  (`runs/full-3-clock.png`).
* Setup on one path into `u_raw0/enable_reg`, hold on 14 endpoints after the
  ECO, the electrical slew and capacitance items (among them the unbuffered
  `test_mode` net), the clock pin slew at the typical corner on leaf nets of
  the ungated tree, and 4 antenna nets at ECO cells.
* The sensor input spread at the slow corner (0.922 ns against 0.8 ns,
  review case R2-3) and the serializer switching spread.
* The 52% utilization: the outline it gives (2.85 x 2.16 mm) is 52 um of
  core too narrow for the plan's macro rows, so the floorplan must change
  first.
* Sign-off's `routing` item flags the chip's ports, which are the bond pads on
  TopMetal2; this stands as a `tool:` row, and no signal wire runs above
  Metal5.
* The 15 falling-edge registers have no scan flop in the kit and are not on a
  chain.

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
(`make check-placement`). It prints `N passed, N failed` and takes about
5 minutes on 8 threads.

The bench's checks were seen to fail on purpose: the run `+test=packets
+expect=packets_bad` compares against an expected file with one status word
and one pixel changed and fails naming both, and the mutant run of `signoff`
plants faults in the RTL that the bench must catch. `tb/README.md` lists every
check, the failure that each was seen to give, and the mutants that survive.

| Target | What it does |
|---|---|
| `make vectors` | regenerate the bench vectors from the model |
| `make synth`, `floorplan`, `macros`, `pdn`, `place` | the flow stages, each writing a checkpoint in `build/flow/` |
| `make check-placement` | floorplan, macro, pad and utilization checks on the placed design |
| `make place-images` | the placement pictures |
| `make signoff-function` | bench, mutants and coverage through `signoff` |
| `make cts`, `hold`, `groute`, `route`, `eco`, `final`, `gds` | the later stages, to the sealed and filled GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC |
| `make checks` | the own timing, area and current-density checks on the final database |
| `make scan-sim`, `make reset-sim` | the scan shift and four-state reset simulations on the final netlist |
| `make signoff` | the flow to GDS, the views, the sign-off command and the own checks |
