.. ============================================================================
.. full-8.rst : rebuild of release 1.0 from its commit
.. ============================================================================

===========
Full run 8
===========

1 Run
=====

Full run 8 rebuilt release 1.0 from a clean checkout of its release commit
``9f2f8a3``, whose build inputs equal those of full run 7 at
``62044e9``), with the same command and thread count but without
``--record``, so that the sign-off compared it with full run 7's
``runs/signoff.csv``::

   make signoff NUM_CORES=8

It took 87 minutes.

2 Results
=========

The sign-off command gave SIGNOFF FAIL. Every check passed as in full run 7
but ``record``, and ``routing:top_layer`` stayed open. ``record`` failed on
one of its 16 items::

   fail excepted_endpoints 3783, recorded as 3779 (within 0.02)

Every other recorded figure was within its tolerance. The own checks and both
simulations passed. The table compares the two runs.

============================================  ================  ================
Figure                                        Full run 7        Full run 8
============================================  ================  ================
Setup, slow / fast                            +0.407 / +2.311   +0.436 / +2.311
Hold, slow / typical / fast                   +0.145 / +0.086   +0.193 / +0.124
                                              / +0.049 ns       / +0.070 ns
CORE_CLK skew, slow / fast                    0.484 / 0.202 ns  0.523 / 0.211 ns
CORE_CLK insertion, slow / fast               2.816 / 1.216 ns  2.829 / 1.210 ns
Switching spread, rising bank, slow / fast    0.884 / 0.644 ns  0.885 / 0.644 ns
Switching spread, falling bank, slow / fast   0.847 / 0.629 ns  0.852 / 0.631 ns
Placed cells, cell area                       42,283,           42,276,
                                              802,758 um2       802,727 um2
Timed / excepted endpoints                    35,111 / 3,779    35,113 / 3,783
============================================  ================  ================

3 Cause
=======

The two runs agree up to placement and part ways in the clock tree stage.
The builder reported the leaf nets in another order (``CTS-0095`` lines of
``6_cts.log``), and the tree's database differed from there on, so that the
later repairs and the ECO rounds placed other cells. Two clock tree sessions on full run 7's placement with address
randomization off (``setarch -R``) wrote byte-identical ``6_cts.odb`` files,
but two whole runs of commit ``2fcd5eb`` with randomization off (full runs 9
and 10, started side by side) still took the leaf nets in different orders
and differed from the clock tree on, so that change was taken back. The
cause of the varying order is not found, and the flow does not repeat
exactly. Runs 9 and 10 both passed every check but ``record`` in run 9
(the same excepted-endpoint count, 3783), with setup +0.310 / +0.447 ns,
hold +0.032 / +0.052 ns and CORE_CLK skew 0.512 / 0.488 ns at the slow
corner. Figures of a rebuild therefore vary by some tens of ps from full
run 7's, and the exact endpoint count that ``record`` compares can differ.

The CORE_CLK skew of the two runs differs by 0.039 ns at the slow corner,
which is the run-to-run variation of the tree and its trims on one
placement.
