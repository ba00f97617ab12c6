.. ============================================================================
.. full-26.rst : first whole sign-off run of speed grade 133
.. ============================================================================

==============================
Full run 26: speed grade 133
==============================

1 Run
=====

Full run 26 was the first whole run of speed grade 133, one command on a
clean checkout of commit ``6a3b3dc``::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The flow to the views took 32 minutes and the whole run 87. Its final database is byte for byte
that of trial G5 (``runs/grade-133-1.rst``), which was built stage by stage
in another checkout from the same inputs, so the flow repeats at eight
threads across checkouts. The sign-off command (version 1.6d) on
``signoff/ribwort_rmsc_133.toml`` failed one check::

   FAIL  crossings    5 of 6 items passed, 78 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry:
          u_core.u_capture.read_binary[3]_reg (CORE_CLK) to u_core.u_capture.u_read_pointer_sync.sync_stage1[3]_reg (PCLK_IN),
          u_core.u_capture.write_binary[3]_reg (PCLK_IN) to u_core.u_capture.u_write_pointer_sync.sync_stage1[3]_reg (CORE_CLK).

Every other check that it ran passed, with ``routing:top_layer`` open as
the ``tool:`` row of ``signoff/pending``: design, size, structure, bench,
placement, antenna, parasitics, grid, electrical, corners, slack, equiv,
constrained, sdc, clocks, macros, exceptions, coverage, power, gatesim (24 of
24), ir, lvs, mutants, rtl, drc (49 minutes) and goals. The same database
judged at 117.6 MHz passed its eight timing checks, and every own check,
the clock power limit, the pipeline figures and both simulations passed.

2 Cause and fix
===============

The input FIFO's pointers cross in Gray code, and the top bit of a Gray
count equals the top bit of its binary count. Synthesis keeps one register
for the two equal bits, and the name it keeps depends on the order in which
it meets them. Release 1.5's netlist kept ``read_gray[3]_reg`` and
``write_gray[3]_reg``, which the crossing entry names by ``read_gray[*]``
and ``write_gray[*]``. This build kept ``read_binary[3]_reg`` and
``write_binary[3]_reg`` for the same registers, with the same function and
the same synchronizer behind them, so the check found two crossings that no
entry names.

The synchroniser entry of both sign-off configurations now names the two
registers as well, with the reason (commit ``f323999``). No build input
changed, so the database of this run stands. ``signoff run
signoff/ribwort_rmsc_133.toml --only crossings`` on trial G5's identical
database then passed 6 of 6 items. The recorded run of release 2.0 is full
run 27, on the same flow with the corrected configuration.
