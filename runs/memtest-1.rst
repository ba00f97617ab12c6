.. ============================================================================
.. memtest-1.rst : release 2.1, first trials on the new outline
.. ============================================================================

==============================================
Release 2.1: first trials on the new outline
==============================================

1 Trial T1
==========

Trial T1 built the RTL of the memory self-test (commit ``a5f1b40`` with the
set-up of ``bf9179d``) on the new outline of 2730.9 x 2160 um, with release
2.0's flow, through the clock tree and global route at speed grade 133::

   make groute NUM_CORES=8

Synthesis first merged the ten collars' equal registers into one each, so a
single ``port_q`` register would have driven ``A_BIST_EN`` on all ten
macros. ``flow/1_synth.tcl`` now keeps every collar register, and the
synthesized netlist holds 7,239 registers (6,902 in release 2.0) and 26,583
logic cells (24,308).

Slack at the slow corner by stage, parasitics estimated from placement up to
the clock tree and from the global route after it. Worst classes by
``report_checks`` over 3,000 paths:

======================================================  ==============  ============
Class                                                   After the tree  Global route
======================================================  ==============  ============
SRAM read, ``u_raw0``                                   +0.033          +0.002
FIFO read valid to clock gate enables                   +0.020          +0.021
``test_active`` to the collars' clock gate enables      +0.189          +0.228
Reset release (recovery)                                above 0.3       +0.203
======================================================  ==============  ============

Global routing had no overflow (median GCell use 18.2%, 99th percentile
90.0%). The picture shows the congestion: the busiest GCells lie along the
macros' pin edges, where the collars stand, and in the corridor, as in
release 2.0 (``full-27-congestion.png``), a little denser at the pin edges.

.. image:: memtest-t1-congestion.png
   :width: 100%

The read path of ``u_raw0`` lost about 0.07 ns against release 2.0's trial
G4 at global route. The worst path ran from the macro's clock pin, which
stood 0.098 ns ahead of the mean of its read registers, to ``rdata[63]``,
one of the four raw read registers that the compare now keeps. The tree had
put ``A_CLK`` and ``A_BIST_CLK`` of each macro on two leaf buffers of their
own (``SRAM clock`` lines twice a macro in ``6_cts.log``), each trimmed
alone. The test port's pins load neither ``A_DOUT`` nor the read
registers, so the port itself cost the read nothing.

2 Trial T2
==========

Trial T2 took the reset tree and the divider trim of ``reset-tree-1.rst``,
one leaf buffer for both clock pins of a macro, and an SRAM clock advance of
0.18 ns in place of 0.15 ns (``8c04935`` and ``f25e860``'s
``flow/config.tcl``, before the grid change of the same commit).

======================================================  ==============  ============
Class                                                   After the tree  Global route
======================================================  ==============  ============
SRAM read, worst macro                                  +0.104 (raw3)   +0.088 (raw3)
FIFO read valid to clock gate enables                   +0.001          above 0.1
``test_active`` to the collars' clock gate enables      +0.209          +0.027 (17)
Remosaic estimate and fusion blend                      above 0.25      +0.070
======================================================  ==============  ============

The SRAM pins ended 0.128 to 0.209 ns ahead of their read registers. Global
routing again had no overflow (99th percentile 88.2%), and the chip filled
52.1% of the free area at global route (832,035 um2 on 1,595,891 um2).
Hold was +0.166 ns at global route. The memory test's enable into the
collars' clock gates is the worst class at global route, 17 endpoints on
copies of one gate, which the repair after routing is left to close.

.. image:: memtest-t2-congestion.png
   :width: 100%

3 Outcome
=========

The outline stands at 52.1%, within one point of 52%, and the test port
stays on the macros' own pins. The read path, which binds as in release
2.0, is back above its release 2.0 margin. Neither trial was routed.
