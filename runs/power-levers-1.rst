.. ============================================================================
.. power-levers-1.rst : release 2.3 levers, trials at the tree stage
.. ============================================================================

==============================================
Release 2.3 levers, trials at the tree stage
==============================================

The power account of release 2.2 (``runs/power-account-1.rst``) named the
levers. Four trials took them from synthesis through the clock tree stage at
4 threads, each from a copy of the working tree, so that each lever's effect
could be read before the outline was fixed again. T-D holds the sources of
commit ``6bd95ca``. The clock network figures are counts of the cells that
CORE_CLK reaches above and at the gates, which toggle every cycle; the
sign-off power of T-D, carried to a finished chip, follows in section 3.

1 Trials
========

The table lists what each trial holds.

=====  ==========  =====================================================
Trial  Die         Changes against release 2.2
=====  ==========  =====================================================
T-A    2757.3 um   the RTL levers: read, observe and compand registers
                   gated, scan outputs gated; gate copies halved as before
T-B    2757.3 um   T-A with the gate copies and leaf groups packed
T-C    2757.3 um   T-B with the builder offered ``sg13g2_buf_4`` alone
T-D    2733.3 um   T-B on the outline fixed again at 52%
=====  ==========  =====================================================

Synthesis gives 27,096 logic cells (26,918 in release 2.2), 7,359 registers
and 307 clock gates (292). The ungated CORE_CLK registers fall from 1,244 to
428, of which 104 are spare registers.

2 Tree stage
============

The table gives the clock cells that CORE_CLK reaches at the tree stage,
each trial's trims, and the clock checks and utilization on its tree-stage
database with placement parasitics (``scripts/clock_checks.tcl``,
``scripts/utilization.tcl``). Release 2.2's row is its tree-stage database.

=====  ==========  =========  ==============  =====  ======  =========  =========  =========  ===========
Trial  Gate cells  Leaf bufs  Builder bufs    Trims  Setup   Skew slow  Insertion  SRAM read  Utilization
=====  ==========  =========  ==============  =====  ======  =========  =========  =========  ===========
2.2    1,604       385        698 ``buf_8``   852    +0.101  --         --         +0.101     51.0%
T-A    1,746       204        696 ``buf_8``   1,145  +0.136  --         --         --         --
T-B    1,325       116        587 ``buf_8``   1,144  +0.095  0.554 ns   3.124 ns   --         50.2%
T-C    1,325       116        583 ``buf_4``   877    +0.083  0.592 ns   3.457 ns   --         --
T-D    1,305       114        578 ``buf_8``   397    +0.106  0.541 ns   3.125 ns   +0.138     50.8%
=====  ==========  =========  ==============  =====  ======  =========  =========  =========  ===========

The RTL levers alone (T-A) turn 576 read registers, 110 observe registers
and 139 compand registers from leaf buffers to gate copies, so the gate
cells rise and the leaves fall, and the builder's sinks stay about as many.
Packing (T-B) removes 421 gate cells and 88 leaves, and the builder then
needs 109 buffers fewer.

The builder always takes the strongest buffer offered, and all 698 of
release 2.2's are ``sg13g2_buf_8`` driving four sinks on average. Offered
``sg13g2_buf_4`` alone (T-C), it builds a tree of the same size that is
0.33 ns slower: the skew with 5% OCV reaches 0.592 ns of the 0.6 ns limit
and the insertion 3.457 ns of 3.5 ns at the tree stage. That lever is not
taken.

Trims follow the builder's tree: the leaf trim of T-B trimmed 524 leaves in
its first round against 178 in T-D, and T-D ends with 397 trim buffers
against release 2.2's 852. The SRAM read path at the tree stage is
+0.138 ns in T-D (``u_raw3``) against +0.101 ns in release 2.2, and +0.151 ns
at global route against +0.078 ns. T-D routes globally with no overflow,
setup +0.042 ns and hold +0.209 ns after the hold stages.

The utilization of T-B at the tree stage, 50.2%, would end at about 50.9%,
below the 52 +- 1% band: release 2.2 went from 51.0% at the tree stage to
51.7% finished, a factor of 1.0145 on the cell area. The outline is
therefore fixed again at 52% on T-B's cell area, 819,989 um2 at the tree
stage and about 831,900 um2 finished: the core is 50 sites (24.0 um)
narrower, 2733.3 um by 2160 um, on release 2.2's pins, pad edges and pad
order, and T-D fills 50.8% at the tree stage.

3 Finished trial
================

T-D was carried through routing and both ECO rounds to its final database
(``make final``, 4 threads), where the flow's own report gives setup
+0.128 ns at the slow corner and hold +0.044 ns at the fast corner, and the
sign-off command's power check ran on it for the whole workload and the six
windows of ``signoff/windows`` (``--only power``). Its read and write counts
equal release 2.2's, since the function is unchanged. The table gives the
command's groups over the whole workload in mW.

=============  ===========  =====
Group          Release 2.2  T-D
=============  ===========  =====
clock          24.160       18.133
sequential     15.231       11.601
combinational   3.144        3.195
macro           0.858        0.858
pad            14.652        9.404
chip           58.045       43.191
=============  ===========  =====

The pads fall by the 5.2 mW of ``scan_out[4]``, and the core by the clock
network and the gated registers. By ``make power-account`` T-D's core
energy per 1080p30 frame is 1.5840 mJ against release 2.2's 1.9067 mJ,
16.9% less, with 48.22 mW in the interior rows against 57.87 mW, and its
core power over the whole workload 39.949 mW against 49.554 mW. T-D holds
neither the read register's enable ahead of the ``test_mode`` gate nor the
choice between packing and halving (DR-148, DR-149), which the recorded run
of release 2.3 adds.
