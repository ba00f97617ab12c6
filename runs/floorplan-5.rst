.. ============================================================================
.. floorplan-5.rst : outline fixed again, floorplan candidates compared
.. ============================================================================

=====================================================
Floorplan trial for the outline of release 1.2
=====================================================

1 Cause
=======

Release 1.1 (full run 15) fills 44.1% of the area free of macros and halos,
against the 52% that fixed the outline. The frozen RTL with the released flow
makes 779,780 um2 of standard cells, and at 52% that needs a core about
1972 um wide, 184 um narrower than the 2155.7 um of the 2845.8 um die. The
old floorplan could not give up that width: the row through the weight block
needed 2088 um of core (west band 100, two macros and the corridor 1619, gap
20, the two turned weight macros with their register gap 298, halo 12 and
east strip 40), and the east region beside the A2/B1 stack needed 400 um.

The weight macros are the only part of the row that can move. A column of
them in the corridor would cut channel A, and one in the west band would
push the capture stages off their pads, so both candidates stand the two
macros one above the other east of the macro columns, turned R270 with their
pins facing west into the register gap and channel A's east end, where the
fusion that writes and reads them stands. The candidates differ in where the
width left over by the minimums goes.

==================================  ============  ============
Region                              C1            C2
==================================  ============  ============
west band                           100.0 um      60.0 um
corridor                            50.0 um       50.0 um
register gap (east column to the    72.0 um       112.0 um
weight pin edges, halos inside)
east strip beside the weights       50.1 um       50.1 um
east region below the weights       240.9 um      280.9 um
==================================  ============  ============

Both were built at DIE_WIDTH 2662.1 (core 1971.8 um), the width that 52%
gives with full run 15's cell area, from full run 15's synthesized netlist,
through placement, the clock tree, hold repair and global routing, side by
side at 7 threads each::

   make -o build/flow/1_synth.v -o build/flow/1_synth.inputs groute NUM_CORES=7
   make congestion-map CONGESTION_THREADS=4

The first attempt of both stopped in detailed placement (DPL-0033): the
divider's cells are packed in two rows at the ``oclk`` pad, and beside
``u_weight1`` the east strip is only 50 um wide, so two divider registers
landed on the macro. ``flow/5_place.tcl`` now fills up to four rows at the
pad, each up to the strip's minimum width. The second attempt stopped on
``oclk_pad_drive`` outside its row: each packed cell's start was rounded up
to the next site even when it already stood on one, because the division
carried a rounding error, and nine cells in a row crept 2.9 um east past the
core edge. The start now allows for that rounding, and the packing origin
stands on the site grid.

2 Results
=========

Placed setup is taken at the slow corner with scan, clock gates, 5% OCV and
the setup uncertainty in, before the clock tree. The port paths miss by
about 0.64 ns at this stage in every run, since their budgets count from the
built tree, so the register-to-register figure is given as well. Global
route figures are from ``7_groute``, after the clock tree and hold repair.
Full run 15's stages on the old floorplan are given for comparison.

==========================================  ==============  ==============  ==============
Figure                                      C1              C2              full-15
==========================================  ==============  ==============  ==============
Cell area at placement                      684,245 um2     683,100 um2     683,078 um2
Utilization at placement (own script)       45.8%           45.7%           38.7%
Worst placed setup, all paths               -0.649 ns       -0.643 ns       -0.627 ns
Worst placed setup, register to register    +0.994 ns       +1.136 ns       +1.402 ns
Setup after the clock tree                  +0.147 ns       +0.047 ns       +0.244 ns
Setup at global route                       +0.084 ns       -0.076 ns       +0.145 ns
Setup at global route, functional paths     +0.164 ns       +0.314 ns       +0.270 ns
Global route overflow                       0               0               0
Global route wire length                    3,340,404 um    3,190,255 um    3,086,265 um
Usage Metal2 / Metal3                       34.3 / 33.0%    34.0 / 31.5%    29.7 / 28.5%
GCell use, median / 99th percentile         18.2 / 83.3%    17.6 / 82.4%    8.3 / 77.3%
GCells over 100%                            0               0               0
Placed nets over 1 mm (half perimeter)      23              19              49
Longest placed net                          1502 um         1878 um         1874 um
==========================================  ==============  ==============  ==============

C2's worst path at global route, -0.076 ns, is a scan hop from the falling
bank register ``fall_bank[13]_reg`` through its scan tap buffer to the
divider's ``div_fall_a_reg/SCD``, half a cycle from CORE_CLK's rising edge.
Scan data is held by ``scan_en`` in sign-off's functional mode and timed at
40 ns in the shift mode, and the ECO stage repairs the flow's view of it.
The functional paths give C2 0.15 ns more margin than C1.

The placement pictures show the difference. In C1 the placer put the output
FIFO and companding at the west end of channel B and the remosaic at its east
end, so the output path crosses the whole core to the output banks at the
east pads. In C2 the output stage stands at channel B's east end next to the
east region and the banks, and the wider register gap takes the fusion's
east end and the weight filter. The table gives the GCell use of the three
narrow regions from the congestion maps (mean, 90th percentile and highest
GCell, over the placeable part of each region).

==============================================  ====================  ====================
Region                                          C1                    C2
==============================================  ====================  ====================
register gap, beside the weight column          61.9 / 83.3 / 100%    47.5 / 76.5 / 94.1%
corridor beside the A2/B1 stack                 83.5 / 91.7 / 91.7%   77.0 / 83.3 / 83.3%
west band beside the A2/B1 stack                49.2 / 76.5 / 88.2%   66.6 / 82.4 / 88.2%
==============================================  ====================  ====================

The narrower west band of C2 is used more, but its highest GCell is the same
as C1's, while C1's register gap reaches 100%. C2 also has the shorter wire
length and the lower 99th-percentile use over the whole core.

.. image:: floorplan-5-c1-place.png
   :width: 600

.. image:: floorplan-5-c2-place.png
   :width: 600

.. image:: floorplan-5-c1-congestion.png
   :width: 600

.. image:: floorplan-5-c2-congestion.png
   :width: 600

3 Choice
========

C2 is taken into the full runs. The narrower west band still holds the
capture stage of every sensor pad (31.2 um) and the PCLK_IN tree, and the
input FIFO moves into channel A's west end beside it.

4 Trial to the final database
=============================

C2 was then built through routing, the ECO rounds and the final stage
(``make final NUM_CORES=8``) and judged by the own checks with its
extraction (``make checks`` with the trial's database and SPEF). Detailed
routing ended with 0 violations and the antenna check with 0 nets. CORE_CLK
skew at the slow corner was 0.648 ns against 0.6 ns::

   FAIL  core_skew_rise         0.648 ns over 6681 clock pins, at most 0.6
     latest     3.203 ns  u_core/u_config/noise_shadow[93]_reg/CLK
     earliest   2.409 ns  u_core/u_output/u_fifo/entry[126][1]_reg/CLK

The earliest register hangs on the east tap. At the clock tree stage, on
placement parasitics, the root's net was timed at 0.230 ns to
``clock_branch_a``, 0.374 ns to ``clock_branch_b`` and 0.449 ns to
``clock_branch_e``, and after extraction at 0.235, 0.254 and 0.240 ns. The
root's net reaches the east branch over 1.4 mm, routed on Metal4 (797 um)
and Metal5 (804 um), while the placement estimate takes clock wire at the
fitted average of all clock nets, 1.38 ohm/um, about three times the
0.44 ohm/um of those layers. The tap balancing therefore added 0.21 ns too
little delay in front of the east tap, and 0.12 ns too little in front of
channel B's taps, whose branch shares the root net's southern half with the
east branch.

Trial C3 is C2 with the east branch moved next to branch B and two repeaters
along channel B's centre line (``flow/clock_tree.tcl``), so the root's net
is again two mirrored 345 um runs and no trunk net is longer than about
700 um. It was built from C2's placed database, with the same commands.

==========================================  ==================  ==================
Figure, slow / fast corner                  C2                  C3
==========================================  ==================  ==================
Taps balanced to, clock tree stage          3.033 ns, 9 bufs    2.872 ns, 6 bufs
CORE_CLK skew                               0.648 / 0.249 ns    0.496 / 0.217 ns
CORE_CLK insertion                          3.203 / 1.346 ns    3.067 / 1.291 ns
PCLK_IN capture skew                        0.157 / 0.073 ns    0.153 / 0.072 ns
Sensor spread                               0.461 / 0.612 ns    0.455 / 0.611 ns
Switching spread, rising bank               0.883 / 0.644 ns    0.878 / 0.641 ns
Switching spread, falling bank              0.887 / 0.647 ns    0.875 / 0.645 ns
Windows, 28 pins                            met / met           met / met
Setup, functional paths, flow's timer       +0.664 ns           +0.634 ns
Hold, fast corner, flow's timer             +0.051 ns           +0.051 ns
Cell area, final                            786,566 um2         785,964 um2
Utilization (own script)                    52.6%               52.6%
Routing violations, antenna nets            0, 0                0, 0
==========================================  ==================  ==================

C3's final database holds 6,184 um2 more standard cells than full run 15's.
``make cell-area`` on both final databases splits the difference by kind of
cell. It is almost all clock cells: the clock gates are split into copies of
at most eight registers within 100 um, and the gated registers spread wider
on the narrower core.

==================================  ==================  ==================  ==========
Kind                                full-15             C3                  Change
==================================  ==================  ==================  ==========
clock gates and copies              1,506, 46,452 um2   1,603, 49,444 um2   +2,992
clock tree buffers and inverters    4,196, 45,073 um2   4,474, 48,172 um2   +3,099
(of which trims)                    1,702, 12,352 um2   1,832, 13,296 um2   +944
(of which builder buffers)          659, 15,544 um2     710, 16,747 um2     +1,203
(of which buffers behind gates)     1,506, 13,662 um2   1,603, 14,542 um2   +880
repair buffers                      4,287, 33,349 um2   4,391, 33,795 um2   +446
hold and ECO delay cells            518, 8,459 um2      500, 8,163 um2      -296
antenna diodes                      277, 1,508 um2      253, 1,377 um2      -131
registers, logic, tie, other        unchanged                               +73
all standard cells                  42,160, 779,780     42,601, 785,964     +6,184
==================================  ==================  ==================  ==========

The flow's worst setup path at the slow corner is again the scan hop into
``div_fall_a_reg/SCD`` (+0.165 ns in C2, +0.040 ns in C3), which sign-off's
functional mode does not time because ``scan_en`` is held at 0. C3 is the
floorplan and clock tree of release 1.2. The current-density script failed
in both trials for want of a sign-off IR folder for their databases, so it
was not judged there.

The OCLK duty cycle at the pin, which the port check reports and does not
judge, fell in C3 to 47.83% at the slow corner and 48.12% at the fast corner
(49.47% and 48.66% in full run 15)::

     OCLK_DIV source (max)          OCLK_DIV      3.557    3.146   -0.411   12.344  48.39%
     oclk pin (max)                 OCLK          8.185    7.632   -0.553   12.202  47.83%

The divider's cells now stand in the east strip beside ``u_weight1``, north
of the east region, so the taps' region rule put them on channel B's east
tap. The tree builder split that tap's sinks into two trees, and the
divider's inverter was the only sink of the second, three buffers deep,
while the rising mux hung on a leaf eight buffers deep. The equal trims in
front of both could not correct that. ``flow/clock_tree.tcl`` now keeps the
divider on the east tap, as on the earlier outline, and trims the
inverter's input to the rising mux's input on its own. On C3's placement
(trial C5) the clock tree stage then printed::

   Divider trim: inverter input 0.470 ns before the rising mux input, 4 buffers
   Divider trim: inverter input now 0.086 ns before the rising mux input

Four buffers is the trim limit of a leaf. Full run 17 built C5 from a clean
checkout, every checkpoint equal to C5's, and missed only the clock pin slew
of one capture register (``runs/full-17.rst``). The release run, full run
18, adds the PCLK_IN capture repeaters, and its duty cycle is given in the
release notes. A first start of the release run from commit ``44cb78b``
was stopped in placement when C3's duty cycle was read.

Trial C6 built the capture repeaters of ``runs/full-17.rst`` on full run
17's placement. The trials ran at other thread counts than the full runs,
and their databases came out equal to those of the 8-thread full runs from
the same inputs: C2's placement at 7 threads equals full run 17's
``5_place.odb``, C5's stages from the clock tree on at 6 threads equal full
run 17's, and C6's at 7 threads equal full run 18's, file for file. That was
seen on these runs only.

5 Bad inputs
============

``flow/3_macro.tcl`` was run on a die 32.1 um narrower than the outline,
which leaves the east strip too narrow::

   DIE_WIDTH=2630.0 openroad -no_init -exit flow/2_floorplan.tcl   (then flow/3_macro.tcl)
   Region east_strip       17.94 um (at least 40.00)
   Error: 3_macro.tcl, 94 region east_strip is 17.94 um, narrower than 40.0 um

and exited 1. The placement check's cases in ``tests/cases/bad_place_*.tcl``
were made again on C2's placed database, each header giving what the check
printed. ``bad_place_register_gap``, ``bad_place_east_strip``,
``bad_place_weight_stack`` and ``bad_place_weight_r0`` break the new
weight-column rules, and ``bad_util_low`` the new utilization band of
``scripts/utilization.tcl``.

