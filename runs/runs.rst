.. ============================================================================
.. runs.rst : table of flow and sign-off runs
.. ============================================================================

===================
ribwort-rmsc runs
===================

Every run that decided something has a row here and a record of its own.
Slacks are at the slow corner for setup and at the slow and fast corners for
hold, in ns; from full-1 on they are the sign-off command's, with extracted
parasitics, and the hold column is the worst corner. Overflow is that of global routing, DRC the router's count.
Cell area leaves out pads and macros. A dash marks a figure that the stage
does not reach.

=========================  =======  ========  ==========  ======  ======  =========  ===  =========
Run                        Commit   Stage     Setup WNS   TNS     Hold    Overflow   DRC  Cell area
                                              (CORE_CLK)                                  (um2)
=========================  =======  ========  ==========  ======  ======  =========  ===  =========
synth-1, 2 directions      9af465b  synth     --          --      --      --         --   --
synth-1, 3 directions      9af465b  synth     --          --      --      --         --   --
synth-1, 4 directions      9af465b  synth     --          --      --      --         --   --
placement-1, stand-in      (build)  place     -1.618      -83.19  -0.487  --         --   --
placement-1, core          f074f4f  place     +1.778      -14.57  -0.702  0 (trial)  --   572,000
placement-2, scan flops    e5375da  place     +1.410      -15.24  -0.545  --         --   722,000
placement-3, chains        2301775  place     +1.386      -17.46  -0.511  --         --   673,000
full-1, first GDS          b330454  GDS       -0.937      --      -0.136  --         0    825,088
full-2, whole sign-off     03347d5  sign-off  -0.544      --      -0.879  0          0    816,895
full-3, hold ECO           d9e21f7  sign-off  -0.951      --      -0.226  0          0    920,070
floorplan-4 trial          a35fc0d  groute    --          --      --      23         --   --
full-4, 52% outline        3d8ea5a  sign-off  +0.598      --      -0.011  0          0    802,961
full-5, fixes of full-4    eeb234b  sign-off  +0.390      --      +0.062  0          0    802,522
full-6, recorded sign-off  03942f4  sign-off  +0.417      --      +0.043  0          0    802,798
full-7, release run        62044e9  sign-off  +0.407      --      +0.049  0          0    802,758
full-8, rebuild of 1.0     9f2f8a3  sign-off  +0.436      --      +0.070  0          0    802,727
full-9, rebuild, setarch   2fcd5eb  sign-off  +0.310      --      +0.032  0          0    802,823
full-10, rebuild, setarch  2fcd5eb  sign-off  +0.447      --      +0.052  0          0    803,021
full-11, recorded, 1.0.1   74e866c  sign-off  +0.259      --      +0.068  0          0    803,219
full-12, rebuild beside    74e866c  sign-off  +0.259      --      +0.068  0          0    803,219
full-13, rebuild of 1.0.1  f5f7477  sign-off  +0.259      --      +0.068  0          0    803,219
full-14, clock tree trial  (trial)  sign-off  +0.541      --      +0.061  0          0    782,070
full-15, recorded, 1.1     f56ec74  sign-off  +0.568      --      +0.057  0          0    779,780
full-16, rebuild of 1.1    1559ce6  sign-off  +0.568      --      +0.057  0          0    779,780
floorplan-5 C1, groute     (trial)  groute    +0.084      0.000   +0.059  0          --   684,245
floorplan-5 C2, groute     (trial)  groute    -0.076      -0.076  -0.106  0          --   683,100
floorplan-5 C2, final      (trial)  final     +0.165      0.000   +0.051  0          0    786,566
floorplan-5 C3, final      (trial)  final     +0.040      0.000   +0.051  0          0    785,964
floorplan-5 C5, final      (trial)  final     +0.438      0.000   +0.050  0          0    784,911
full-17, clock slew miss   4622326  sign-off  --          --      --      0          0    784,911
full-18, recorded, 1.2     1a45bd6  sign-off  +0.533      --      +0.063  0          0    785,421
full-19, rebuild of 1.2    315cd59  sign-off  +0.533      --      +0.063  0          0    785,421
spares S1, eco_1           (trial)  eco       -0.250      --      --      0          --   --
spares S2, eco_1           (trial)  eco       +0.460      --      --      0          --   --
spares S3, cts             (trial)  cts       +0.035      0.000   --      --         --   --
full-20, recorded, 1.3     8664e9e  sign-off  +0.269      --      +0.063  0          0    790,182
full-21, rebuild of 1.3    6c314f2  sign-off  +0.269      --      +0.063  0          0    790,182
metal-eco E2, all routed   (build)  logic     --          --      --      --         0    790,182
metal-eco E7, nets held    (build)  timing    +0.269      --      +0.063  --         0    790,182
full-22, recorded, 1.4     5cbea81  sign-off  +0.269      --      +0.063  0          0    790,182
full-23, rebuild of 1.4    4b66001  sign-off  +0.269      --      +0.063  0          0    790,182
full-24, recorded, 1.5     b1110ab  sign-off  +0.269      --      +0.063  0          0    790,182
full-25, rebuild of 1.5    7001495  sign-off  +0.269      --      +0.063  0          0    790,182
grade G1, main line 7.5    (trial)  groute    -0.270      -10.53  +0.074  0          --   --
grade G2, four changes     (trial)  groute    +0.062      0.000   +0.119  0          --   --
grade R1, release stages   (trial)  mutants   --          --      --      --         --   --
grade G3, RTL freeze       (trial)  eco       +0.068      0.000   +0.057  0          --   --
grade G4, sdfrbpq reads    (trial)  groute    -0.159      -1.177  +0.174  0          --   --
grade G5, enable buffers   (trial)  final     +0.041      0.000   +0.043  0          0    784,964
full-26, crossings         6a3b3dc  sign-off  +0.067      --      +0.057  0          0    784,964
full-27, recorded, 2.0     f323999  sign-off  +0.067      --      +0.057  0          0    784,964
full-28, rebuild of 2.0    bea223a  sign-off  +0.067      --      +0.057  0          0    784,964
reset-tree T2              (trial)  hold      +0.075      0.000   +0.080  --         --   --
memtest-grid-1, self-test  8bd2d6f  IR        --          --      --      --         --   --
memtest-1 T1, outline      bf9179d  groute    +0.002      0.000   +0.118  0          --   --
memtest-1 T2               (trial)  groute    +0.027      0.000   +0.166  0          --   832,035
full-29, 2.1 first         f25e860  sign-off  +0.110      --      +0.065  0          1    849,244
full-30, wide reg. gap     a84c261  route     -0.184      -1.15   -0.06   0          --   --
full-31, strip as logic    d8a53bc  groute    -0.606      -8.59   --      7          --   --
full-32, recorded, 2.1     5884237  sign-off  +0.121      --      +0.063  0          0    858,171
clock-power-3 C1           (trial)  cts       +0.102      0.000   --      --         --   --
clock-power-3 C3           (trial)  cts       +0.080      0.000   --      --         --   --
full-33, recorded, 2.1     d321086  sign-off  +0.118      --      +0.069  0          0    848,655
full-34, rebuild of 2.1    2b33f28  sign-off  +0.118      --      +0.069  0          0    848,655
capture-1, on full run 33  f481383  timing    +0.118      --      +0.069  --         --   848,655
production-1 T1            f481383  final     +0.090      0.000   +0.051  0          0    --
production-1 T2            bf4acaf  sign-off  +0.121      --      +0.061  0          0    867,102
production-1 T3            1bc62c3  sign-off  +0.128      --      +0.065  0          0    867,078
observe-taps-1             bda1093  timing    +0.113      --      +0.050  0          0    --
full-35, cut off, 2.2      b9e379a  sign-off  --          --      --      0          0    --
full-36, recorded, 2.2     b9e379a  sign-off  +0.113      --      +0.051  0          0    861,684
full-37, rebuild of 2.2    6c92d21  sign-off  +0.113      --      +0.051  0          0    861,684
power-account-1, 2.2       6c92d21  power     --          --      --      --         --   --
power-levers-1 T-A         (tree)   cts       +0.136      0.000   --      --         --   --
power-levers-1 T-B         (tree)   cts       +0.095      0.000   --      --         --   819,989
power-levers-1 T-C         (tree)   cts       +0.083      0.000   --      --         --   --
power-levers-1 T-D         6bd95ca  final     +0.128      0.000   +0.044  0          --   --
full-38, stopped in ECO    6c87c05  eco       --          --      --      --         --   --
full-39, recorded, 2.3     73dccb6  sign-off  +0.088      --      +0.068  0          0    848,027
full-40, stopped in ECO    8c1dab8  groute    +0.051      0.000   +0.003  0          --   --
full-41, stopped in ECO    2c042a2  route     -0.639      -0.69   -0.08   0          0    --
full-42, main line         2984f42  sign-off  +0.127      --      +0.057  0          0    869,738
full-43, main line, 52%    dd1b94c  sign-off  +0.158      --      +0.064  0          0    869,032
=========================  =======  ========  ==========  ======  ======  =========  ===  =========

The records:

* ``synth-1-remosaic-dirs.rst``: cell counts for REMOSAIC_DIRS 2, 3 and 4,
  which kept the default of 4.
* ``placement-1.rst``: the first placement of the whole chip on the designed
  floorplan, with the worst paths by class and the pictures
  ``placement-1-units.png`` and ``placement-1-grid.png``.
* ``placement-2.rst``: the same with every rising-edge register a scan flop,
  and the serializer ports judged with the ``oclk`` pad's delay as OCLK's
  latency.
* ``placement-3.rst``: the scan chains stitched by location on the scan pads,
  with their lengths.
* ``full-1.rst``: the first build through clock tree, routing and GDS, with
  the clock tree's spread and the fixes that followed.
* ``full-2.rst``: the second build and the first whole sign-off run, every
  check's result by class, and the own checks; pictures
  ``full-2-route.png`` and ``full-2-units.png``.
* ``full-3.rst``: gate copies with buffers, hold at both corners and the
  hold ECO on the routed database, checked without DRC.
* ``floorplan-4.rst``: the 52% floorplan judged at placement and global
  routing (the trial's overflow of 23 GCells was before any clock tree), with
  ``full-4-place.png`` and ``full-4-congestion.png``.
* ``full-4.rst``: the first build on the 52% outline with the designed clock
  tree, the causes of full run 3's setup and hold misses, the old and new
  measurement method side by side.
* ``full-5.rst``: the fixes of full run 4's sign-off misses.
* ``full-6.rst``: the recorded sign-off run that the README quotes, with
  ``full-6-route.png``, ``full-6-clock.png`` and ``full-6-congestion.png``,
  and ``full-6-interface.txt``, the excerpt of its window and spread reports.
* ``full-7.rst``: the release run, with the divider trim, and the figures
  that the README and the release notes quote; ``full-7-route.png``,
  ``full-7-clock.png``, ``full-7-congestion.png`` and
  ``full-7-interface.txt``.
* ``full-8.rst``: the rebuild of release 1.0 (``9f2f8a3``), which failed ``record`` on
  the count of excepted endpoints, and the cause (address randomization in
  the clock tree builder).
* ``repeat-1.rst``: the first divergence of release 1.0's rebuilds (full
  runs 7 to 10), its cause in the flow's removal of freed tie cells, the
  fix, and full runs 11 and 12, two side-by-side rebuilds of the fixed
  commit that are equal at every stage, and full run 13, the rebuild of the
  release commit ``f5f7477`` that passed ``record``; full run 11 is the recorded run of
  release 1.0.1, with ``full-11-route.png``, ``full-11-clock.png``,
  ``full-11-congestion.png`` and ``full-11-interface.txt``.
* ``clock-power-1.rst``: the clock network power of release 1.0.1 by kind
  of clock cell (``full-11-clock-power.rst``), trials of the tree builder's
  settings at the clock tree stage, and full run 14, a whole run of the best
  of them (22.93 mW of clock power against 32.33 mW), which is not in the
  flow.
* ``floorplan-5.rst``: the outline fixed again for release 1.2, the two
  floorplan candidates C1 and C2 judged at placement and global route (cell
  area at placement), C2 built to the final database, where CORE_CLK skew
  missed by 0.048 ns, and C3, C2 with repeaters on the east clock branch,
  which the release takes. Their slacks are the flow's own, and the worst
  setup paths of C2 and C3 are a scan hop that sign-off's functional mode
  does not time. Pictures ``floorplan-5-c1-place.png``,
  ``floorplan-5-c2-place.png``, ``floorplan-5-c1-congestion.png`` and
  ``floorplan-5-c2-congestion.png``.
* ``full-17.rst``: the first release run of 1.2, equal to trial C5, which
  failed the sign-off command's clock pin slew at the typical corner on one
  capture register (155 ps against 150 ps) and was stopped during DRC; its
  slacks are not listed because its reports were not kept. The cause, the
  builder's PCLK_IN clusters, and the capture repeaters that fix it.
* ``full-18``, the recorded run of release 1.2 (SIGNOFF OPEN, only
  ``routing:top_layer`` open), is described in ``doc/release.rst`` under
  "Release 1.2", with ``full-18-route.png``, ``full-18-clock.png``,
  ``full-18-congestion.png``, ``full-18-interface.txt`` and
  ``full-18-clock-power.rst``. Full run 19, the rebuild of the release
  commit ``315cd59``, equals it file for file and passed ``record``.
* ``tapeout-base-1.rst``: trials S1 to S3 of the spare groups, decaps and
  PCLK_IN capture tree of release 1.3, with the spare registers that
  stretched the leaf trees in S1 and the decaps that the ECO's placement
  check stopped in S1 and S2. The S1 and S2 slacks are those of the ECO's
  first plan on extracted parasitics, S3's that of the clock tree stage.
* ``full-20``, the recorded run of release 1.3 (SIGNOFF OPEN, only
  ``routing:top_layer`` open), is described in ``doc/release.rst`` under
  "Release 1.3", with ``full-20-route.png``, ``full-20-clock.png`` (spare groups and
  capture tree marked), ``full-20-congestion.png``,
  ``full-20-interface.txt`` and ``full-20-clock-power.rst``. Its cell area
  is the design's own, without the 14,718 um2 of spare cells. Full run 21,
  the rebuild of the release commit ``6c314f2``, equals it file for file
  and passed ``record``.
* ``clock-power-2.rst``: the leaf trims of release 1.1 (``sg13g2_buf_1``),
  trials of the trim rule and of group trims at the builder's buffers, and
  full run 15, the recorded run of release 1.1 (21.47 mW of clock power),
  and full run 16, the rebuild of the release commit ``1559ce6`` that
  passed ``record``,
  with ``full-15-clock-power.rst``, ``full-15-route.png``,
  ``full-15-clock.png``, ``full-15-congestion.png`` and
  ``full-15-interface.txt``.
* ``area-breakdown.rst``: the cell area of full runs 3 and 6 by kind of cell,
  which explains the lower utilization on the outline fixed at freeze.

* ``metal-eco-1.rst``: trials E1 to E7 of the release 1.4 change on the
  database of full run 21, from the first routing that broke an antenna
  rule and moved 108 untouched nets to the held nets and the mapping of the
  release. E2 was judged with ``--only logic``, E7 with ``--only
  logic,timing,layout`` of the change's sign-off configuration.
* ``full-22``, the recorded run of release 1.4 (SIGNOFF OPEN, only
  ``routing:top_layer`` open), is described in ``doc/release.rst`` under
  "Release 1.4", with ``full-22-eco.png`` (the change's cells and nets on the routed
  chip), ``full-22-route.png`` and ``full-22-interface.txt``. Its base equals
  full run 21 in every entry of ``base-1.3.sha256``, which
  ``scripts/base_manifest.py`` wrote from full run 21. Full run 23, the
  rebuild of the release commit ``4b66001`` (built at ``5cbea81``, signed
  at the release commit), equals it file for file and passed ``record``.
* ``full-24``, the recorded run of release 1.5 (SIGNOFF OPEN, only
  ``routing:top_layer`` open), is described in ``doc/release.rst`` under
  "Release 1.5". Its base equals full run 21 in every entry of ``base-1.3.sha256`` and
  its change equals full run 22 in every entry of ``eco-1.4.sha256``, which
  ``scripts/base_manifest.py`` wrote from full run 22, so the pictures and
  the interface excerpt of full run 22 stand for it. Full run 25, the
  rebuild of the release commit ``7001495`` (built at ``3ac3556``, signed
  at the release commit), equals it in both manifests and passed
  ``record``.

* ``grade-133-1.rst``: speed grade 133's timing read of the main line at
  7.5 ns (trial G1, with ``grade-g1-place.png`` and
  ``grade-g1-congestion.png``), the RTL and flow trials G2 to G5, and
  trial R1, whose reset release stages took the mutant check to 80%. The
  setup and hold columns of the trials are the flow's own reports at the
  stage named (the slow corner; G5's hold is the fast corner's), not the
  sign-off command's. G3 stopped in the ECO stage's routing on DRT-1231, so
  its row gives the global route.
* ``full-26.rst``: the first whole run of speed grade 133, which failed
  ``crossings`` on two FIFO pointer registers that synthesis had named after
  the binary count, and the configuration entry that followed.
* ``full-27.rst``: the recorded run of release 2.0, on full run 26's
  database, with ``full-27-route.png``, ``full-27-clock.png``,
  ``full-27-congestion.png``, ``full-27-place.png`` and
  ``full-27-interface.txt``, the worst paths by class, and full run 28, the
  rebuild of the release commit.
* ``reset-tree-1.rst``: the core reset release tree and the divider trim of
  two buffers, judged at the hold stage against full run 27's databases
  (trials T1 and T2; setup is the clock tree stage's report, hold the fast
  corner's after repair).
* ``memtest-grid-1.rst``: static IR drop and grid current density of
  release 2.0's final database under the memory self-test, the Metal1
  rails beside the core ring that passed the limit, the grid trials T0 to
  T8 and the changed grid, the access rate with its figures at both grades,
  and the check's bad input, with ``memtest-grid-1-map.png`` and
  ``memtest-grid-1-after-map.png``.
* ``full-29.rst``: full runs 29 to 31 of release 2.1, the crossing names,
  the TopMetal2 spacing next to the weight macros' grid, the spare reach in
  the east strip, and the two floorplans tried for it.
* ``full-32.rst``: the recorded run of the memory self-test, its verdict,
  the clock network power over its limit and why, and the figures against
  release 2.0, with ``full-32-route.png``, ``full-32-clock.png``,
  ``full-32-congestion.png``, ``full-32-place.png`` and
  ``full-32-interface.txt``.
* ``memtest-1.rst``: the first trials of release 2.1 on the new outline,
  through global route: congestion at the collars and the SRAM read path
  (T1), then one clock leaf a macro and an advance of 0.18 ns (T2), with
  ``memtest-t1-congestion.png`` and ``memtest-t2-congestion.png``.
* ``capture-1.rst``: the scan capture mode timed on release 2.1's final
  database at every corner before any RTL change, the port bounds that the
  locked limits ask for, the functional paths under the test-mode clocks,
  and the untimed ``scan_en`` net.
* ``production-1.rst``: trials T1 to T3 of release 2.2 on the 2757.3 um
  outline, with ``production-1-congestion.png`` and
  ``production-1-place.png``: congestion, timing through the flow, the
  scan enable tree, the macro input setup slack before and after, where the
  observe registers stand, T2's sign-off, and the divider trim of T3.
* ``observe-taps-1.rst``: the observe taps moved to the macro pins on
  nets that no repair may touch, no cell between a tap and its pin, and
  the coverage from 96.18% to 96.99%, with the fast-corner hold it left.
* ``clock-power-3.rst``: the clock network power of full run 32 and its
  cause, the east strip's spare leaves on the east tap's builder net, and
  trials C1 to C4 at the clock tree stage on full run 32's placement, C1
  carried to a finished chip (27.38 mW).
* ``full-33.rst``: the recorded run of release 2.1 (SIGNOFF OPEN with the
  two ``tool:`` rows open, every own check passed, clock network power
  26.08 mW), its clock power against full run 32, the worst path of each
  class, the reset tree and duty, and the figures against release 2.0, with
  ``full-33-route.png``, ``full-33-clock.png``, ``full-33-congestion.png``,
  ``full-33-place.png``, ``full-33-interface.txt`` and
  ``full-33-clock-power.rst``, and full run 34, the rebuild of the release
  commit. It is described in ``doc/release.rst`` under "Release 2.1".
* ``full-36.rst``: the recorded run of release 2.2 (SIGNOFF OPEN with the
  three ``tool:`` rows open, every own check passed, clock network power
  24.16 mW), the ``capture`` mode per corner against release 2.1, the worst
  path of each class, the macro input slack before and after, the clock
  power and the ``scan_out[4]`` pad's share of the workload power, the
  reset tree and duty, with ``full-36-route.png``, ``full-36-clock.png``,
  ``full-36-congestion.png``, ``full-36-place.png``,
  ``full-36-interface.txt`` and ``full-36-clock-power.rst``, and full run
  37, the rebuild of the release commit. Full run 35,
  the same command on the same commit, was cut off during the sign-off
  command's DRC, when its machine was replaced. The release is described in
  ``doc/release.rst`` under "Release 2.2".
* ``power-account-1.rst``: the power account of release 2.2 on full run
  36's database before any change, by group, unit and clock gating, the
  macros' counted accesses and the cause of the command's low macro figure,
  the core energy per 1080p30 frame from six row-class windows (1.9067 mJ),
  and the levers it named, with the generated ``power-split-2.2.rst``,
  ``macro-access-2.2.rst`` and ``power-account-2.2.rst``.
* ``full-39.rst``: the recorded run of release 2.3 (SIGNOFF OPEN with the
  two ``tool:`` rows open, the 117.6 MHz timing and power passing), the two
  own checks that failed on their scripts and their runs again, the worst
  path of each mode and corner, the clock network by kind against release
  2.2 and the trims, the core power by window and per 1080p30 frame
  (1.6685 mJ, 12.5% less), the coverage by class, with
  ``full-39-route.png``, ``full-39-clock.png``, ``full-39-congestion.png``,
  ``full-39-place.png``, ``full-39-clock-power.rst``,
  ``power-account-2.3.rst``, ``power-split-2.3.rst`` and
  ``macro-access-2.3.rst``. Full run 38, the same command on ``6c87c05``,
  was stopped in its ECO stage, when CI found a functional bound on the
  scan outputs that matched no path.
* ``full-40.rst``: the first layout of the output recovery change, stopped
  in its first ECO plan when a review showed two faults; the path through
  the FIFO's read decoder at global route, and the one-hot read pointer
  that replaced it. Its slacks are those of global route.
* ``full-41.rst``: the layout with the one-hot FIFO read, stopped in its
  first ECO plan, where the read's AND-OR tree gave -0.639 ns on extracted
  parasitics; its slacks are those of that plan.
* ``full-42.rst``: the layout of the output recovery change, started on
  ``3e5f7d7`` and resumed on ``2984f42`` from global route after the
  incremental router stopped (GRT-0228); the crossings entry it lacked, the
  utilization of 53.4% that needs the outline fixed again, the pattern
  fault credited to the wrong pattern, with ``full-42-route.png``,
  ``full-42-clock.png``, ``full-42-congestion.png`` and
  ``full-42-place.png``.
* ``full-43.rst``: the main line on the outline fixed again at 52%
  (2762.1 um), SIGNOFF OPEN on the two ``tool:`` rows with every own check
  of ``make signoff`` passing but the pattern fault sample, the stages
  against run 42, the worst path of each mode and corner, the coverage
  accounting mended in three commits so that a fault that stops a clock is
  credited to the chain test, after which the sample passed, and the
  interior line's IR drop, with ``full-43-route.png``,
  ``full-43-clock.png``, ``full-43-congestion.png`` and
  ``full-43-place.png``.
* ``power-levers-1.rst``: trials T-A to T-D of release 2.3 at the clock tree
  stage, each lever's effect on the gate cells, leaves, builder buffers,
  trims, skew and insertion, the builder offered ``sg13g2_buf_4`` alone and
  not taken, the outline fixed again at 52%, and T-D carried to a finished
  chip with its sign-off power.

In placement-1 the TNS and the worst slack of all clocks (-1.047 ns) come from
the 14 serializer pins, which are checked against an ideal OCLK before the
clock tree; the CORE_CLK column gives the worst register-to-register slack.
The cell area is the placed design area less the ten macros.
