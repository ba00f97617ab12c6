.. ============================================================================
.. full-17.rst : first release run of 1.2, clock pin slew missed
.. ============================================================================

=================================================
Full run 17: clock pin slew at the typical corner
=================================================

1 Run
=====

Full run 17 was meant as the release run of 1.2: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` from a clean checkout of commit ``4622326`` with an
empty ``HOME``. Its checkpoints from ``6_cts.odb`` to ``8_final.odb`` are
equal to those of floorplan trial C5 (``runs/floorplan-5.rst``). The own
clock, port, utilization and layer checks, run on its final database while
the sign-off command was still in its DRC, passed (the current-density
check was not judged, since the sign-off IR folder did not exist yet): CORE_CLK skew 0.480 / 0.199 ns, insertion 3.264 /
1.395 ns, capture skew 0.165 / 0.080 ns, sensor spread 0.469 / 0.619 ns,
utilization 52.5% (slow / fast). The sign-off command failed one check::

   FAIL  clocks       14 of 16 items passed, 122 s
         fail slew/func/typ_1p20V_25C: 154.74 ps (at most 150), u_core/u_capture/sen_data_q[1]_reg/CLK; 1 of 6882 pins over
         fail slew/shift/typ_1p20V_25C: 154.74 ps (at most 150), u_core/u_capture/sen_data_q[1]_reg/CLK; 1 of 6882 pins over

Every other check that had ended by then passed, and ``routing`` was open on
``top_layer`` alone. The run was stopped during DRC, since it could no
longer give the release.

2 Cause
=======

The capture register of ``sen_data[1]`` is clocked by
``clkbuf_3_1_0_pclk_p2c_regs``, an ``sg13g2_buf_8`` of the builder's
PCLK_IN tree at (391, 1367) um, 770 um from the register at (373, 596) um.
The net carries 0.160 pF of wire to four registers. The builder puts the
capture registers, which stand at their pads over the whole west edge, into
clusters with the input FIFO's registers, which on the new floorplan stand
at channel A's west end, and several of its buffers drove registers 340 to
835 um away. On full run 15 no PCLK_IN builder buffer had a load farther
than 200 um.

3 Fix
=====

``flow/clock_tree.tcl`` now gives every PCLK_IN clock pin farther than
300 um from its builder buffer an ``sg13g2_buf_4`` of its own beside it. On
this run's placement that is 13 pins, seven of them capture registers. The
release run of 1.2 is full run 18, of commit ``1a45bd6``.
