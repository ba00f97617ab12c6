.. ============================================================================
.. placement-2.rst : placement with scan flops
.. ============================================================================

=====================
Placement run 2
=====================

1 Runs
======

The chip was placed again with every rising-edge register of the core replaced
by its scan flop, so that the placed timing carries the scan multiplexer at
every register. The flow, constraints and RTL were those of commit ``36cd02b``
with the scan step added. The step is ``flow/scan_replace.tcl``, which
``flow/2_floorplan.tcl`` sources after the pad ring when ``SCAN_REPLACE`` is
1. The run was made with::

   make place FLOW_DIR=build/flow_scan SCAN_REPLACE=1 NUM_CORES=8
   make check-placement FLOW_DIR=build/flow_scan SCAN_REPLACE=1
   signoff run signoff/ribwort_rmsc.toml -j 8 --early build/flow_scan/5_place.odb --out build/signoff/scan_early
   make place-images FLOW_DIR=build/flow_scan SCAN_REPLACE=1

Synthesis to detailed placement took 2 min 24 s on 8 threads. The same flow
with ``SCAN_REPLACE`` at its default of 0 was run in ``build/flow_noscan``. Its
timing report matched that of run 1 line for line, and ``signoff --early``
passed on it as before (PARTIAL, with lock, sdc, constrained and exceptions
passing).

The first scan database failed ``signoff --early`` in its exceptions check
(section 5). After the fix to ``constraints/func.sdc`` the step became the
default (``SCAN_REPLACE`` = 1), and ``make place`` in ``build/flow`` gave the
same timing, with ``signoff --early`` PARTIAL and lock, sdc, constrained and
exceptions passing, and the placement check passing with the chain check
skipped.

.. image:: placement-2-units.png
   :width: 100%

2 Scan replacement
==================

Each register is rebuilt under its own instance name with the scan master,
because odb swaps a master only for one with the same pins. SCE joins
``scan_en_p2c``, which the clock gates already use, and SCD is tied low. The
chains are stitched by location in a later stage. The kit has no falling-edge
flop of any kind, so the registers clocked through an inverter keep
``sg13g2_dfrbpq_1``. The registers are listed in the table below.

==================================================  =====  ====================
Registers                                           Count  Master
==================================================  =====  ====================
Rising-edge, SRAM read registers included           6,865  ``sg13g2_sdfrbpq_1``
of which SRAM read registers (``*/rdata*``)         560    ``sg13g2_sdfrbpq_1``
Falling-edge (``div_fall_a``, ``fall_bank[0:13]``)  15     ``sg13g2_dfrbpq_1``
==================================================  =====  ====================

The tie fan-out repair gives every SCD its own tie cell, so the step added
6,865 ``sg13g2_tielo`` cells, which will go again when the chains are stitched::

   Scan registers: 6865, falling-edge registers kept: 15
   [INFO RSZ-0042] Inserted 8171 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 5901 tie sg13g2_tiehi instances.
   [WARNING GRT-0281] Net scan_en_p2c has a large fanout of 7140 terminals.
   [INFO GPL-1005] Routability final weighted congestion: 1.0447
   [INFO GPL-1014] Final placement area: 855349.54 (+2.48%)
   average displacement        2.2 u
   max displacement          202.0 u

3 Results
=========

The table compares run 1 with this run. Slacks are from the placed database
with ideal clocks and placement parasitics, with 5% derates and the clock
uncertainties of ``constraints/func.sdc``.

================================  ===============  ===============
Figure                            Run 1            Run 2, scan
================================  ===============  ===============
Registers                         6,880            6,880
Scan registers                    0                6,865
Tie cells after fan-out repair    7,207            14,072
Placed cell area                  695,954 um2      855,350 um2
Global placement overflow         0.0996           0.0986
Utilization of the free area      29.0 %           36.6 %
Setup WNS, all corners            -1.047 ns        -1.095 ns
Setup TNS                         -14.57 ns        -15.24 ns
Hold WNS, all corners             -0.702 ns        -0.545 ns
Hold WNS, fast corner             -0.294 ns        -0.228 ns
``check_placement.tcl``           pass, 1 skip     pass, 1 skip
``signoff --early``               PARTIAL, 4 pass  PARTIAL, 4 pass
                                                   (after the fix)
================================  ===============  ===============

The chain check reported ``SKIP chains  not yet stitched: SCD of all 6865 scan
registers is tied``. With three short chains added by
``tests/cases/partial_chains.tcl`` to the scan database, the check failed
chains 2, 3 and 4 as on run 1, and also ``chains_complete`` (7 of 6872 scan
registers on a chain), and exited 1.

4 Worst paths by class
======================

The table gives the worst setup endpoint of each class at the slow corner, and
the worst hold endpoint at the fast corner, from
``build/flow_scan/reports/5_place_timing.txt``.

====================================  ======================================================  ==========  ==========
Class                                 Endpoint in run 2                                       Run 1 (ns)  Run 2 (ns)
====================================  ======================================================  ==========  ==========
reg2reg, CORE_CLK                     ``u_output/u_fifo/group_data[3][7]_reg/D``              +1.778      +1.410
reg2reg, PCLK_IN                      ``u_capture/line_count[11]_reg/D``                      +10.112     +10.010
SRAM read, A_DOUT to ``rdata``        ``u_linebuf/u_raw0/rdata[13]_reg/D``                    +1.293      +1.164
SRAM address, data and enables        ``u_linebuf/u_fused2/u_mem/A_WEN``                      +5.996      +5.990
in2reg, sensor port                   ``u_capture/sen_data_q[2]_reg/D``                       +1.327      +1.174
reg2out, serializer port              ``ser_data[10]``                                        -1.047      -1.095
reg2out, OCLK delayed by its pad      ``ser_data[10]``                                        +2.880      +2.832
PCLK_IN to CORE_CLK, bound 8.503 ns   ``u_capture/word_data[2]_reg/D``                        +7.011      +6.764
CORE_CLK to PCLK_IN, bound 8.503 ns   ``u_capture/u_read_pointer_sync/sync_stage1[3]_reg/D``  +7.858      +7.576
CORE_CLK to OCLK_Q                    ``u_output/rise_bank[11]_reg/D``                        +2.370      +2.065
Recovery, core reset to OCLK_Q banks  ``u_output/rise_bank[4]_reg/RESET_B``                   +1.182      +1.300
Hold, fast corner                     ``u_linebuf/u_raw0/u_mem/A_DIN[51]``                    -0.294      -0.228
====================================  ======================================================  ==========  ==========

The run 1 figure of the delayed-OCLK class is from ``build/flow_noscan``, since
run 1 did not report it.

The scan flop costs the SRAM read path 0.13 ns and the sensor capture 0.15 ns
of setup. The read path keeps 1.16 ns, with every read register within
21.8 um of its A_DOUT pin.

The new worst CORE_CLK path is the output FIFO's read select. The decode of
``read_pointer[1]`` drives its fan-out through a string of seven
``sg13g2_buf_1`` that the electrical repair inserted, which takes 3.1 ns of
the path::

     8    0.093    0.595    0.853    1.623 v _22276_/Y (sg13g2_inv_1)
     6    0.084    1.099    1.143    2.766 ^ _22278_/Y (sg13g2_nor2_1)
     6    0.041    0.271    0.539    3.304 ^ place20883/X (sg13g2_buf_1)
     ...
     7    0.050    0.324    0.379    5.820 ^ place20863/X (sg13g2_buf_1)
                                      1.410   slack (MET)

5 Findings
==========

Sign-off's exceptions check fails on the scan database, and on nothing
else::

   FAIL  exceptions   2 of 3 items passed, 19 s
           fail paths: 1 of 20 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:121

``func.sdc`` bounds the paths to ``scan_out*`` as soon as any ``sg13g2_sdf*``
cell exists. The scan outputs stay tied low until the chains end on them, so
the bound matches no path. The bound now depends on a cell other than a
tie cell driving the ``scan_out`` pads, which holds only once the chains are
stitched, and the scan step is part of the default flow.

The serializer pins miss by 1.095 ns only because OCLK is ideal. The data
passes the 30 mA pad (4.67 ns into 10 pF) while the OCLK edge reaches the
``oclk`` pin with no delay. ``flow/report_timing.tcl`` therefore reports these
paths a second time with the ``oclk`` pad's own arc delay at the slow corner
(rise 4.243 ns, fall 3.927 ns) as OCLK's source latency. They then pass by
2.832 ns. The latency is not derated, which is worth about 0.2 ns of that
margin. The mux and OR gate ahead of the pad, and the OCLK_Q branch to the
output banks, stay ideal on both sides::

                   0.000   12.755   12.755   clock OCLK (fall edge)
                            3.927   16.681   clock network delay (ideal)
                           -0.500   16.181   clock uncertainty
                           -3.500   12.681   output external delay
                                     2.832   slack (MET)

The hold misses are still the SRAM data inputs (-0.545 ns at the slow corner,
-0.228 ns at the fast corner), as in run 1, and are left to hold repair after
the tree.

Scan and its tie cells raised the utilization from 29.0 to 36.6 % of the free
area. Stitching will remove the 6,865 SCD tie cells (about 50,000 um2), which
gives back 2.5 points. The check reports that 52 % would now need a die
2602 um wide.

6 Not checked
=============

No chain was stitched and no shift-mode timing was run. The cell with the
202.0 um legalization move was not identified. No clock tree, detailed route
or parasitic extraction was run, and the OCLK latency above is an estimate
from the pad's arc alone.
