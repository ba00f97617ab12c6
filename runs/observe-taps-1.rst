.. ============================================================================
.. observe-taps-1.rst : observe taps at the SRAM input pins
.. ============================================================================

=====================================
Observe taps at the SRAM input pins
=====================================

1 Run
=====

The observers of release 2.2 tapped the macros' ``A_ADDR`` and ``A_DIN``
nets wherever placement put their XOR trees, 276.8 um from their macro at
the median, and the repair and hold buffers between a tap and its macro pin
were observed by nothing. Trial T2's coverage report classed their faults
ATPG-untestable. This run builds the taps at the pins
(``flow/observe_taps.tcl``, specification 5.1) with the observer bits
grouped by neighbouring pins, from synthesis to the final database with
``make final NUM_CORES=4``, and then ran ``make patterns``. Other jobs were
on the machine. The locked bench passed on the new grouping
(``signoff run ... --only design,bench``, 16 of 16 items).

A first try sourced the taps after global placement. Timing-driven
placement had already buffered the broadcast nets by then, so only 187 of
the 648 pins still shared a net with their observer. The taps now go in
ahead of global placement and stand FIRM through it.

2 Taps
======

``scripts/check_taps.tcl`` walks from every ``A_ADDR`` and ``A_DIN`` pin
upstream through single-input cells to the first net that reaches the
wrapper's own observer. Its figures on the two final databases are given
below (distances are Manhattan, from the observer input or register origin
to the macro pin or box).

=======================================  ==================  ==================
Final database                           Trial T2            This run
=======================================  ==================  ==================
Pins tapped (tied pins left out)         648 (16)            648 (16)
Pins with cells before their tap         513                 0
Cells between taps and pins              940                 0
Tap to pin, median / largest             549.8 / 1420.0 um   22.1 / 58.6 um
Register to macro, median / largest      298.8 / 895.4 um    9.0 / 21.2 um
=======================================  ==================  ==================

Hold repair and the ECO put their cells in front of the tap buffers. On
the final database 323 delay cells and 268 buffers drive a tap buffer's
input, and none stands on a tap net.

3 Timing through the flow
=========================

The table gives the flow's own worst slacks in ns (slow corner for setup,
the fast corner's hold after the hold stages). Trial T2 ran on an earlier
commit of the main line, so small differences are not all due to the taps.

==================  =====================  =====================
Stage               T2 setup / hold        This run
==================  =====================  =====================
placement           -1.646 / -0.625        -1.639 / -0.535
clock tree          +0.062 / --            +0.101 / --
hold, ``capture``   -- / +0.081            -- / +0.080
global route        +0.041 / +0.143        +0.031 / +0.153
final, slow         +0.097 / +0.156        +0.088 / +0.233
final, fast         +2.336 / +0.051        +2.339 / +0.023
==================  =====================  =====================

The worst final hold is ``u_raw1/u_mem/A_DIN[53]`` at the fast corner,
+0.023 ns. It was above the ECO's 0.05 ns margin in both rounds' plans,
and lost slack when the second round put delay cells in front of the taps
of ``u_raw0``'s and ``u_raw3``'s ``A_DIN[53]``, on the same repair buffer's
net, and routed that net again.
The ECO's first round gave 127 endpoints a delay cell (T2 76), 121 of them
macro input pins, and the second 18 (T2 5). At the macro pins, with the
final extraction in ``func``, setup keeps +5.192 ns on ``A_ADDR`` and
+5.275 ns on ``A_DIN`` at the slow corner.

4 Routing and cells
===================

The table compares the routing figures of both runs and the cells of
their final netlists (filler, decap and diode cells left out of the count).

=====================================  ===============  ===============
Figure                                 Trial T2         This run
=====================================  ===============  ===============
Global route overflow                  0                0
Detailed route violations (7_route)    0                0
Antenna nets after 7_route             16               44
Antenna nets after the ECO             0                0
Diodes in the final netlist            207              386
Cells                                  46,043           45,558
Buffers (tap buffers)                  9,402            8,900 (648)
Delay cells                            578              585
=====================================  ===============  ===============

36 of the 44 antenna nets after detailed routing end at a tap buffer's
input, a long broadcast wire on one small gate. The ECO's antenna loop
repaired them with diodes. Global routing used 33.48% of Metal2 and
31.32% of Metal3 (``7_groute.log``). T2's log was not kept.

5 Coverage
==========

``make patterns`` on this run's final netlist is compared below with the
same command on T2's final netlist at the same commit, and with T2's own
report of the earlier accounting.

=====================  ================  ================  ================
Figure                 T2, earlier       T2, same          This run
                       accounting        accounting
=====================  ================  ================  ================
Faults                 290,392           290,392           288,736
AU                     10,789            9,505             7,310
AU blocked by macro    7,808             6,656             4,332
AU held by scan_en     --                2,208             2,340
Test coverage          95.69%            96.18%            96.99%
Fault coverage         92.92%            93.39%            94.19%
=====================  ================  ================  ================

The taps take 2,324 faults out of AU blocked by macro, and test coverage
rises by 0.81 points at the same accounting. The 98% target is still not
met. The remaining AU faults blocked by macro were not sorted by cell in
this run, since ``faults.csv`` carries no reason.

6 Not run
=========

The sign-off command was not run on this database, neither whole nor its
timing check alone.

Sign-off timing
===============

``signoff run signoff/ribwort_rmsc_133.toml --only timing`` on this run's
final database passed all eight timing checks in the three modes at every
corner: setup +0.113 ns and hold +0.050 ns at worst, against the flow's own
+0.088 and +0.023 ns. The rest of the sign-off command did not run on it.
