.. ============================================================================
.. full-41.rst : layout with the one-hot FIFO read, stopped
.. ============================================================================

==========================================================
Full run 41: one-hot output FIFO read, stopped in the ECO
==========================================================

1 Run
=====

Full run 41 built commit ``2c042a2`` from a clean checkout with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. It held the mends of
design review section 11 and the output FIFO's one-hot read pointer, taken
after full run 40. It was stopped in the first ECO round, 40 minutes in,
when the first ECO plan showed that the one-hot read path could not close.

2 What it showed
================

Global route had no overflow (Metal2 34.7%, Metal3 33.9% of resources) and a
worst setup slack of +0.053 ns at ``u_fusion/fused[14]``, so the FIFO read
did not show there. On extracted parasitics after detailed routing the first
ECO plan gave it -0.639 ns at the slow corner, the worst path of the chip:

.. code-block:: text

   u_core/u_output/u_fifo/read_select[22]_reg/Q       3.648
   fanout25783/X (sg13g2_buf_1)                        4.490
   _38164_/Y (sg13g2_nand4_1)                          6.066
   _38226_/Y (sg13g2_nor4_1)                           8.545
   u_core/u_output/ddr_next[5]_reg/D                  10.242
   -0.639   slack (VIOLATED)

The AND-OR tree over 136 entries is six levels of ``sg13g2_nand4_1`` and
``sg13g2_nor4_1``, the only strength of the kit's four-input gates, spread
across the FIFO's area, and three of its stages take 1.0 to 1.2 ns each on
their wires. Placement parasitics had shown it 0.4 ns better than the
binary decoder of full run 40, because they underrate those wires. Sizing
in the ECO could not recover 0.64 ns there, so commit ``3e5f7d7`` splits the
read over two cycles again, as before this change, with the group of eight
taken a cycle ahead and the pixel written in either cycle passed through, and
full run 42 started from nothing on it. The rest of the first plan was
-0.041 ns of setup and -0.08 ns of hold at the fast corner, the usual work
of the ECO rounds.

The figures come from ``reports/7_groute_timing.txt``,
``reports/7_eco_1_plan_func_slow.txt`` and ``logs/7_groute.log`` of the
run. The sign-off command was not run.
