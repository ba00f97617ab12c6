.. ============================================================================
.. release.rst : release notes of ribwort-rmsc
.. ============================================================================

=============================
ribwort-rmsc release notes
=============================

2 Release 1.1
=============

2.1 Changes
-----------

Release 1.1 lowers the power of the clock network. In release 1.0.1 the
CORE_CLK tree took 32.33 mW of the chip's 56.44 mW on the sign-off
workload, half of it in the tree builder's ``sg13g2_buf_16``
(``runs/full-11-clock-power.rst``). Three changes to the leaf level,
decided by trials at the clock tree stage on release 1.0.1's placement
(``runs/clock-power-1.rst``, ``runs/clock-power-2.rst``), take it to
21.47 mW:

* the builder's leaf trees use ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only,
* the builder adds no dummy loads,
* leaf trims are ``sg13g2_buf_1`` in place of ``sg13g2_buf_2``.

The specification's section 7 describes the leaf level and both balancing
steps. It was read once more against the requirements alone, and its
findings are DR-16 to DR-23 in the review table. They called for a clearer
statement of the rules and no change to the structure. The RTL, the
constraints, the floorplan, the trunk and taps and the gate copies are
those of release 1.0.1.

2.2 Verdict
-----------

Release 1.1 is commit ``1559ce6``. Its recorded run, full run 15, was one
command from a clean checkout of commit ``f56ec74``, whose build inputs the
release commit keeps unchanged::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0.
Every own check, the scan shift simulation and the four-state reset
simulation passed. The chip is not signed off, and the ``--release`` run
was not made, since it admits no open item. The run took 94 minutes at
``NUM_CORES=8`` on a machine of 15 cores.

Full run 16 rebuilt the release commit ``1559ce6`` from a clean checkout,
with ``make signoff NUM_CORES=8`` and ``record`` comparing it with full run
15's figures. It gave SIGNOFF OPEN with 28 checks passed, ``record`` among
them (16 of 16 items), and only ``routing:top_layer`` open, and every own
check and both simulations passed. Every checkpoint from ``1_synth.v`` to
``8_final.odb``, the netlist, DEF, LEF and SPEF files are equal to full run
15's, the GDS apart from the time stamps of its 332 date records, and the
own check reports too. Of the sign-off command's 90 figures only the
bench's wall time differs. It took 103 minutes, beside the project's CI run
for its first minutes.

2.3 Figures
-----------

The table gives the figures of full run 15 at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). Timing is with extracted
parasitics and 5% on-chip variation.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.568 ns        +2.305 ns        >= 0
Hold slack, worst mode                      +0.144 ns        +0.057 ns        >= 0
CORE_CLK skew                               0.522 ns         0.211 ns         0.6 ns
CORE_CLK insertion from the pad             2.901 ns         1.220 ns         3.5 ns
PCLK_IN skew, capture registers             0.096 ns         0.041 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.401 ns         0.580 ns         0.8 ns
Switching spread, rising / falling bank     0.886 / 0.852    0.645 / 0.630    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.47%           48.66%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.163 ns of setup slack, +0.091 ns
of hold slack and a worst clock pin slew of 0.111 ns against 0.15 ns. The
chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 15
==========================================  ==========================================
Clock network power, workload, typical      21.47 mW (release goal at most 24.0 mW)
Power on the workload run, typical          45.58 mW
Clock cells                                 5,710, 91,671 um2 (5,956 and 115,710 um2
                                            in release 1.0.1)
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Static IR drop, VDD / VSS                   0.58 / 0.52 % (3% per rail)
Grid current density, worst                 29.1% of the LEF limit
Utilization of the free area                44.1% on the outline fixed at freeze
Placed cells, cell area                     42,160, 779,780 um2
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

The clock cells by kind are in section 4 of ``runs/clock-power-2.rst``.
Setup at the slow corner gained 0.309 ns, because the worst path ends at a
clock gate copy's enable and the trims in front of the copies are lighter.
Skew at the slow corner rose by 0.035 ns and hold at the fast corner fell
by 0.011 ns.

2.4 Open items
--------------

The items below are open in release 1.1, with full run 15's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 42,468 nets.
* Utilization is 44.1% against the 52% that fixed the outline at freeze.
* The OCLK duty cycle at the pin is 48.66% at the fast corner.
* Four mutants survive the bench.
* The tree keeps 1,702 trims (3.78 mW). Three attempts at fewer trims are
  recorded, and a leaf cell for ungated registers with a gate copy's delay
  was not tried.
* Only ``NUM_CORES=8`` has been shown to repeat.

3 Release 1.0.1
===============

3.1 Changes
-----------

Release 1.0.1 makes the flow repeat exactly. Release 1.0 did not rebuild to
itself: its rebuilds differed from the placement database on, by up to
0.10 ns of setup slack, and two of three failed ``record``. The cause was
the flow's own removal of the tie cells that scan stitching frees. It walked
them in the hash order of their handles, which changes with the heap
addresses of each session, so the clock tree's new cells and nets took the
freed database ids in another order in every run. They are now removed in
name order, and make fixes the Python string hash for the layout scripts
(``runs/repeat-1.rst``). The RTL, the constraints, the floorplan and the
structure of the clock tree are those of release 1.0.

3.2 Verdict
-----------

Release 1.0.1 is commit ``f5f7477``. Its recorded
run, full run 11, was one command from a clean checkout of commit
``74e866c``, whose build inputs the release commit keeps unchanged::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0.
Every own check, the scan shift simulation and the four-state reset
simulation passed. The chip is not signed off, and the ``--release`` run
was not made, since it admits no open item.

Full run 12, the same command without ``--record`` from a second clean
checkout of ``74e866c``, ran beside full run 11. The two runs wrote the same
file at every stage of the flow and the same views, the GDS equal apart from
its time stamps, and the sign-off command gave both the same 90 figures but
its own simulation time. Full run 12 passed ``record`` against release 1.0's
figures, within their tolerance.

Full run 13 rebuilt the release commit ``f5f7477`` itself from a clean
checkout, with ``make signoff NUM_CORES=8`` and ``record`` comparing it with
full run 11's figures. It gave SIGNOFF OPEN with 28 checks passed,
``record`` among them, and only ``routing:top_layer`` open, and every own
check and both simulations passed. Its checkpoints, views and reports are
equal to full run 11's as in section 5 of ``runs/repeat-1.rst``. It took 102
minutes at ``NUM_CORES=8`` on a machine of 15 cores, beside a trial run of
the clock tree.

3.3 Figures
-----------

The table gives the figures of full run 11 (and of full run 12, which are
equal) at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C). Timing is with extracted parasitics and 5% on-chip variation.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.259 ns        +2.311 ns        >= 0
Hold slack, worst mode                      +0.199 ns        +0.068 ns        >= 0
CORE_CLK skew                               0.487 ns         0.202 ns         0.6 ns
CORE_CLK insertion from the pad             2.819 ns         1.217 ns         3.5 ns
PCLK_IN skew, capture registers             0.081 ns         0.047 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.386 ns         0.586 ns         0.8 ns
Switching spread, rising / falling bank     0.889 / 0.852    0.646 / 0.631    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.74%           48.71%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.165 ns of setup slack and +0.115 ns
of hold slack. The chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 11
==========================================  ==========================================
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Power on the workload run, typical          56.4 mW, of which clock tree 32.3 mW
Static IR drop, VDD / VSS                   0.78 / 0.68 % (3% per rail)
Grid current density, worst                 45.8% of the LEF limit
Utilization of the free area                45.5% on the outline fixed at freeze
Placed cells, cell area                     42,327, 803,219 um2
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

Setup slack at the slow corner is 0.148 ns less than in release 1.0's
recorded run, and hold at the fast corner 0.019 ns more. Both lie within the
range of release 1.0's rebuilds (setup +0.310 to +0.447 ns, hold +0.032 to
+0.070 ns), since the fixed order is one more of the orders that those runs
drew. The worst setup path ends at a clock gate copy's enable, as in
release 1.0.

3.4 Open items
--------------

The items below are open in release 1.0.1, with full run 11's figures.

==================================  ==========================================
Item                                Status
==================================  ==========================================
``routing:top_layer``               ``tool:`` row; the own layer check passes
                                    on 42,402 nets; keeps SIGNOFF PASS and
                                    the ``--release`` run out of reach
Utilization                         45.5% against the 52% that fixed the
                                    outline (``runs/area-breakdown.rst``)
OCLK duty cycle                     48.71% at the fast corner, reported and
                                    not judged
Margins                             rising-bank switching spread 0.889 ns
                                    against 1.0 ns at the slow corner; 1,653
                                    trim buffers in the clock tree
Surviving mutants                   four of 30, listed with their reasons in
                                    ``tb/README.md``
Thread count                        the flow repeats at a fixed
                                    ``NUM_CORES``; another count may place
                                    and route differently, and the release
                                    figures are those of 8
==================================  ==========================================

4 Release 1.0
=============

4.1 The chip
------------

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It takes the two exposures of a 1920x1080 Quad-Bayer sensor at
30 frames/s on a 12-bit parallel port clocked by the sensor (PCLK_IN,
74.25 MHz), fuses them into a 16-bit linear image with motion-ghost
suppression, remosaics it to standard Bayer, compands it to 12 bits and sends
it to a serializer on a double-data-rate port with a forwarded clock (OCLK,
39.2 MHz, 14 lines into 10 pF). The core runs at 117.6 MHz and takes one
pixel per cycle, with a fixed latency of five input line times plus 250 core
cycles at most. Configuration packets arrive in the sensor stream's
blanking, and each output frame starts with a status line.

The chip is one flat level, ``ribwort_rmsc``, on a die of 2845.8 x 2160 um
with 67 pads, ten SRAM macros and 42,283 placed standard cells. Every
register is on one of five scan chains.

4.2 Verdict
-----------

Release 1.0 was built and judged by one command from a clean checkout of
commit ``62044e9``, full run 7 (``runs/full-7.rst``)::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed and
one item is open, ``routing:top_layer``. Every own check, the scan shift
simulation and the four-state reset simulation passed. The open item flags
the 45 chip ports because they are the kit's bond pads on TopMetal2. It
stands in ``signoff/pending`` as a ``tool:`` row, and the own layer check
finds no signal or clock wire above Metal5. Because of that row the chip is
not signed off. SIGNOFF PASS was not reached, and the sign-off command's
``--release`` run was not made, since it admits no open item.

Release 1.0 is commit ``9f2f8a3``, which adds these notes. The commits after
``62044e9`` change only documents and records, and no build input.

4.3 Figures
-----------

The table gives the figures of full run 7 at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). Timing is with extracted
parasitics and 5% on-chip variation. Sign-off figures are the command's, the
others those of ``make checks``.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.407 ns        +2.311 ns        >= 0
Hold slack, worst mode                      +0.145 ns        +0.049 ns        >= 0
CORE_CLK skew                               0.484 ns         0.202 ns         0.6 ns
CORE_CLK insertion from the pad             2.816 ns         1.216 ns         3.5 ns
PCLK_IN skew, capture registers             0.081 ns         0.047 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.386 ns         0.586 ns         0.8 ns
Switching spread, rising / falling bank     0.884 / 0.847    0.644 / 0.629    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.73%           48.71%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.165 ns of setup slack and +0.086 ns
of hold slack. The chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 7
==========================================  ==========================================
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Power on the workload run, typical          56.4 mW, of which clock tree 32.3 mW
Static IR drop, VDD / VSS                   0.78 / 0.68 % (3% per rail)
Grid current density, worst                 45.9% of the LEF limit
Utilization of the free area                45.4% on the outline fixed at freeze
Die area                                    6,146,928 um2 (goal 6,147,000 um2)
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

4.4 Hand-off views
------------------

``make views`` builds the views from a clean checkout into
``build/flow/views/``: the sealed and filled GDS, the abstract LEF, Liberty
timing models for the slow, typical and fast corners, the final netlist,
SPEF for each corner, and the SDC of the functional and scan shift modes.
The README lists each view with the stage that makes it. The pinout
(``doc/pinout.rst``), the interface timing data sheet
(``doc/interface.rst``, with section 3.5 generated from full run 7's
reports) and the integration notes (``doc/integration.rst``) go with them.

4.5 Open items
--------------

The items below are open in release 1.0.

==================================  ==========================================
Item                                Status
==================================  ==========================================
``routing:top_layer``               ``tool:`` row; the own layer check passes
                                    on 42,382 nets; keeps SIGNOFF PASS and
                                    the ``--release`` run out of reach
Utilization                         45.4% against the 52% that fixed the
                                    outline; the difference is clock buffers
                                    and hold cells of full run 3
                                    (``runs/area-breakdown.rst``)
OCLK duty cycle                     48.71% at the fast corner, reported and
                                    not judged
Surviving mutants                   four of 30, listed with their reasons in
                                    ``tb/README.md``
Repeatability                       rebuilds of the same commit differ from
                                    the clock tree on; three rebuilds passed
                                    every check, two failed ``record`` on the
                                    excepted-endpoint count
                                    (``runs/full-8.rst``)
==================================  ==========================================
