.. ============================================================================
.. placement-3.rst : placement with stitched scan chains
.. ============================================================================

=====================
Placement run 3
=====================

1 Runs
======

The scan chains of the chip are stitched by location after global placement.
The step is ``flow/scan_stitch.tcl``, which ``flow/5_place.tcl`` sources after
``global_placement`` when both ``SCAN_REPLACE`` and ``SCAN_STITCH`` are 1,
which is the default. The flow is otherwise that of placement run 2. The run
was made with::

   make place FLOW_DIR=build/flow_stitch
   make check-placement FLOW_DIR=build/flow_stitch
   signoff run signoff/ribwort_rmsc.toml -j 8 --early build/flow_stitch/5_place.odb --out build/signoff/stitch_early

Sign-off returned PARTIAL with lock, exceptions, constrained and sdc passing.
The ``set_max_delay -to scan_out*`` of ``constraints/func.sdc`` now matches
the five chain ends. The placement check passed all 27 items, the chain check
included. The default flow was not run in ``build/flow``.

2 Chains
========

Each register is assigned a chain by the port its clock is traced back to,
through buffers, clock gates and the A1 (test) input of the clock muxes. The
OCLK_Q banks (``rise_bank*``) therefore land on a CORE_CLK chain, and the FIFO
read registers in ``u_capture`` stay off chain 4. The CORE_CLK registers are
cut into four strips of equal count from west to east, and each chain is a
serpentine over an even number of columns, so that it starts and ends at the
south edge beside its pads. A chain whose last register is a ``sync_stage1``
takes the last other register as its end. The 15 falling-edge registers
(``div_fall_a``, ``fall_bank[0:13]``) have no scan master and stay off the
chains.

Each scan pad gets its own ``sg13g2_buf_4`` (``scan_in_buffer_*``,
``scan_out_buffer_*``) in the first row, moved clear of the halos of
``u_fused2`` and ``u_fused3``, which cover most of the scan pads. The pads are
dont_touch, and ``repair_design`` stopped with RSZ-3006 on the long net from
the end of chain 4 to its pad until these buffers were added.

The chain lengths are listed in the table below, from
``build/flow_stitch/reports/5_scan_chains.txt``. The wire figure is the sum of
Manhattan hops between the globally placed cells.

=====  ==========  ============  =================================================
Chain  Registers   Wire (um)     Last register
=====  ==========  ============  =================================================
0      1,671       46,021        ``u_linebuf/u_fused2/rdata[48]_reg``
1      1,671       40,888        ``u_linebuf/u_fused3/rdata[26]_reg``
2      1,671       39,622        ``u_output/u_fifo/entry[105][11]_reg``
3      1,672       38,825        ``u_output/rise_bank[0]_reg``
4      180         10,854        ``u_fifo_wr_rst_sync/sync_stage2_reg``
=====  ==========  ============  =================================================

Chains 0 to 3 shift on ``core_clk`` and chain 4 on ``pclk_in``. The 6,866
tie cells that held SCD and the scan outputs are removed.

3 Results
=========

The table compares run 2 with this run. Slacks are from the placed database
with ideal clocks and placement parasitics, at the slow corner for setup.

====================================  =================  =================
Figure                                Run 2              Run 3, stitched
====================================  =================  =================
Setup WNS, all corners                -1.095 ns          -1.716 ns
Setup TNS                             -15.24 ns          -17.46 ns
Hold WNS, all corners                 -0.545 ns          -0.511 ns
Hold WNS, fast corner                 -0.228 ns          -0.213 ns
reg2reg, CORE_CLK                     +1.410 ns          +1.386 ns
SRAM read, A_DOUT to ``rdata``        +1.164 ns          +1.164 ns
in2reg, sensor port                   +1.174 ns          +1.174 ns
reg2out, serializer, ideal OCLK       -1.095 ns          -1.716 ns
reg2out, OCLK delayed by its pad      +2.832 ns          +2.211 ns
PCLK_IN to CORE_CLK                   +6.764 ns          +6.687 ns
CORE_CLK to PCLK_IN                   +7.576 ns          +7.543 ns
``scan_out*``, bound 8.503 ns         no path            +1.779 ns
``scan_in*``, bound 8.503 ns          no path            +6.114 ns
Utilization of the free area          36.6 %             34.1 %
``check_placement.tcl``               pass, 1 skip       pass, 27 items
====================================  =================  =================

The setup loss is at the serializer pins. ``rise_bank[0]_reg`` now also
drives its chain hop, and its output slew rose to 0.652 ns at 0.103 pF::

     3    0.103    0.652    0.745    4.997 ^ u_core/u_output/rise_bank[0]_reg/Q (sg13g2_sdfrbpq_1)
     1    0.045    0.635    0.781    5.778 ^ _31851_/X (sg13g2_xor2_1)
     2   10.000    2.439    4.693   10.470 ^ g_ser_data[0].u_pad/pad (sg13g2_IOPadOut30mA)

With the ``oclk`` pad's delay as OCLK's latency the same path keeps 2.211 ns.
A scan hop taken from an output bank through a buffer of its own may recover
part of the 0.62 ns, which was not tried. Removing the ties brought the utilization down to 34.1 %,
and 52 % would now be met at a die width of 2538 um.

4 Fixes outside the step
========================

The chain walk of ``scripts/check_placement.tcl`` gave up at the first buffer
on a register output, even one that fed functional loads only, and reported
``ends at ''`` for every chain. It now searches every buffered branch. With
``tests/cases/partial_chains.tcl`` applied to the stitched database, the check
still failed (chain 4 on ``core_clk``, 3,350 of 6,872 registers on a chain)
and exited 1.

Destroying the released tie cells right after timing-driven global placement
made ``repair_design`` crash with signal 11 in ``findFlatDbNet``. They are
destroyed after ``repair_design``.

5 Not checked
=============

No shift-mode timing was run, and the chains were not flushed in simulation.
The hold of the chain hops was not looked at separately from the fast-corner
summary. No clock tree, route or extraction was run.
