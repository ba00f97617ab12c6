# ribwort-rmsc

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It sits between a 1920x1080 two-exposure Quad-Bayer sensor at
30 frames/s and a parallel-input serializer: it fuses the two exposures into a
16-bit linear image, suppresses motion ghosts, remosaics to standard Bayer,
compands to 12 bits and sends the result on a double-data-rate port with a
forwarded clock. The core runs at 117.6 MHz (8.503 ns at the slow corner,
1.08 V, 125 C) and takes one pixel per cycle. The chip is one flat level,
`ribwort_rmsc`, with its pad ring, ten SRAM macros and about 24,000 logic
cells at synthesis. It is not signed off.

<img src="runs/placement-2-units.png" width="480" alt="Placed chip: four macro rows, capture at the west pads, output at the east pads">

The picture is the placement with scan flops (run placement-2): the four macro rows,
the channels with the units' registers in colour, the capture registers at
the west pads and the output stage at the east pads.

## Targets and results

The table gives each target of the requirements against the figure measured
so far, with the run and commit that made it. Nothing here is a sign-off
figure yet: the design has been placed, but not built to GDS.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Active video throughput | at least 62.2 Mpixel/s | 64.80 Mpixel/s | bench `test=workload`, 9af465b and later |
| Row offset, output row r after its centre input row | at most 5 line periods + 250 CORE_CLK cycles | 4 line periods + `LINE_DELAY` (220) + 6.1 to 8.1 cycles | bench `test=latency`, 9af465b |
| Offset spread over rows and frames, +-200 ppm, random phase | at most one OCLK period (25.51 ns) | 16.3 to 17.0 ns | bench `test=latency,ppm=+-200`, 9af465b |
| Output window at the pins (zero-delay RTL) | change 2.0 to 9.255 ns after each OCLK edge | every change 4.25 ns after the edge | bench, every run, ed0af77 |
| Cells | about 32,000; at most 1.5 x 64,000 synthesized | 24,259 logic cells (25,955 with buffers and ties) | synth-1, 9af465b |
| CORE_CLK 8.503 ns, placed, slow corner, scan flops in | setup slack no worse than -0.43 ns | +1.386 ns register to register, +1.164 ns SRAM read, chains stitched | placement-3, 2301775 |
| Serializer ports, placed | no negative slack | +2.211 ns with the `oclk` pad's delay as OCLK latency (-1.716 ns against an ideal OCLK) | placement-3, 2301775 |
| Hold, placed | no negative slack | -0.511 ns slow, -0.213 ns fast, at SRAM inputs before repair | placement-3, 2301775 |
| Utilization of the area free of macros and halos | 52% at RTL freeze | 34.1% at a 3.0 x 2.16 mm die, scan flops and chains in | placement-3, 2301775 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | `signoff run --only mutants` in CI, 36cd02b |
| Coverage | 90% of lines and branches | 100% lines, 99.3% branches | `signoff run --only coverage`, e14d330 |
| Sensor input spread, serializer switching spread, CORE_CLK skew and insertion, PCLK_IN skew, static IR drop | 0.8 ns, 1.0 ns, 0.6 ns and 3.5 ns, 0.5 ns, 3% | not measured yet | first full pass |

## Status

Closed so far:

* the specification (`doc/spec.rst`), the interface datasheet
  (`doc/interface.rst`), the integration notes and the review table
  (`doc/design_review.rst`), with every finding covered by a named bench run
  or flow run;
* the bit-exact reference model (`model/rmsc_model.py`) and the vector
  generator (`model/gen_vectors.py`), which writes `tests/cases/`;
* the whole RTL at full size, with all ten macros, and the self-checking
  testbench with nine runs, which pass on the RTL in under 10 s together;
* constraints for the `func` and `shift` modes, and the flow from synthesis
  through pad ring, macro rows, power grid, scan flops, placement and scan
  chains stitched by location, with its check script.

Open:

* the scan shift simulation through the chains, the clock trees, routing, GDS and the whole
  sign-off run;
* the 52% utilization target: the macro rows fix the die at 2.89 mm or more
  in width, where the placed logic with scan chains fills 34.1% of the free
  area; the floorplan has to
  change before the outline can be fixed at RTL freeze;
* the sensor input spread with 5% OCV, which the plan's budget may not
  close (review case R2-3 in `doc/design_review.rst`);
* the measured figures that only the first full pass gives (skews, spreads,
  port windows pin by pin, IR drop, current density).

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
| `make signoff` | the whole sign-off run |
