.. ============================================================================
.. full-40.rst : first layout of the output recovery change, stopped
.. ============================================================================

==========================================================
Full run 40: output recovery change, stopped in the ECO
==========================================================

1 Run
=====

Full run 40 built commit ``8c1dab8`` from a clean checkout with
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``. It was stopped in the
planning step of the first ECO round, 33 minutes in, when a design review of
the change (``doc/design_review.rst``, section 11) had shown two faults with
worked cases: after ``pclk_rst_n`` the input FIFO's write side rewrote an
entry that the read side could still take, and a frame with a very short line
period could push the last rows of the legal frame before it out of the
start queue. Commit ``62d6fa5`` mends both, and full run 41 started from
nothing on its successor.

2 What it showed
================

The run reached the routed database, so it gave the new FIFO read path its
first placed and routed timing. The path from the binary read pointer through
the 136-entry read multiplexer into ``ddr_next`` was the worst setup path of
the chip at global route:

.. code-block:: text

   worst slack max 0.051
   u_core/u_output/ddr_next[11]_reg/D (sg13g2_sdfrbpq_1)    9.524    9.473    0.051 (MET)

At placement the decoder's fanout was driven through a chain of six
``sg13g2_buf_1`` repair buffers, 3.6 ns of the path. A placement of the same
RTL with a one-hot read pointer, which needs no decoder, gave the path
+0.80 ns against +0.42 ns (placement parasitics, slow corner, ideal clocks),
so commit ``62d6fa5`` took the one-hot pointer as well, which full run 41
found worse after routing (``runs/full-41.rst``). Global route had no
overflow (Metal2 34.0%, Metal3 32.6% of resources), and detailed routing
ended with no violation. The first ECO plan on extracted parasitics listed
-0.183 ns of setup at the slow corner, from the memory test's
``op_down`` register to ``u_fused2``'s collar, and -0.04 ns of hold, the
usual work of the ECO rounds, with no ``ddr_next`` path among the failing
ones.

The figures of the run table come from ``reports/7_groute_timing.txt`` and
``logs/7_groute.log`` of the run. The sign-off command was not run.
