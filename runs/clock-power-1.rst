.. ============================================================================
.. clock-power-1.rst : clock network power and clock tree stage trials
.. ============================================================================

==========================================
Clock network power, breakdown and trials
==========================================

1 Breakdown
===========

The clock network takes 32.33 mW of the chip's 56.44 mW in full run 11
(release 1.0.1), on the sign-off workload at the typical corner. The full
report is ``runs/full-11-clock-power.rst`` (``make clock-power`` on that
run's sign-off outputs). Its totals equal the sign-off command's clock and
chip figures to 0.001 mW. The table condenses it to the CORE_CLK kinds that
matter.

===================================  =====  ========  =====  =======
Kind                                 Cells  Area um2  mW     Share %
===================================  =====  ========  =====  =======
builder buffers (``sg13g2_buf_16``)    620    28,123  15.99     49.5
leaf trim buffers                     1653    14,996   5.26     16.3
clock gate copies                     1194    36,829   3.90     12.1
builder dummy loads                    294     7,040   2.21      6.8
buffers behind the gates              1457    13,218   1.60      5.0
leaf buffers to registers              293     2,658   1.55      4.8
RTL clock gates                        263     8,112   0.60      1.8
trunk, taps, tap delays, OCLK cells     45       927   0.52      1.6
===================================  =====  ========  =====  =======

PCLK_IN's tree and gates take the remaining 0.73 mW. Three kinds take
77.8% of the network: the builder's buffers, all of them ``sg13g2_buf_16``
although the flow offers ``sg13g2_buf_4`` and ``sg13g2_buf_8`` too, the trim
buffers in front of early leaves, and the gate copies. All three run on
every CORE_CLK edge, since they stand ahead of the gates' outputs. The 294
dummy loads only add load to the builder's nets.

The gates are open little. Of the 6,672 CORE_CLK registers, 5,704 sit
behind a gate, and these see 19.6% of the clock edges on the workload; the
configuration registers' gates are open 0.6% of the time, the output FIFO's
3.6%, and the line buffer windows' 63.1%. Gating therefore already removes
most of the register clock pins' power, and what remains is the tree ahead
of the gates.

2 Trials at the clock tree stage
================================

Each trial ran the clock tree stage (``flow/6_cts.tcl`` with changed
settings, 3 threads) on full run 11's placement. Its clock power was
estimated on the stage's database with placement parasitics, the typical
corner and the workload activity of full run 11's sign-off (the cells of
the new tree take their activity from the clock). Skew and insertion are
those of ``scripts/clock_checks.tcl`` with placement parasitics. The base
trial reproduces full run 11's ``6_cts.odb`` byte for byte, and its
estimate (33.43 mW) is 3% above the sign-off figure of the finished chip.

======  ===========================================  ======  =============  =============  =====
Trial   Change from release 1.0.1                    Clock   Skew slow /    Insertion      Trims
                                                     mW      fast ns        slow / fast
======  ===========================================  ======  =============  =============  =====
e0      none                                         33.43   0.425 / 0.232  2.971 / 1.408   1653
e1      no dummy loads                               30.92   0.428 / 0.229  2.996 / 1.427   1801
e2      builder buffers ``buf_4``, ``buf_8``         25.36   0.472 / 0.229  3.064 / 1.419   1580
e3      e2 and no dummy loads                        23.87   0.482 / 0.230  3.061 / 1.414   1608
e4      e3, gate copies of 16 with ``buf_4``         24.93   0.475 / 0.227  3.062 / 1.420   1722
e5      e1, builder buffers ``buf_4`` only           20.66   0.524 / 0.265  3.540 / 1.606   1670
e6      e3, trim tolerance 0.12 ns                   21.77   0.512 / 0.240  3.061 / 1.409    912
e7      e1, builder buffers ``buf_8`` only           23.87   0.482 / 0.230  3.061 / 1.414   1608
e9      e3, clustering buffer ``buf_4``              21.96   0.531 / 0.249  3.128 / 1.437   1729
======  ===========================================  ======  =============  =============  =====

The builder takes the strongest buffer that it is given: e7, with
``sg13g2_buf_8`` alone, wrote the same tree as e3. Dropping ``buf_16`` from
its list saves 6.5 mW of builder power and 1.3 mW of dummy loads at the
cost of 0.09 ns of insertion and 0.06 ns of skew at the slow corner. Without
dummy loads a further 1.5 mW goes. ``buf_4`` alone (e5) misses the
insertion limit of 3.5 ns. Larger gate copies (e4) need stronger leaf
buffers and more trims, and lose more than they save. Fewer trims (e6) and
a weaker clustering buffer (e9) save 2 mW each but bring the slow-corner
skew to 0.51 and 0.53 ns at this stage, where full run 11 gained 0.06 ns
between the tree stage and the routed chip.

3 Next
======

e3 meets the 24.0 mW target at the tree stage with 0.13 mW to spare, which
is too little to count on once routed, so its settings were taken into a
whole run (section 4). The trims and gate copies, 9.2 mW together in e3, remain the
structural part of the job: the leaf structure that replaces per-leaf trims
by balancing at the gate is not yet written into the specification or
reviewed, and none of these settings is in the flow.

4 Whole run of e3
=================

Full run 14 built e3 whole, from a scratch copy of commit ``f5f7477`` in
which the two settings were given to the flow by environment (the builder's
buffer list ``sg13g2_buf_4 sg13g2_buf_8`` and ``-dont_use_dummy_load`` on its
call), with ``make signoff NUM_CORES=8``. Neither setting is committed.

The sign-off command passed every check but ``record``, whose figures it
was meant to move, and the open ``routing:top_layer``. The own checks, the scan shift
simulation and the four-state reset simulation passed. The table sets it beside full run 11.

============================================  ===============  ===============
Figure                                        Full run 11      Full run 14
============================================  ===============  ===============
Clock network power, typical                  32.33 mW         22.93 mW
Chip power, typical                           56.44 mW         47.04 mW
Builder buffers, power                        15.99 mW         9.23 mW
Dummy loads, power                            2.21 mW          none
Clock cells, clock cell area                  5,956,           5,616,
                                              115,710 um2      93,906 um2
Setup slack, slow / fast                      +0.259 /         +0.541 /
                                              +2.311 ns        +2.304 ns
Hold slack, slow / typical / fast             +0.199 / +0.115  +0.191 / +0.109
                                              / +0.068 ns      / +0.061 ns
CORE_CLK skew, slow / fast                    0.487 / 0.202    0.536 / 0.216
                                              ns               ns
CORE_CLK insertion, slow / fast               2.819 / 1.217    2.912 / 1.224
                                              ns               ns
Clock pin slew, worst                         0.107 ns         0.108 ns
Switching spread, rising bank, slow / fast    0.889 / 0.646    0.891 / 0.647
                                              ns               ns
Static IR drop, VDD                           0.78%            0.60%
Grid current density, worst                   45.8%            31.3%
Cell area, utilization                        803,219 um2,     782,070 um2,
                                              45.5%            44.3%
============================================  ===============  ===============

The builder's buffers drop from 16.0 to 9.2 mW and the dummy loads go,
which takes the clock network to 22.93 mW against the target of 24.0 mW.
Skew at the slow corner rises by 0.049 ns to 0.536 ns, 0.064 ns below its
limit. The worst setup path still ends at a clock gate copy's enable, now
with 0.28 ns more slack. Hold at the fast corner loses 0.007 ns.

This is a trial, not a release. The leaf structure that the job asks for
(balancing once at a gate copy instead of a trim at each leaf) is not yet
written into the specification or reviewed, the trims (5.10 mW) and gate
copies (3.90 mW) are as before, and the settings above still have to go
into the flow with that structure and through the release runs.
