.. ============================================================================
.. placement-1.rst : first placement runs of the chip
.. ============================================================================

=====================
Placement run 1
=====================

1 Runs
======

The flow was first brought up on a stand-in for ``rmsc_core`` that had the
final ports, the unit hierarchy, the ten SRAM wrappers and the output clocking
cells under their final names, with a few pipelined multipliers as logic. It
was kept under ``build/`` and never committed. Once the units had landed, the
same flow ran on the core at commit ``f074f4f`` with ``make place
NUM_CORES=8``. Synthesis to detailed placement took 1 min 52 s on 8 threads.
Both runs used a die of 3000 x 2160 um and the slow and fast Liberty of the
standard cells, pads and SRAMs.

The pictures were made from the second run by ``make place-images``
(``flow/images.tcl`` and ``flow/images.py``). ``placement-1-units.png`` shows
the registers of each unit in colour over the macros, blockages and pads, and
``placement-1-grid.png`` the core ring, the TopMetal1/TopMetal2 mesh and the
Metal5 stripes over the SRAMs.

.. image:: placement-1-units.png
   :width: 100%

2 Results
=========

The table compares the stand-in with the core. Slacks are from the placed
database with ideal clocks and placement parasitics. Utilization is the cell
area over the core area left free by the macros and their halos.

================================  ===============  ===============
Figure                            Stand-in         Core f074f4f
================================  ===============  ===============
Logic cells (no buffers, ties)    18,105           24,300
Registers                         1,806            6,880
Clock gates                       14               274
Tie cells after fan-out repair    3,403            7,207
Global placement overflow         0.0989           0.0996
Utilization of the free area      17.3 %           29.0 %
Setup WNS, all corners            -1.618 ns        -1.047 ns
Setup TNS                         -83.19 ns        -14.57 ns
Hold WNS, all corners             -0.487 ns        -0.702 ns
``check_placement.tcl``           pass, 1 skip     pass, 1 skip   
``signoff --early``               PARTIAL, 4 pass  PARTIAL, 4 pass
================================  ===============  ===============

The tool's own lines from the core run::

   [INFO RSZ-0026] Removed 1617 buffers.
   [INFO RSZ-0042] Inserted 5901 tie sg13g2_tiehi instances.
   [INFO GPL-0042] Number of overflowed tiles: 24841 (19.90%)
   [INFO GPL-1005] Routability final weighted congestion: 1.0567
   [INFO GPL-1014] Final placement area: 695954.49 (+2.95%)
   average displacement        2.0 u
   max displacement           88.3 u

3 Worst paths by class
======================

The table gives the worst setup endpoint of each class at the slow corner in
the core run, and the worst hold endpoint at the fast corner.

=====================================  =====================================================================  ==========
Class                                  Endpoint                                                               Slack (ns)
=====================================  =====================================================================  ==========
reg2reg, CORE_CLK                      ``u_remosaic/g_direction[1].g_samples.g_gradient.gradient[1]_reg/D``   +1.778
reg2reg, PCLK_IN                       ``u_capture/line_count[11]_reg/D``                                     +10.112
SRAM read, A_DOUT to ``rdata``         ``u_linebuf/u_raw0/rdata[13]_reg/D``                                   +1.293
SRAM address, data and enables         ``u_linebuf/u_raw0/u_mem/A_WEN``                                       +5.996
in2reg, sensor port                    ``u_capture/sen_data_q[2]_reg/D``                                      +1.327
reg2out, serializer port               ``ser_data[3]``                                                        -1.047
PCLK_IN to CORE_CLK, bound 8.503 ns    ``u_capture/word_data[10]_reg/D``                                      +7.011
CORE_CLK to PCLK_IN, bound 8.503 ns    ``u_capture/u_read_pointer_sync/sync_stage1[3]_reg/D``                 +7.858
CORE_CLK to OCLK_Q                     ``u_output/rise_bank[11]_reg/D``                                       +2.370
Recovery, core reset to OCLK_Q banks   ``u_output/rise_bank[11]_reg/RESET_B``                                 +1.182
Hold, fast corner                      ``u_linebuf/u_fused1/u_mem/A_DIN[33]``                                 -0.294
=====================================  =====================================================================  ==========

4 Findings
==========

The only setup miss is on the serializer pins, and it comes from the ideal
clocks. The 30 mA pad takes 4.67 ns into 10 pF on the data, while the OCLK
edge that it is checked against reaches the ``oclk`` pin with no delay until
the clocks are propagated. The same pad delay then appears on both sides, so
the port paths are judged after the clock tree. The XOR that drives each pad
leaves a 0.6 ns slew at the pad input and can be sized up then::

   2   10.000    2.439    4.670    9.802 ^ g_ser_data[3].u_pad/pad (sg13g2_IOPadOut30mA)
                                  -1.047   slack (VIOLATED)

The hold misses are all at SRAM data and enable inputs, which need 0.99 ns of
hold at the slow corner and 0.41 ns at the fast corner. They are left to hold
repair after the tree. A macro clock that arrives ahead of its registers
helps here and on the read path alike.

The stand-in's setup miss was in its own multipliers and says nothing about
the core.

The macro rows, not the logic, set the die width. Row N needs 2055.6 um of
macros and gaps (two 784.48 um macros, the 50 um corridor, a 20 um gap and the
416.64 um weight macro) plus the west band, so the core cannot be narrower
than about 2200 um and the die than about 2890 um. At 3000 um the logic fills
29.0 % of the free area, against the 52 % target. The check reports that 52 %
would need a die 2406 um wide, which the rows do not allow. Scan, the clock
tree and repair are estimated to add 25 to 35 % of area, which would bring the
figure to about 40 %.

The placer's congestion estimate marks 19.9 % of its tiles as overflowed with
a weighted congestion of 1.057. A trial global route of the placed database
outside the flow (Metal2 to Metal5, adjustments of 0.65, 0.5, 0.15 and 0.15)
ran in 11 s and left no overflow, at 9.1 % of the routing resource::

   Metal2          297921         58548           19.65%             0 /  0 /  0
   Metal3          516745        100779           19.50%             0 /  0 /  0
   Total          2424700        221622            9.14%             0 /  0 /  0

Every register without a reset takes its own tie cell on ``RESET_B``, because
every IHP flip-flop has one, which gave 5,901 tie-high cells.

The ``core_clk`` pad stands on the north site over the clock corridor, 34.6 um
from the corridor's centre and 240 um west of the centre of the edge.

5 Not checked
=============

No scan chain exists yet, so the chain check was skipped and reported so. No
clock tree, detailed route, IR drop or parasitic extraction was run, and the
output port window, the input spreads and the clock skews were not measured.
The timing above rests on the SRAMs' Liberty views.
