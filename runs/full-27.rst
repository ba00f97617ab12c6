.. ============================================================================
.. full-27.rst : recorded run of release 2.0 and its rebuild
.. ============================================================================

==================================================
Full runs 27 and 28: release 2.0, speed grade 133
==================================================

1 Runs
======

Full run 27 is the recorded run of release 2.0. Its flow was built by ``make
views NUM_CORES=8`` from a clean checkout of ``6a3b3dc``, beside full run 26,
and its final database equals full run 26's byte for byte (the GDS differs
only in its date records). The checkout was then moved to ``f323999``, which
adds the crossing entry of ``runs/full-26.rst``, and ran::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

which found every flow stage current and ran the views, the sign-off command
on ``signoff/ribwort_rmsc_133.toml``, the same database's timing at
117.6 MHz, the own checks, the clock power limit, the pipeline figures and
both simulations.The sign-off command gave SIGNOFF OPEN with 27 checks
passed, only ``routing:top_layer`` open, and the 117.6 MHz timing passed its
eight checks. Every own check, the clock power limit (25.48 mW), the
pipeline figures and both simulations passed. The sign-off part took 50
minutes, 45 of them in the command's DRC, beside the end of full run 26.

Full run 28 rebuilt the release commit ``bea223a`` from the build of full
run 26, whose build inputs the release commit keeps, with ``make signoff
NUM_CORES=8``: SIGNOFF OPEN with 28 checks passed, ``record`` 16 of 16
against ``runs/signoff.csv``, and every own check and both simulations
passed, in 51 minutes. Its own check reports equal full run 27's, and of the
sign-off command's 90 figures only the RTL simulation's wall time
differs.

2 Worst paths by class
======================

The table gives the worst slack of each class in the sign-off command's
timing of the functional mode, with extracted parasitics.

====================================================  =========  =========  ======
Class                                                 Slack, ns  Endpoints  Corner
====================================================  =========  =========  ======
SRAM read, ``u_raw3`` ``A_DOUT`` to ``rdata``         +0.067     60         slow
SRAM read, ``u_raw1``                                 +0.110     60         slow
Register to register (``noise_slope_3``)              +0.410                slow
Reset release, recovery (``compand_in_force``)        +0.530                slow
Clock gate enables (``end_offset``, FIFO valid)       +0.555                slow
Hold, ``u_raw0`` ``A_DIN`` from the pack registers    +0.057     60         fast
Reset removal (FIFO write side)                       +0.138                fast
====================================================  =========  =========  ======

The SRAM read of ``u_raw3``, whose clock pin stood 0.099 ns ahead of its
read registers at placement, the least of the ten::

   Startpoint: u_core/u_linebuf/u_raw3/u_mem
   Endpoint: u_core/u_linebuf/u_raw3/rdata[51]_reg
                       0.0469    0.0003    2.6348 ^ u_core/u_linebuf/u_raw3/u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    5.5973    0.0697    6.7657    9.4005 ^ u_core/u_linebuf/u_raw3/u_mem/A_DOUT[51] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0523    0.0003    9.4008 ^ u_core/u_linebuf/u_raw3/rdata[51]_reg/D (sg13g2_sdfrbpq_1)
                       0.0944    0.0012    9.8570 ^ u_core/u_linebuf/u_raw3/rdata[51]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.6070   clock uncertainty
                                 0.1752    9.7822   clock reconvergence pessimism
                                -0.3149    9.4673   library setup time
                                           0.0665   slack (MET)

After extraction the macro's clock arrives at 2.635 ns late-derated against
the register's 2.357 ns early-derated, about 0.03 ns apart before the
derate, so most of the advance at placement was taken by the routed clock
wire. The recovery path still runs through the synchronizer's test-mode
bypass and a chain of eleven ``sg13g2_buf_1`` and ``sg13g2_buf_2`` from the
design repair, 5.8 ns in all, and meets the period by +0.530 ns::

   Startpoint: u_core/u_core_rst_sync/sync_stage2_reg
   Endpoint: u_core/u_config/compand_in_force[59]_reg
        2    8.8395    0.0849    0.3762    3.0871 ^ u_core/u_core_rst_sync/sync_stage2_reg/Q (sg13g2_sdfrbpq_1)
        1   19.7390    0.3377    0.3133    3.4698 ^ _35830_/Y (sg13g2_o21ai_1)
        8  336.7209    1.0710    0.9242    4.3940 ^ place23632/X (sg13g2_buf_2)
        7   43.5435    0.2828    0.3927    8.9061 ^ place23564/X (sg13g2_buf_1)
                                           8.9078   data arrival time

Two own checks of the grade were seen to fail on bad inputs on this run's
outputs: ``make clock-power CLOCK_POWER_LIMIT=20.0`` fails with "clock
network 25.480 mW, at most 20.0 mW", and the duty check with the period's
tolerance fails on ``tests/cases/bad_check_oclk_duty.tcl`` (58.05% against
48.89% to 51.11% at the slow corner, on trial G5's identical database).

3 Pictures
==========

``full-27-route.png`` shows the routed chip, Metal2 to Metal5,
``full-27-clock.png`` the register clock arrivals with the spare groups and
the PCLK_IN capture tree, ``full-27-congestion.png`` the global route
congestion (no GCell over 100%), and ``full-27-place.png`` the placement by
unit. ``full-27-interface.txt`` is the excerpt of both interface windows pin
by pin and the spreads' terms at both corners (``make report-excerpt``).

.. image:: full-27-route.png
   :width: 100%
