.. ============================================================================
.. reset-tree-1.rst : core reset release tree and OCLK duty trim
.. ============================================================================

===========================================================
Reset tree 1: core reset release tree and the divider trim
===========================================================

1 Runs
======

Both changes sit in the clock tree stage. The build folder was seeded with
full run 27's stages and rebuilt at speed grade 133 with::

   make hold NUM_CORES=4

Since ``flow/config.tcl`` changed, every stage ran again from synthesis, and
the netlist and ``5_place.odb`` came out equal to full run 27's byte for
byte. Trial T1 took the reset tree and a divider trim that sized its last
buffers up to ``sg13g2_buf_4``; trial T2, the flow as committed, takes the
reset tree and whole trim buffers only. Each was judged on its ``6_hold.odb``
with parasitics estimated from placement, by ``scripts/clock_checks.tcl``,
``scripts/port_checks.tcl`` and ``scripts/reset_report.tcl`` at each corner,
one corner a session. The before column is full run 27's ``6_hold.odb``
judged the same way, and its final database with extracted parasitics where
named. Nothing was routed and the sign-off command was not run.

2 Reset release
===============

In release 2.0 the release net behind the core synchronizer's test-mode
bypass mux (an ``sg13g2_o21ai_1`` with an inverter in front) was the design
repair's work at placement: 245 ``sg13g2_buf_1`` and three ``sg13g2_buf_2``,
eleven deep on the worst branch, fanout 8 at every level. The first
``sg13g2_buf_2`` drove 0.337 pF at 1.07 ns of slew on the final database,
and the latest clear pin saw the release 5.46 ns after the mux.

The clock tree stage now takes those buffers off and builds a tree by
location from the 1,472 clear pins up (``flow/reset_tree.tcl``): 184
``sg13g2_buf_4``, 23 ``sg13g2_buf_8``, 3 ``sg13g2_buf_16`` and an
``sg13g2_buf_16`` beside the mux, found from the synchronizer's last
register alone. The first build put the divider's falling-edge register on a
leaf like any other load, which left its half-cycle recovery at +0.514 ns on
ideal clocks; it now hangs on the root net, at +1.906 ns. From
``6_cts.log`` of T2::

   Reset tree: _35830_ drives net14911, 1472 loads (1472 asynchronous) behind 248 buffers, 11 deep
   Reset tree: u_core/u_output/div_fall_a_reg/RESET_B required at 2.903 ns against the median 6.922 ns, on the root net
   Reset tree: 211 buffers in 4 levels below _35830_, root sg13g2_buf_16 driving 4

==============================================  =====================  =====================
Hold stage, placement parasitics                Full run 27            T2
==============================================  =====================  =====================
buffers (depth)                                 248 (11)               211 (4)
bypass mux and inverter, slow / fast            0.457 / 0.191 ns       0.387 / 0.173 ns
latest clear pin after the mux, slow            5.683 ns               2.031 ns
latest clear pin, slow (from the clock edge)    9.448 ns               5.725 ns
recovery on the tree, slow / fast               +0.143 / +2.532 ns     +1.797 / +2.640 ns
removal on the tree, slow / fast                +1.974 / +0.715 ns     +1.935 / +0.971 ns
removal on the chip, fast                       +0.112 ns              +0.112 ns
hold after repair, slow / fast (flow reports)   +0.196 / +0.080 ns     +0.196 / +0.080 ns
design area after hold repair                   2,096,966 um2          2,098,479 um2
==============================================  =====================  =====================

The worst recovery on the tree is now ``div_fall_a`` at its half cycle;
the full-cycle loads were not listed apart. On full run 27's final
database with extracted parasitics the same report gives recovery +0.462 ns
slow (``compand_in_force[59]``) and removal +0.572 ns fast on the tree, and
the sign-off command gave +0.530 and +0.138 ns, the latter on the input
FIFO's write side, which the tree does not drive. The synchronizer's
registers keep their names, so the crossing entry of scheme ``reset`` still
names them; the crossing check itself was not run.

3 OCLK duty
===========

OCLK's falling edge comes from the divider's falling-edge register, whose
clock runs through ``divider_fall_lead``'s trim buffers. Full run 27 stopped
at three (lead 0.341 ns) and left the slow corner 0.014 ns of its 0.25 ns.
T1 took two buffers and sized them up to ``sg13g2_buf_4`` to reach 0.379 ns
measured on rising arrivals, but at the pin the sizing moved the edge by
0.009 ns only: copies of T1's database with the two trims back at
``sg13g2_buf_1``, and with a third ``sg13g2_buf_1``, gave +0.126/-0.223 ns
and +0.228/-0.178 ns (slow/fast, late edges). A trim buffer is thus the
smallest step, 0.10 ns slow and 0.045 ns fast, and the balance of the two
corners lies half a buffer away. The flow now adds whole buffers, each
measured, while the lead stays at or above 0.38 ns, which gives two::

   Divider trim: inverter input 0.632 ns before the rising mux input
   Divider trim: 2 buffers, inverter input now 0.434 ns before the rising mux input

Figures are the falling edge's error at the ``oclk`` pin (late edges / early
edges), with the margin to 0.25 ns, from ``port_checks``.

=========================  ===========================  ===========================  ===========================
Corner                     Full run 27, sign-off SPEF   Full run 27, hold stage      T2, hold stage
=========================  ===========================  ===========================  ===========================
slow, error                +0.237 / +0.228 ns           +0.235 / +0.225 ns           +0.126 / +0.129 ns
slow, margin               0.013 / 0.022 ns             0.015 / 0.025 ns             0.124 / 0.121 ns
slow, duty                 51.05 / 51.01%               51.04 / 51.00%               50.56 / 50.57%
fast, error                -0.171 / -0.150 ns           -0.177 / -0.155 ns           -0.222 / -0.195 ns
fast, margin               0.079 / 0.100 ns             0.073 / 0.095 ns             0.028 / 0.055 ns
fast, duty                 49.24 / 49.34%               49.22 / 49.31%               49.01 / 49.13%
=========================  ===========================  ===========================  ===========================

At 117.6 MHz (``SPEED_GRADE=117``, tolerance 0.75 ns) T2's database gives
50.49/50.50% slow and 49.13/49.23% fast, margins 0.624 and 0.528 ns.

4 Other checks and what was not run
===================================

On T2's hold-stage database ``clock_checks``, ``port_checks`` (both
corners), ``check_spares`` and ``utilization`` passed (52.4%). The CORE_CLK
skew at the slow corner rose from 0.489 to 0.529 ns against 0.6 ns, its
late end now the spare register ``spare_g26_reg_1`` (3.029 ns) where full run
27 had an output FIFO register (2.986 ns); the cause was not traced. The
layer and current density checks need a routed database and sign-off IR
results and were not run. No route, extraction, ECO or sign-off was run, so
the extracted figures of either change, the shift-mode timing of the tree
and the ``crossings`` check remain to be confirmed by a whole run.
