.. ============================================================================
.. full-1.rst : first build to GDS
.. ============================================================================

=====================
Full run 1
=====================

1 Runs
======

The chip was built for the first time through the clock tree, routing, the
final database and a GDS, at commit ``b330454`` with the option spelling of
``flow/8_final.tcl`` corrected (commit ``3424b9a``). The stages were::

   make final NUM_CORES=8
   bash flow/8_gds.sh build/flow/8_final.def build/flow/8_final.gds build/flow/gds

The sign-off command was started on this database and stopped after its
first checks, because the next run rewrote ``build/flow`` while it read it.
The figures below that come from the command are therefore only those read
from the final database and the GDS of this run: antenna, electrical, slack
and clocks. Its synthesis-netlist checks read another netlist and are not
quoted. The project's own timing scripts ran on a copy of the final database
with a parasitics file extracted there.

2 Clock tree
============

The stock tree builder was run on both clocks with clusters of eight sinks.
The CORE_CLK registers were reached from 1.2 to 4.9 ns at the slow corner
before repair, and 2.7 to 5.0 ns for most of them::

   Clock CORE_CLK
     1.156         network latency u_core/u_linebuf/u_weight_rows/tick_2_reg/CLK
             4.850 network latency u_core/u_config/compand_in_force[92]_reg/CLK
     3.693 skew

The latest registers hung on clock gates whose registers spread over much of
the die. Each such gate grew a subtree of its own, nine buffer levels deep on
``u_config``, behind a gate tree of ten levels, and the builder does not
balance the gates' subtrees against each other. The ungated registers sat on a
third tree of their own, about 0.4 ns earlier than the gated ones.

With both corners loaded in one session, the divided clocks took the slow
corner's latency at the fast corner, and hold repair added 786 buffers, some
on the reset tree and on ``ddr_next`` to ``fall_bank``. The reset tree then
missed recovery by 1.98 ns at global route. Setup and hold are repaired in
sessions of one corner each since, and the falling bank's same-edge hold
check is dropped with an assertion (``constraints/func.sdc``).

3 Results
=========

The table gives the figures of this run. Slacks come from the sign-off
command's timing on the final database with extracted parasitics, and the
skews and spreads from ``scripts/clock_checks.tcl`` and
``scripts/port_checks.tcl``.

=========================================  ===========================
Figure                                     Run 1
=========================================  ===========================
Setup, slow                                -0.937 ns, 23 endpoints
Recovery, slow, ``rise_bank`` RESET_B      -0.823 ns, 7 endpoints
Hold, slow / typical / fast                -0.136 / -0.080 / -0.069 ns
CORE_CLK skew, rising edge, slow           2.952 ns (limit 0.6)
CORE_CLK insertion, slow                   5.166 ns (limit 3.5)
PCLK_IN capture skew, slow                 0.067 ns (limit 0.5)
Sensor data-minus-clock spread, slow       0.923 ns (limit 0.8)
Serializer switching spread, slow          2.280 ns (limit 1.0)
Sensor and serializer windows              met at both corners
Clock pin slew, typical                    419 ps on 35 pins (150)
Antenna                                    86 nets over the ratio
Utilization of the free area               41.3 %
=========================================  ===========================

4 What followed
===============

* The output banks release their reset through an OCLK_Q synchronizer from
  the reset pin (commit ``439efc5``), since from the core synchronizer the
  release had only half a core cycle.
* Clock gates are split by location and the ungated branch is delayed to the
  gated one (commit ``03347d5``).
* Synthesis keeps the bus ports: with them split, the command could not run
  ``power`` and ``ir`` ("the final netlist lacks the RTL's ports").
* The scan enable net of 7,140 pins was left unbuffered because both modes
  hold it by case analysis; the flow frees it (commit ``b330454``).
* ``repair_antennas`` after global routing ran for 50 minutes on that net,
  and runs in a few seconds once the net is buffered.

5 Not checked
=============

DRC, LVS, power, IR drop, gate-level simulation and equivalence were not
judged on this run.
