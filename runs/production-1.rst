.. ============================================================================
.. production-1.rst : release 2.2 trials on the new outline
.. ============================================================================

=====================================================
Release 2.2 trials on the new outline
=====================================================

1 Runs
======

Two trials built the main line of release 2.2 from synthesis to the final
database with ``make final NUM_CORES=8``, on the outline fixed again at 52%
for the observe registers: the die grows from 2730.9 um to 2757.3 um, on
release 2.1's pins, pad edges and pad order (specification 8.2 and 12).
Trial T1 had the observe registers, ``constraints/capture.sdc`` and the
flow's hold repair and ECO plans in ``capture``. Trial T2 added the
designed ``scan_en`` tree (``flow/scan_enable_tree.tcl``). T2 then ran
``make views`` and the sign-off command on ``signoff/ribwort_rmsc_133.toml``
(``--out build/signoff/t22_1``), with other jobs on the machine.

2 Floorplan and congestion
==========================

Synthesis gave 26,867 logic cells, 668 more than release 2.1's flow at the
same commit with the observers left out, of which 110 are observe
registers and 558 XOR and XNOR cells (``flow/reports/1_synth_cells.txt``).
Global routing of T1 had no overflow. The busiest GCells lie along the pin
edges of the A2/B1 macro stack and in the corridor, as in release 2.1
(``runs/production-1-congestion.png`` against ``runs/full-33-congestion.png``).

=======================================  ====================  ====================
Global route (``make congestion-map``)   Full run 33           Trial T1
=======================================  ====================  ====================
Metal2 use                               33.4%                 33.5%
Metal3 use                               31.9%                 32.7%
GCell use, median / 99th percentile      18.2% / 88.2%         20.0% / 88.2%
GCells over 100%                         0                     0
=======================================  ====================  ====================

The placer puts the observe registers and their XOR trees by their
connections (``runs/production-1-place.png``), not at the macros' pin edges
as the plan of specification 12.6 had them. The nets they tap are
broadcasts to four macros (two for the weights), so the trees settle
between the row logic and the macros: on T2's final database the 110
registers stand 11.6 um to 657.8 um from their own macro, 276.8 um at the
median (an OpenROAD query of the register's origin against the macro's
box). The tap then sits where the net's buffering puts it, and a buffer
between a tap and a macro pin is observed by nothing; the coverage report
counts such faults as ATPG-untestable (DR-127).

3 Timing through the flow
=========================

The table gives the flow's own worst slacks at each stage (slow corner for
setup, the fast corner's hold after the hold stages).

==================  =====================  =====================
Stage               T1 setup / hold        T2 setup / hold
==================  =====================  =====================
placement           -1.646 / --            -1.646 / --
clock tree          +0.065 / --            +0.062 / --
hold, ``capture``   -- / +0.081            -- / +0.081
global route        +0.051 / +0.141        +0.041 / +0.143
final, slow         +0.090 / +0.174        +0.097 / +0.156
final, fast         +2.331 / +0.051        +2.336 / +0.051
==================  =====================  =====================

The hold pass in ``capture`` found nothing left to repair after ``shift``
(+0.081 ns before and after), and the ECO plans of ``capture`` found no
endpoint below the 0.05 ns margin in either round, as
``runs/capture-1.rst`` expected.

4 Scan enable tree
==================

The tree replaced the repair chain on ``scan_en`` at the clock tree stage,
as ``build/flow/reports/6_scan_enable_tree.txt`` of T2 gives with
placement parasitics.

=========================  ==================  ==================
``scan_en``, slow corner   Repair chain        Tree
=========================  ==================  ==================
Loads                      9,046               9,046
Buffers                    1,173               1,295
Depth                      67                  5
Latest ``SCE`` pin         40.933 ns           3.645 ns
=========================  ==================  ==================

5 Macro inputs
==============

The observe trees load the macros' input nets. The setup slack at those
pins at the slow corner in ``func`` (grade 133), read in an OpenSTA session
on each final database with the sign-off command's parasitics, is given
below. Every pin keeps more than a nanosecond.

==============  =========================  =========================
Pins            Full run 33 (release 2.1)  Trial T2
==============  =========================  =========================
``A_ADDR``      +5.492 ns                  +5.024 ns
``A_DIN``       +4.234 ns                  +3.938 ns
``A_MEN``       +3.051 ns                  +3.940 ns
``A_WEN``       +2.285 ns                  +1.447 ns (``u_weight1``)
``A_REN``       +3.264 ns                  +4.214 ns
==============  =========================  =========================

6 Sign-off of T2
================

The sign-off command's figures on T2 at speed grade 133 were setup
+0.121 ns at the slow corner (``func``), hold +0.061 ns at the fast corner
(``func``; ``capture`` +0.079 ns, ``shift`` +0.079 ns), 55.55 mW in the
workload with 26.51 mW in the clock network, and a static IR drop of 0.59%.
It failed two checks. ``crossings`` found the 14
sensor pins in ``capture`` without an entry, since the locked limits give
that mode no port budget and ``constraints/capture.sdc`` bounds them by
``set_max_delay`` alone:

.. code-block:: text

   fail unlisted/capture: 14 crossings with no [[crossing]] entry: sen_data[9] (asynchronous) to
   u_core.u_capture.sen_data_q[9]_reg (PCLK_IN), ...

Both configurations now list them under a ``capture`` entry with the
tester's reason, and ``crossings`` passed on T2 with it (10 of 10).
``mutants`` failed its control bar with 13 of 20 caught: mutant 93
(``op_step`` inverted in ``rmsc_memtest``), which full run 33 proved
equivalent and replaced, stayed undecided within the proof's time and
counted as a survivor. The machine ran the pattern generation and
simulation beside the sign-off command at the time. Every other check
passed or stood only on its ``tool:`` row.

7 Divider trim, trial T3
========================

T2's own checks (``make checks`` on its final database) passed, but OCLK's
early edge at the fast corner kept only 0.016 ns of its 0.25 ns budget
(48.96% against the lower bound of 48.89%), while the late edge at the slow corner
kept 0.162 ns. The divider trim had stopped at two buffers, 0.450 ns ahead
of the rising mux. Trial T3 lowers ``divider_fall_lead`` to 0.34 ns, so the
trim takes a third buffer (0.357 ns ahead), and was built from synthesis
with ``make final NUM_CORES=8`` in 40 min. The table gives the clock checks
of both trials at the slow and fast corners (``scripts/clock_checks.tcl``
and ``scripts/port_checks.tcl`` on the final databases).

===================================  ====================  ====================
Figure                               Trial T2              Trial T3
===================================  ====================  ====================
OCLK duty, late edges, slow / fast   50.39% / 48.96%       50.92% / 49.18%
Budget left, slow late / fast early  0.162 / 0.016 ns      0.043 / 0.065 ns
CORE_CLK skew, slow / fast           0.527 / 0.224 ns      0.570 / 0.252 ns
Insertion, slow / fast               2.965 / 1.283 ns      3.058 / 1.313 ns
Setup / hold, flow's final report    +0.097 / +0.051 ns    +0.103 / +0.050 ns
===================================  ====================  ====================

The third buffer moved the slow corner's edge by 0.119 ns and the fast
corner's by 0.050 ns, and both edges now keep more than 0.04 ns. It also
delays ``div_fall_a``, the latest CORE_CLK sink, so the skew at the slow
corner rose by 0.043 ns and keeps 0.030 ns of its 0.6 ns target.

8 Sign-off of T3
================

T3 ran ``make views`` (with ``make patterns``) and the sign-off command on
``signoff/ribwort_rmsc_133.toml`` (``--out build/signoff/t3``). It gave 27
checks passed, ``mutants`` and ``routing`` open on their ``tool:`` rows
(``mutants:control`` added for mutant 93, whose proof stops at its CPU
limit: ``tb/README.md`` 12.7), and ``record`` failed, as it must against
release 2.1's ``runs/signoff.csv`` without ``--record``. ``crossings``
passed 10 of 10 with the sensor pins' ``capture`` entry. The own checks
(``make checks``) passed 9 of 9, and ``make clock-power`` passed.

==============================================  ====================
Figure                                          Trial T3
==============================================  ====================
Setup, ``func``, slow / typical / fast          +0.128 / +1.639 /
                                                +2.320 ns
Hold, ``func``, slow / typical / fast           +0.213 / +0.129 /
                                                +0.065 ns
Hold, ``capture`` / ``shift``, fast             +0.082 / +0.082 ns
Setup, ``capture``, slow                        +13.618 ns
Clock network power, workload                   26.49 mW of 55.52 mW
Static IR drop                                  0.59%
Grid current density, workload / test at        20.0% / 45.4% / 40.0%
133.33 / 117.6 MHz
Utilization                                     52.1%
Test coverage (its own ``make patterns``)       96.19%
==============================================  ====================
