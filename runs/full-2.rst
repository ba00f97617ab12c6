.. ============================================================================
.. full-2.rst : second build to GDS and the first whole sign-off run
.. ============================================================================

=====================
Full run 2
=====================

1 Runs
======

The chip was built from a clean flow folder at commit ``03347d5`` with the
change of ``988670f`` to ``flow/7_groute.tcl``, and the whole sign-off was run
on it::

   make gds NUM_CORES=8
   signoff run signoff/ribwort_rmsc.toml -j 10
   make checks CHECK_IR=build/signoff/ribwort_rmsc/ir
   make scan-sim
   make reset-sim

The run differs from full run 1 in the RTL (output banks' reset synchronizer),
the bus ports kept through synthesis, the clock gates split into copies of at
most 16 registers, the ungated branch of CORE_CLK delayed by three buffers,
repair on global routes, and antenna repair after global routing.

2 Results by class
==================

The table gives every check of the sign-off command with its result, and the
project's own checks after it.

=============================  ========  ==============================================================
Check                          Result    Figure or first item
=============================  ========  ==============================================================
lock, design, size, bench      pass
coverage                       pass      lines 100%, branches 99.3%
mutants                        pass      86.7% of 30, 100% of 20 in control
structure, crossings           pass      5 crossing entries
equiv, rtl                     pass      scan compared with ``scan_en`` and ``test_mode`` at 0
placement, macros, grid        pass
parasitics, corners, sdc       pass
constrained, exceptions        pass
power                          pass      48.8 mW on the workload run, 24.7 mW of it in the clock tree
ir                             pass      0.74% (8.8 mV) on VDD, 0.67% on VSS, fed at the six pad stubs
lvs                            pass      23 items
gatesim                        fail      0 of 18: the bench judged outputs before reset
routing                        fail      45 ports on TopMetal2: the bond pads
antenna                        fail      15 nets over the ratio after routing
electrical                     fail      slew 3.40 ns at ``_37267_/GATE`` (2.507), 397 fF at ``pass_centre_reg/Q`` (300)
slack                          fail      setup -0.544 ns slow, hold -0.879 / -0.518 / -0.327 ns slow / typical / fast
clocks                         fail      clock pin slew 504 ps at the typical corner on 45 pins (150)
drc                            fail      8 fill density windows, see 4
record                         error     no ``runs/signoff.csv`` yet
=============================  ========  ==============================================================

The verdict was ``SIGNOFF FAIL ribwort_rmsc (not signed off): 22 passed;
failed: gatesim, routing, antenna, drc, slack, clocks, electrical, record``,
in 63 minutes on 10 threads, of which DRC took 63. The pending list was
written after this run.

The own checks (``make checks``, ``make scan-sim``, ``make reset-sim``) gave
the figures below at the slow and fast corners, with the parasitics that
``flow/8_final.tcl`` extracts.

=========================================  ===================  ===========
Check                                      Slow / fast          Limit
=========================================  ===================  ===========
CORE_CLK skew, rising edge, all sinks      3.391 / 1.616 ns     0.6 ns
CORE_CLK skew, registers and SRAMs alone   2.256 ns (slow)      0.6 ns
CORE_CLK skew, falling edge                2.379 / 1.070 ns     0.6 ns
Insertion from the pad, CORE_CLK sinks     4.148 ns (slow)      3.5 ns
Insertion, output banks included           5.754 / 2.673 ns     3.5 ns
PCLK_IN capture skew                       0.076 / 0.040 ns     0.5 ns
Sensor data-minus-clock spread             0.922 / 0.390 ns     0.8 ns
Serializer switching spread                2.371 / 1.311 ns     1.0 ns
Sensor and serializer windows, pin by pin  met / met            slack >= 0
Utilization of the free area               40.9 %               52 %
Current density on the grid                59.3 % of the limit  100 %
Scan shift, five chains                    pass, 0 mismatches
Four-state reset check                     pass
=========================================  ===================  ===========

The skews count the late arrival of one sink against the early arrival of
another, with 5% derates. Every SRAM clock pin arrives 0.39 to 0.70 ns before
the mean of its read registers. The banks' insertion runs through the
divider, its OR gate and clock mux, and the OCLK_Q tree.

3 Diagnosis
===========

**Gate simulation.** The bench judged the outputs from time 0, and a netlist
starts from random register values, so every run failed at 0 ns (``ser_fv
falls inside a frame``). With the checks armed at the first reset, 16 of 18
runs passed on the same netlists. The test-mode run then failed on an
uninitialised stimulus entry, which the bench no longer reads in that run.

**Hold.** The misses are on scan hops into ``u_config`` at the west band
(``line_delay_shadow[0]_reg/SCD``), where the slow corner's larger skew
leaves less margin than the fast corner at which hold was repaired. Hold is
now repaired at both corners and once more by ECO on the routed database.

**Clock pin slew.** The 45 pins hang straight on gate copies of up to eight
registers, which the builder left unbuffered. Each gate copy now drives its
registers through a buffer.

**Routing, top layer.** The 45 items are the chip's ports, which are the bond
pads on TopMetal2. No signal wire runs above Metal5.

4 DRC
=====

The kit's deck found 8 markers, both classes from the fill:

==================  =======  ==================================================
Rule                Markers  Where
==================  =======  ==================================================
M2Fil.h             6        Metal2 with fill under 25% in an 800 um window
M3Fil.h             2        Metal3 with fill under 25% in an 800 um window
==================  =======  ==================================================

The windows lie at the east half of the core, over the macro rows and the
east band. A further 916 recommended markers (Pad.fR, metal exit length from
the bond pads) lie inside the kit's pad cells where each bond pad meets its
I/O cell, and the command does not count them.

The router's wire lengths were 632 mm on Metal2, 979 mm on Metal3, 297 mm on
Metal4, 484 mm on Metal5 and none above.

5 Not checked
=============

Power and IR drop rest on the kit's SRAM Liberty, whose power tables were
used as given. The congestion map was not drawn: global routing had no
overflow, with 13.6% of the routing resources used.
