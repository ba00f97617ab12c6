.. ============================================================================
.. memtest-grid-1.rst : supply grid under the memory self-test
.. ============================================================================

=======================================
Supply grid under the memory self-test
=======================================

1 What was run
==============

Release 2.1 adds a March C- self-test of all ten macros through their test
port. At the full rate each macro takes one access a CORE_CLK cycle, five
reads and five writes a word. ``scripts/memtest_grid.py`` (``make
memtest-grid``) solves the static IR drop of VDD and VSS with
``analyze_power_grid`` and judges every grid wire and via against the LEF's
DCCURRENTDENSITY with ``scripts/current_density.py``, the check that ``make
checks`` runs on the workload. The supply sources are the six pad stubs of
each net in the ``[power]`` table of the sign-off configuration.

Every figure below was computed on release 2.0's final database (full run
27, ``8_final.odb``) with the workload power of that run's sign-off
(``power/instances.tsv``, CORE_CLK at 7.5 ns), scaled by frequency for
117.6 MHz. The macros take the mean of the test port's read and write
energy in the kit's typical Liberty, as the sign-off power check reads it.
These macro figures are estimates.

===================================  ==========  ==========  ==========  ===========
Macro                                Read, pJ    Write, pJ   Mean, pJ    Instances
===================================  ==========  ==========  ==========  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist      68.90       80.02       74.46       8
RM_IHPSG13_1P_256x32_c2_bm_bist      26.01       33.45       29.73       2
all ten, one access a cycle                                  655.1
===================================  ==========  ==========  ==========  ===========

That is 87.35 mW at 133.33 MHz and 77.04 mW at 117.6 MHz. The design
review's 655 pJ a cycle holds, but its 14 mW of macro power in the workload
does not. The sign-off's workload gives the ten macros 0.86 mW. The rest of
the core keeps its workload power. The datapath idles during the test, but
the clock network, 25.5 of the workload's 43.9 mW, keeps running, and the
self-test controller is not in this netlist, so the workload is taken as a
bound from above. The test port's pin toggles are left out (some 0.05 pJ
an access), and so are the I/O pads, as in the sign-off's IR solve.
The workload case gives that solve's figures again (VDD 8.35 mV, worst
62.8%).

The flow's ``set_layer_rc`` stores its fitted signal resistances in the
database's layers, Metal1 at 1.367 ohm a square against the kit's 0.135.
The solve sets the technology LEF's values again. Without that the
workload's drop came out at 25.3 mV.

2 Cause
=======

With the test at full rate the worst element reached 163.0% of the limit
at 133.33 MHz and 143.8% at 117.6 MHz. All eleven 20 um bins past the limit
hold Metal1 rails in the channels at the west end, next to the core ring,
and the east region is at up to 90% (``memtest-grid-1-map.png``). Lines
of that case's report follow.

.. code-block:: text

   Metal1        1 mA/um    307721 163.0%  Metal1 (399.47, 872.505) to (399.685, 873.18), 0.26 um wide
   Via4        0.4 mA/cut     6612   7.2%  Via4 at (327.36, 1288.88), 14 cuts
   Metal5        2 mA/um      3305  15.1%  Metal5 (466.985, 532.76) to (472.12, 532.76), 1.6 um wide
   TopVia1     1.4 mA/cut     4368  33.3%  TopVia1 at (471.49, 532.55), 2 cuts
   ...
   163.0%  VDD     0.424 mA  Metal1 (399.47, 872.505) to (399.685, 873.18), 0.26 um wide
   137.6%  VDD     0.358 mA  Metal1 (403.27, 548.84) to (403.39, 548.1), 0.26 um wide
   123.3%  VSS     0.321 mA  Metal1 (401.69, 1610.28) to (401.935, 1609.98), 0.26 um wide

The macro grid itself holds. Its Via4 stacks stay below 8%, its Metal5
stripes below 18% and its TopVia1 below 34%. The rails ran out
to the ring with a via stack at each end, so each rail of a channel was a
path from the ring into the mesh beside the thin TopMetal2 stripes (2.2 um
at 75.6 um). The rail at y 1288.98 took 0.405 mA from its three ring vias
and still carried 0.22 mA 320 um further east. The same rails, at the
same places, held the workload's 62.8%.

3 Fix
=====

``flow/4_pdn.tcl`` now ends the Metal1 rails at the core edge, so they take
their current only from the TopMetal1 stripes' stacks, and draws the
TopMetal2 stripes 6.0 um wide at 37.8 um. No Metal5 or lower shape is
added. The 663 rail stacks into the ring go, and the change adds TopMetal2
stripes and 1,066 TopVia2 only. The supply pad stubs and the sign-off
sources stay as they are (``scripts/supply_sources.tcl`` prints the same
twelve).

The grid was not judged through a full flow. ``flow/4_pdn.tcl`` built each
grid on release 2.0's ``3_macro.odb``. ``scripts/grid_dump.tcl`` wrote its
wiring and pins, and ``scripts/grid_swap.tcl``, given to the check as a
case, put them into release 2.0's final database in place of its own. The
generator cannot be run on the final database itself, because it keeps its
vias off the placed cells and left 1,001 rail stacks out. The unchanged grid
swapped in gives the database's own figures exactly (62.8% and 163.0%,
VDD 1.70%, VSS 1.51%). The table gives the trials, all at 133.33 MHz and
the full rate.

===  ===============================================  ========  =======  =======
Run  Grid                                             Worst     VDD      VSS
===  ===============================================  ========  =======  =======
T0   release 2.0                                      163.0%    1.70%    1.51%
T1   TopMetal1 and TopMetal2 stripes 6.0 um           83.7%     1.25%    1.15%
T2   TopMetal2 stripes 6.0 um                         101.6%    1.42%    1.33%
T3   TopMetal2 stripes 10.0 um                        no solve  --       --
T4   TopMetal2 6.0 um at 37.8 um                      78.5%     1.23%    1.03%
T5   rails end at the core edge                       77.7%     2.29%    1.62%
T6   T5 and TopMetal2 6.0 um                          47.2%     1.71%    1.41%
T7   T5 and TopMetal2 2.2 um at 37.8 um               40.2%     1.51%    1.26%
T8   T5 and TopMetal2 6.0 um at 37.8 um (built)       23.8%     1.28%    1.04%
===  ===============================================  ========  =======  =======

T1 widens the TopMetal1 stacks down to Metal1 from 2.2 to 6.0 um and so
costs Metal2 to Metal5 tracks at every rail. In T3 a VSS TopMetal2 stripe
in the gap between the weight macros got no TopVia2 (PDN-0110), and the
solve stopped on it as unconnected.
T1 and T2 gave the same figures again once the swap also replaced the
nets' pins, which are the mesh stripes. The rails alone (T5) move the
worst into the interior and raise the drop, and the denser TopMetal2 alone
(T4) leaves the rails at the east edge at 78.5%. Together the worst is a
Metal1 pin at (1942.2, 827.6) at 23.8% (``memtest-grid-1-after-map.png``).

4 Rate
======

The grid change lets the test run at the full rate, one access per macro
per cycle with all ten in parallel, at both grades, with more than four
times the current in hand. Without it neither half rate nor two groups
held at 133.33 MHz. Group A is ``u_raw0`` to ``u_raw3`` with both weight
macros, group B ``u_fused0`` to ``u_fused3``. The check judges the test
rows, and the workload rows are for comparison.

=============  =========  ==========  ========  =========  ======  ======  ========
Grid           Case       Rate        MHz       Macros mW  VDD     VSS     Worst
=============  =========  ==========  ========  =========  ======  ======  ========
release 2.0    workload   --          133.33    0.86       0.70%   0.55%   62.8%
release 2.0    test       1           133.33    87.35      1.70%   1.51%   163.0%
release 2.0    test       1/2         133.33    43.68      1.19%   1.02%   112.4%
release 2.0    group A    1           133.33    47.64      1.34%   1.19%   106.8%
release 2.0    group B    1           133.33    39.71      1.10%   0.95%   118.0%
release 2.0    workload   --          117.6     0.76       0.61%   0.48%   55.4%
release 2.0    test       1           117.6     77.04      1.50%   1.33%   143.8%
release 2.0    test       1/2         117.6     38.52      1.05%   0.90%   99.2%
release 2.0    group A    1           117.6     42.02      1.18%   1.05%   94.2%
release 2.0    group B    1           117.6     35.03      0.97%   0.84%   104.0%
changed        workload   --          133.33    0.86       0.56%   0.41%   15.5%
changed        test       1           133.33    87.35      1.28%   1.04%   23.8%
changed        workload   --          117.6     0.76       0.49%   0.36%   13.7%
changed        test       1           117.6     77.04      1.13%   0.92%   21.0%
=============  =========  ==========  ========  =========  ======  ======  ========

The drops are of 1.2 V, against the 3% of the sign-off limits. The total
under the test at 133.33 MHz is 130.0 mW.

5 The check
===========

``make checks`` runs ``scripts/memtest_grid.py`` on the final database at
both grades as step ``memtest_grid``, with the workload power of the
sign-off folder that holds CHECK_IR, and the step fails when a test case
passes the limit or any part cannot run. The bad input
``tests/cases/bad_memtest_macro_stripes.tcl`` redraws every Metal5 stripe
0.1 um wide in both sessions. On the changed grid it failed::

   GRID_DUMP=build/grid_new/grid.txt make memtest-grid \
     MEMTEST_ODB=/var/cache/ribwort-rmsc/full27_build/flow/8_final.odb \
     MEMTEST_SIGNOFF=/var/cache/ribwort-rmsc/full27_build/signoff/ribwort_rmsc_133 \
     MEMTEST_DIR=build/memtest/after_bad \
     MEMTEST_CASE="scripts/grid_swap.tcl tests/cases/bad_memtest_macro_stripes.tcl"

.. code-block:: text

   case                 MHz  macros mW  total mW  VDD drop  VSS drop  density
   workload_133.33   133.33       0.86     43.90     0.56%     0.41%    29.3%
   test_133.33       133.33      87.35    130.00     1.32%     1.06%   238.8%
   workload_117.6    117.60       0.76     38.70     0.49%     0.36%    25.8%
   test_117.6        117.60      77.04    115.00     1.16%     0.93%   210.6%
   memtest_grid_map: 6857 bins of 20 um, 69 past the limit (Metal5 69), wrote build/memtest/after_bad/memtest_grid_map.png

   FAIL  memtest_grid           test_133.33 worst 238.8% of DCCURRENTDENSITY
   FAIL  memtest_grid           test_117.6 worst 210.6% of DCCURRENTDENSITY
   memtest_grid: 0 passed, 1 failed
   make: *** [Makefile:503: memtest-grid] Error 1

The worst element was a Metal5 stripe over ``u_raw0`` at 0.477 mA.

The workload cases pass at 29.3% and 25.8% on the same narrow stripes, so
the workload check alone would not have caught them.

``make checks`` on release 2.0's final database, with CHECK_IR at full run
27's sign-off ``ir`` folder and CHECK_DIR ``build/checks_r20``, passed the
eight steps it had before and failed the new one on the grid that this
change replaces. The step took about two minutes.

.. code-block:: text

   PASS  current_density        worst 62.8% of DCCURRENTDENSITY
   --- PASS current_density
   FAIL  memtest_grid           test_133.33 worst 163.0% of DCCURRENTDENSITY
   FAIL  memtest_grid           test_117.6 worst 143.8% of DCCURRENTDENSITY
   --- FAIL memtest_grid (exit 1, see build/checks_r20/memtest_grid.log)
   checks: 8 passed, 1 failed

6 Not checked
=============

No flow was run with the changed grid, so placement, routing, the
sign-off's grid, IR and DRC checks and the GDS fill of the denser
TopMetal2 were not run on it. The grid generator's own connection check
passed on the new ``4_pdn.odb``, and each solve found every shape of both
nets connected. The TopMetal2 stripes stay well below the kit's 30 um slit
width, and they cover about a third of the core, against the kit's global
density window of 25% to 70% that the GDS step's fill serves, but the
kit's DRC was not run. The routing tracks freed by the 663 ring stacks
were not counted. The macro power is the typical Liberty's, and no other
corner or dynamic droop was analysed. The test port's own activity, the
controller's cells and the functional port held idle are assumed, not
simulated, since the self-test RTL is not in this release.
