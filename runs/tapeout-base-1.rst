.. ============================================================================
.. tapeout-base-1.rst : spare, decap and capture tree trials of release 1.3
.. ============================================================================

=============================================================
Trials S1 to S3: spare groups, decaps and the capture tree
=============================================================

1 Trials
========

Each trial ran the flow of release 1.2 from its ``4_pdn.odb`` with the
spare groups, the decaps and the PCLK_IN capture tree of specification 6.1,
6.2 and 7 added, at ``NUM_CORES=8``, in a build folder of its own. The
capture tree and the divider counter at the ``oclk`` pad were the same in
all three. The table gives what each trial changed and how far it went.

=====  ===============================================  ==================================
Trial  Spare groups                                     Reached
=====  ===============================================  ==================================
S1     56 groups of 16 cells, in every free piece       ECO, stopped by the placement
       of the lattice, corridor and east strip          check
       included
S2     49 groups of 16 cells, none in the soft          ECO, stopped by the placement
       blockages (the corridor beside the stack and     check
       the east strip)
S3     48 groups of 20 cells (delay cell, four          clock tree stage, then the
       tie-low cells), none in any piece of the         release run (full run 20)
       corridor
=====  ===============================================  ==================================

2 Spare registers stretched the leaf trees (S1)
===============================================

In S1 the east tap's mean arrival rose from 2.754 ns (full run 19) to
2.972 ns at the clock tree stage, and every other tap got two delay buffers
to meet it. The latest leaf cell arrived at 3.223 ns against 2.966 ns
before. The spare registers in the east strip, up to 1,070 um north of the
east tap, and those in the corridor between the stacks gave the builder
sinks far from any other, so its leaf trees grew a level. The gate-enable
paths that end at the clock gate copies of channel B's east half, the chip's
worst setup paths, then lost the margin that repair had found for them in
full run 19::

   S1  6_cts     worst slack max -0.127   (_37430__split_4/GATE)
   S1  7_groute  worst slack max -0.597   (_37435__split_2/GATE)
   S1  7_eco_1   worst slack max -0.74, -0.25 after sizing (extracted)

The fix is the plan of specification 6.1: no groups in the corridor or the
east strip, whose cells are within 360 um of a group in the logic regions.
In S2 the taps balanced to 2.808 ns with four delay buffers and the latest
leaf arrived at 3.010 ns::

   S2  6_cts     worst slack max +0.186
   S2  7_groute  worst slack max +0.059
   S2  7_eco_1   worst slack max +0.46 (extracted, before the ECO)

3 Decaps off the placement rules (S1, S2)
=========================================

The ECO stage's placement check stopped both trials after its first round
of delay cells::

   S1  [WARNING DPL-0004] Placed in rows check failed (85).
   S2  [WARNING DPL-0006] Site aligned check failed (146).

In S1, 85 decaps stood inside the macros' hard keep-outs, which rows still
cross. In S2 the keep-outs were skipped, but the walk along a row resumed at
a keep-out's edge, which is not on the site grid, so 146 decaps stood off
it. ``flow/decaps.tcl`` now treats the keep-outs as occupied and rounds the
walk up to the next site. A session on S2's ``6_hold.odb`` that places the
decaps and fill and runs ``check_placement`` passes. The same session first
found 1,781 clock leaf drivers against 3,127 in the flow, because it took
only nets marked as clock, which depends on the timing commands run before.
The leaf drivers are now found by the register clock pins that they drive.

4 Tie fanout and the group (S3)
===============================

The review of the release 1.3 text (doc/design_review.rst, DR-33 and
DR-40) found that one ``sg13g2_tielo`` drove the group's 31 tied inputs
against Liberty's fanout limit of eight, and that the group had no delay
cell for a hold fix. S3 adds an ``sg13g2_dlygate4sd3_1`` and spreads the 32
tied inputs over four tie-low cells. The wider group (27.4 um) no longer
fits the 26 um between the halos of the corridor's southern piece, which
S2 had given a group, and the plan now leaves out every piece of the
corridor. At the clock tree stage S3 gave::

   taps balanced to 2.815 ns with 3 buffers, leaves 2.854 to 3.036 ns, 2,048 trims
   worst slack max +0.035
   capture_skew   0.035 ns slow, 0.022 ns fast
   sensor_spread  0.341 ns slow, 0.562 ns fast
   oclk_duty      51.30% / 51.22% slow, 49.46% / 49.53% fast (late / early edges)
   check_spares   48 groups, 960 cells, reach 185.6 um (logic) and 350.9 um (corridor, strip)

5 Not done
==========

No trial was taken to the final database or through the sign-off command.
The release run, full run 20, is the first full build of this flow; its
figures are in ``doc/release.rst`` under "Release 1.3".
