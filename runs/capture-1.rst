.. ============================================================================
.. capture-1.rst : capture mode timed on release 2.1's final database
.. ============================================================================

=================================================
Capture mode on release 2.1's final database
=================================================

1 Run
=====

``constraints/capture.sdc`` was added to ``signoff/ribwort_rmsc_133.toml``
as the mode ``capture`` and timed with ``signoff run --only timing`` on the
final database of full run 33 (release 2.1, commit ``2b33f28``), with the
sign-off command's extracted parasitics, at every corner, before any RTL
change. Its first pass failed ``sdc`` on two items, because the locked
limits give ``capture`` no port budget:

.. code-block:: text

   fail input_delay/capture: scan_in[0], scan_in[1], scan_in[2] and 16 more: no [[timing.port]] gives input_ns
   fail output_delay/capture: scan_out[0], scan_out[1], scan_out[2] and 16 more: no [[timing.port]] gives output_ns

The tester's pins are therefore bounded to 20 ns by ``set_max_delay``
instead of input and output delays (specification 12.2), and the second pass
passed every item:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 85 s
   PASS  clocks       18 of 18 items passed, 152 s
   PASS  sdc          30 of 30 items passed, 152 s
   PASS  constrained  26 of 26 items passed, 152 s
   PASS  exceptions   3 of 3 items passed, 152 s

2 Slack
=======

The table gives the worst slack of ``capture`` at each corner, from the
sign-off command's items, beside ``shift`` of the same run.

===========  ==============  ==============  ==============  ==============
Corner       Setup,          Hold,           Setup,          Hold,
             ``capture``     ``capture``     ``shift``       ``shift``
===========  ==============  ==============  ==============  ==============
slow         +18.093 ns      +0.284 ns       +19.202 ns      +0.284 ns
typical      +18.817 ns      +0.157 ns       +19.347 ns      +0.157 ns
fast         +19.221 ns      +0.090 ns       +19.439 ns      +0.090 ns
===========  ==============  ==============  ==============  ==============

The worst hold path of ``capture`` at the fast corner is the same as in
``shift``: ``u_core/u_output/u_fifo/entry[122][7]_reg/Q`` to
``entry[92][5]_reg/SCD``, because the timer checks the scan input of a scan
register in every mode. Setup is bounded by the tester's 20 ns at the pins
(``scan_in[2]`` to ``u_core/u_linebuf/u_fused3/rdata[12]_reg/SCD``, slow).

The functional paths under the test-mode clocks were read in an OpenSTA
session of their own on the same database, parasitics and constraints,
with the ends limited to the registers' D pins. The table gives the worst.

===================================================  ==========  ==========
D pin, hold                                          slow        fast
===================================================  ==========  ==========
``u_core/u_output/rise_bank[11]_reg``                +0.284 ns   +0.100 ns
``u_core/u_output/fall_bank[*]_reg`` (true clock)    +0.388 ns   +0.148 ns
``u_core/u_config/compand_in_force[3]_reg``          +0.309 ns   +0.103 ns
``u_core/u_capture/u_read_pointer_sync/``            +0.499 ns   +0.176 ns
``sync_stage2[1]_reg`` (PCLK_IN)
===================================================  ==========  ==========

The falling bank takes the true clock in test mode, so its same-edge path
from ``ddr_next``, which ``func`` leaves without a hold check, is timed here
and meets with +0.148 ns. No path of ``capture`` fails on release 2.1, so the
mode asks the flow for no repair of its own. The flow repairs hold in
``capture`` after ``shift`` (``flow/6_hold.tcl``) and plans its ECO in all
three modes, so that the new die keeps it.

3 Scan enable
=============

``scan_en`` is held by case analysis in every mode, so no mode times its
net. With the case analysis removed, the latest ``SCE`` pin sees it
33.198 ns after the pin at the slow corner and 12.624 ns at the fast corner
(``report_checks -unconstrained -from scan_en``). The net is a chain of
about 70 ``sg13g2_buf_1`` made by the design repair, which fans out eight at
each stage. The tester protocol changes ``scan_en`` in a vector without a
pulse and pulses 60 ns after the change, so it holds, but no check bounds
it.
