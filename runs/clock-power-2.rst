.. ============================================================================
.. clock-power-2.rst : release 1.1 leaf level and its runs
.. ============================================================================

=====================================
Release 1.1 clock tree and its runs
=====================================

1 Structure chosen
==================

Release 1.0.1's clock network took 32.33 mW of the chip's 56.44 mW (full
run 11, ``runs/full-11-clock-power.rst``). Half of it was the builder's
``sg13g2_buf_16``, and the rest mostly the per-leaf trims, the gate copies
and the dummy loads, all ahead of the gates and so on every CORE_CLK edge.
The trials of ``runs/clock-power-1.rst`` and those below, each at the clock
tree stage on full run 11's placement, decided three changes to the leaf
level. The specification's section 7 describes the result.

* The builder gets ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only. It takes
  the strongest buffer it is given, and a ``buf_16`` on a cluster of eight
  sinks within 60 um cost 6.5 mW for 0.09 ns of insertion. ``buf_4`` alone
  missed the insertion limit (3.54 ns at the tree stage).
* No dummy loads. They balanced the builder's own nets and took 2.2 mW,
  and the leaf trim balances by measured arrival after them anyway.
* Leaf trims of ``sg13g2_buf_1`` in place of ``sg13g2_buf_2``. One adds
  0.093 ns in front of a leaf cell against 0.101 ns for a ``buf_2``, for
  57% of its internal energy (5.8 fJ against 10.1 fJ a transition at the
  typical corner, from the kit's Liberty).

The copies of a gate stay at eight registers within 100 um with an
``sg13g2_buf_2`` behind each. The fanout limit of eight holds on clock
nets, so a larger copy needs a driver and a subtree behind it, and copies
of sixteen with ``sg13g2_buf_4`` behind them (trial e4) took 1.1 mW more
than e3 and needed 114 more trims. The balance of a gated group is
therefore settled at the copy's clock input, where the trim stands, and a
leaf cell gets trims only if its registers measure early.

2 Trials of the trim
====================

Each trial ran ``flow/6_cts.tcl`` on full run 11's ``5_place.odb`` at 3
threads, with the builder settings of e3 (``buf_4``/``buf_8``, no dummy
loads). The clock power is the estimate of ``runs/clock-power-1.rst``
(placement parasitics, typical corner, full run 11's workload activity),
and skew and insertion are ``scripts/clock_checks.tcl`` on the stage's
database. Trial f1 is what the flow now does. Its ``6_cts.odb`` was written
again by commit ``f56ec74``'s flow, byte for byte.

======  ==============================  ======  =====  ======  =============  =============
Trial   Trim rule                       Clock   Trims  Trims   Skew slow /    Insertion
                                        mW             mW      fast ns        slow / fast
======  ==============================  ======  =====  ======  =============  =============
e0      release 1.0.1                   33.43    1653   5.42   0.425 / 0.232  2.971 / 1.408
e3      ``buf_2``, 0.08 ns, 90%         23.87    1608   5.24   0.482 / 0.230  3.061 / 1.414
f1      ``buf_1``, 0.08 ns, 90%         22.46    1702   3.94   0.458 / 0.230  3.061 / 1.419
f3      ``buf_1``, 0.10 ns, 90%         21.76    1355   3.05   0.504 / 0.237  3.061 / 1.419
f4      ``buf_1``, 0.08 ns, 80%         20.79     873   1.89   0.513 / 0.237  3.061 / 1.404
======  ==============================  ======  =====  ======  =============  =============

A fourth trial (f2, up to six trims a leaf) wrote the same tree as f1,
since no leaf needed more than four. The stage's log of f1:

.. code-block:: text

   Clock taps balanced to 2.876 ns with 6 buffers
   Leaf trim 0: 1760 leaves, 2.540 to 3.053 ns, target 2.940 ns
   Leaf trim 0: one sg13g2_buf_1 adds 0.093 ns
   Leaf trim 0: 770 leaves trimmed, 1170 buffers in all
   Leaf trim 1: 1760 leaves, 2.848 to 3.053 ns, target 2.973 ns
   Leaf trim 1: one sg13g2_buf_1 adds 0.118 ns
   Leaf trim 1: 529 leaves trimmed, 1700 buffers in all
   Leaf trim: leaves now 2.877 to 3.053 ns

The finer step of ``buf_1`` lowers the skew as well as the power. A wider
tolerance (f3) or a lower percentile (f4) saves another 0.7 to 1.7 mW but
brings the slow-corner skew to 0.50 to 0.51 ns at this stage. Full run 14
gained 0.054 ns of skew between the tree stage and the routed chip, so f4
would end near 0.57 ns against the limit of 0.6 ns. f1 was taken.

The leaves arrive over 0.51 ns before the trim. That spread comes from
the builder's leaf trees, which balance the leaf cells' inputs by wire
length and not by the delay below them, and from the gate's delay in gated
leaves. It is why 1,298 of the 1,760 leaf cells still get at least one trim
in f1 (counted on its database). A builder that
balances to the registers would remove most of them, and was not found in
the installed tool.

3 Balancing at the builder's leaf buffers
=========================================

Moving every leaf cell below one builder buffer by a buffer in front of
that builder buffer looked cheaper than trimming each leaf cell. Eight
trials added that step ahead of the leaf trim, in a scratch copy of the
flow, with f1's settings. A group was moved only if its latest leaf cell
stayed below a ceiling: the latest leaf cell of the chip less a margin
(max), or the trim's 90th percentile (90%). The delay of one group buffer
was measured on the earliest group.

======  ================  ======  ======  =====  =============  =============  ===============
Trial   Group buffer,     Groups  Clock   Trims  Skew slow /    Insertion      Leaf cells after
        ceiling           moved   mW             fast ns        slow / fast    the trim, ns
======  ================  ======  ======  =====  =============  =============  ===============
f1      none              0       22.46    1702  0.458 / 0.230  3.061 / 1.419  2.877 to 3.053
g3      ``buf_2``, max    286     25.43    3034  0.627 / 0.261  3.349 / 1.515  3.037 to 3.318
g4      ``buf_4``, max    201     25.91    3065  0.620 / 0.284  3.401 / 1.535  3.035 to 3.377
g5      ``buf_1``, max    189     24.87    2917  0.567 / 0.246  3.301 / 1.492  3.009 to 3.272
g6      ``buf_2``, 90%    39      23.68    2288  0.586 / 0.245  3.239 / 1.457  2.951 to 3.225
g7      ``buf_1``, 90%    32      23.33    2141  0.639 / 0.266  3.275 / 1.470  2.943 to 3.239
h1      ``buf_2``, 90%    28      22.32    1613  0.478 / 0.235  3.057 / 1.419  2.877 to 3.050
h2      ``buf_1``, 90%    22      22.31    1626  0.458 / 0.230  3.061 / 1.419  2.877 to 3.053
h3      ``buf_1``, max    41      22.42    1680  0.452 / 0.233  3.055 / 1.422  2.882 to 3.046
======  ================  ======  ======  =====  =============  =============  ===============

Trials g3 to g7 moved the latest leaf cell later by 0.17 to 0.32 ns. On
g6's database, the latest leaf cells were gated leaves of tap ``b_west``
with no trim of their own, below builder buffers that were never moved. The
trial had taken any builder buffer that drives a leaf cell as a group, and
some of those also drive other builder buffers, so a buffer in front of one
of them delayed a whole subtree that its arrivals did not count. Trials h1
to h3 move only builder buffers whose loads are all leaf cells.

With that fault removed the step is harmless but does almost nothing. Only
22 to 41 of the 424 builder leaf buffers could move, and the trims fall by
22 to 89 for 0.04 to 0.15 mW. A group moves only by whole buffers of 0.12
to 0.14 ns and only while its latest leaf cell stays below the ceiling,
and on f1's database (slow corner, placement parasitics, arrivals without
the trims) the leaf cells of one group spread with a standard deviation of
0.034 ns about a group mean that itself varies by 0.071 ns. Few groups lie
a whole step below the ceiling at their latest leaf cell.

The same measurement splits the trims by cause. The leaf cells' inputs
arrive over 2.378 to 2.718 ns (standard deviation 0.047 ns), which is the
builder's imbalance. A gated leaf cell then adds 0.316 ns from its clock
input to the mean of its registers, and an ungated leaf buffer 0.141 ns,
so the 303 ungated leaf cells start 0.175 ns early. They carry 675 of f1's
trims (2.2 each), and the 1,457 gated leaf cells carry 1,025 (0.7 each).
A leaf cell for ungated registers with the delay of a gate copy would
remove most of the first part, at a cost in cells that is about the same,
and it was not tried in this job. The step is not in the flow. Together
with the sizes of the gate copies (e4) and the trim's tolerance and
percentile (f3, f4), it is the third attempt at fewer trims, and f1's
1,702 trims stand.

4 Release run
=============

Full run 15 is the release run of 1.1: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a clean checkout of commit ``f56ec74`` with an
empty HOME, 94 minutes (33 to the views, 56 for the sign-off command, 5 for
the own checks and simulations). Its placement equals full run 11's byte for
byte, and its ``6_cts.odb`` equals trial f1's, so the tree stage log is f1's:

.. code-block:: text

   Clock taps balanced to 2.876 ns with 6 buffers
   Leaf trim 0: 770 leaves trimmed, 1170 buffers in all
   Leaf trim 1: 529 leaves trimmed, 1700 buffers in all
   Leaf trim: leaves now 2.877 to 3.053 ns
   Divider trim: 3 registers at 2.762 ns, earliest leaf 2.877 ns, 1 buffers on each side

The sign-off command gave SIGNOFF OPEN with 27 checks passed and only
``routing:top_layer`` open, the ``tool:`` row of the bond pads. Every own
check, the scan shift simulation and the four-state reset simulation
passed. The clock network of the workload fell from 32.33 to 21.47 mW:

.. code-block:: text

   clock_power: clock network 21.471 mW, sign-off 21.471 mW; chip 45.581 mW, sign-off 45.581 mW
   PASS  core_skew_rise         0.522 ns over 6681 clock pins, at most 0.6
   PASS  core_insertion         2.901 ns from core_clk to u_core/u_config/compand_in_force[24]_reg/CLK, at most 3.5
   clocks slew/func/typ_1p20V_25C pass 110.62 ps (at most 150), u_core/u_linebuf/u_fused_rows/valid_2_reg/CLK; 0 of 6882 pins over

The table gives the clock cells by kind in full runs 11 and 15, from
``runs/full-11-clock-power.rst`` and ``runs/full-15-clock-power.rst``
(``make clock-power``, CORE_CLK and PCLK_IN together).

=================================  =====  ========  =====  ========
Kind                               Full run 11      Full run 15
---------------------------------  ---------------  ---------------
                                   Cells  mW        Cells  mW
=================================  =====  ========  =====  ========
builder buffers                      659    16.595    659     9.466
builder dummy loads                  295     2.213      0     0.000
leaf trim buffers                   1653     5.263   1702     3.782
clock gate copies                   1232     3.975   1232     3.963
buffers behind the gates            1506     1.634   1506     1.635
leaf buffers to registers, SRAMs     303     1.580    303     1.569
RTL clock gates                      274     0.617    274     0.614
trunk, taps, tap delays              17     0.371     17     0.362
OCLK divider, spine, pad buffer       17     0.082     17     0.082
all clock cells                     5956    32.329   5710    21.471
=================================  =====  ========  =====  ========

The clock cells' area fell from 115,710 to 91,671 um2. The builder's
buffers keep their count and positions but are now ``sg13g2_buf_8`` and
``sg13g2_buf_4``, the dummy loads are gone, and each trim costs 2.2 uW in
place of 3.2 uW. The table compares the chip's figures.

============================================  ===============  ===============
Figure                                        Full run 11      Full run 15
============================================  ===============  ===============
Clock network power, typical                  32.33 mW         21.47 mW
Chip power, typical                           56.44 mW         45.58 mW
Setup slack, slow / typical / fast            +0.259 / +2.165  +0.568 / +2.163
                                              / +2.311 ns      / +2.305 ns
Hold slack, slow / typical / fast             +0.199 / +0.115  +0.144 / +0.091
                                              / +0.068 ns      / +0.057 ns
CORE_CLK skew, slow / fast                    0.487 / 0.202    0.522 / 0.211
                                              ns               ns
CORE_CLK insertion, slow / fast               2.819 / 1.217    2.901 / 1.220
                                              ns               ns
Clock pin slew, worst, typical                107.4 ps         110.6 ps
PCLK_IN capture skew, slow / fast             0.081 / 0.047    0.096 / 0.041
                                              ns               ns
Sensor spread, slow / fast                    0.386 / 0.586    0.401 / 0.580
                                              ns               ns
Switching spread, rising bank, slow / fast    0.889 / 0.646    0.886 / 0.645
                                              ns               ns
OCLK duty cycle at the pin, slow / fast       49.74 / 48.71%   49.47 / 48.66%
Static IR drop, VDD / VSS                     0.78 / 0.68%     0.58 / 0.52%
Grid current density, worst                   45.8%            29.1%
Cell area, utilization                        803,219 um2,     779,780 um2,
                                              45.5%            44.1%
============================================  ===============  ===============

The worst setup path still ends at a gate copy's enable
(``u_core/u_capture/word_valid_reg`` to ``_37686__split_3/GATE``), with
0.31 ns more slack than in full run 11, since the leaf trims in front of
the copies are lighter. Skew at the slow corner rose by 0.035 ns to
0.522 ns, and hold at the fast corner fell by 0.011 ns to +0.057 ns.
``runs/full-15-clock.png`` shows the registers' clock arrivals,
``runs/full-15-route.png`` the routed chip and
``runs/full-15-congestion.png`` the global route (no GCell over 100%, 99th
percentile 77.3%).

Full run 16 rebuilt the release commit ``1559ce6`` (full run 15's
``runs/signoff.csv`` and documents on ``f56ec74``) with ``make signoff
NUM_CORES=8``. It gave SIGNOFF OPEN with 28 checks passed, ``record`` among
them with 16 of 16 items. A comparison of the two build folders by content
found every checkpoint, the netlist, DEF, LEF and SPEF equal to full run
15's. The GDS files differ only in their 332 date records, and the own check
reports are identical.

5 Not done
==========

The trims remain: 1,702 ``sg13g2_buf_1`` take 3.78 mW, 17.6% of the clock
network. Section 3 splits them by cause, and a leaf cell for the ungated
registers with a gate copy's delay was not tried. The builder's buffers
are now the largest kind at 9.47 mW. A weaker clustering buffer saved
2 mW at the tree stage (trial e9) but took the skew to 0.531 ns there, and
was not taken. Only ``NUM_CORES=8`` was run.
