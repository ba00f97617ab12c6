.. ============================================================================
.. design_review.rst : review findings, fixes and coverage
.. ============================================================================

==========================
ribwort-rmsc design review
==========================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again in a second reading of the plan. The
plan of speed grade 133 was reviewed the same way (DR-90 to DR-94), and its
new text once more against the requirements alone (DR-95 to DR-104), and so
was the plan of the memory self-test (DR-105 to DR-109), and its new text
once more against the requirements alone (DR-110 to DR-121), and so was
the production test of release 2.2 (DR-122 to DR-125, and DR-126 to DR-137
on its new text, section 9). Each
finding below came with a failing case worked through the plan. The table
gives the fix and the bench run, script or flow run that covers it. Bench runs
are named by their plusargs (``test=latency,ppm=200``).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A whole-cell mirror at the top edge needs input row 3 for row -1
       while the window of row 0 is formed during row 2, so rows 0 to 2 come
       from the previous frame or row 0 leaves a line late.
     - medium
     - Border pixels come only from pixels already received, with the same
       colour and exposure (specification 3.1).
     - ``test=images`` against the model, with row 0's offset checked
   * - DR-2
     - Unpaced flush rows produce a pixel per cycle against a drain of two
       thirds, and the output FIFO overflows about 130 cycles into each of
       the last four rows.
     - medium
     - Flush rows are paced by the input FIFO's ticks at the sensor rate
       (specification 4.2).
     - overflow and underrun assertions in ``rmsc_out_fifo``, armed in
       every bench run, and the last four rows of every frame against the
       model in every run
   * - DR-3
     - Flush rows timed in the core from one synchronized start inherit the
       synchronizer's cycle and rounding, up to 27.8 ns of spread.
     - medium
     - The PCLK_IN domain issues a line-start flag for each flush row, so
       flush rows cross the same synchronizer as real rows.
     - ``test=latency,ppm=200`` and ``test=latency,ppm=-200``, every row's
       offset, the last four included
   * - DR-4
     - With the output registers on CORE_CLK and an enable, every CORE_CLK
       edge is a launch, so hold to the OCLK rise fails by about 2 ns.
     - medium
     - Output registers on OCLK_Q, with a test-mode clock mux.
     - placed timing of ``func`` (run placement-1), the output window
       checked at the pins at every OCLK edge in every bench run, and the
       pin-by-pin window report of ``scripts/port_checks.tcl`` at both
       corners (run full-2: met on all 14 pins)
   * - DR-5
     - Configuration used in the PCLK_IN domain arrives 7 PCLK_IN cycles
       after ``sen_fv`` rises, so row 0 starts at the old width.
     - medium
     - The PCLK_IN domain holds no configuration; the window applies after
       the FIFO.
     - first frame of each ``test=latency`` run, configured in the preceding
       blanking with ``sen_fv`` and ``sen_lv`` rising together
   * - DR-6
     - A good packet followed by a bad one in the same blanking has already
       written the shadows before the CRC is known.
     - medium
     - Packets are bounded, staged whole and committed only after a good
       CRC (interface 6.3).
     - ``test=packets``, a good and a bad packet in one blanking
   * - DR-7
     - Metal5 stripes only within the bottom 39 um of each macro miss
       VDDARRAY!, so all ten arrays are unpowered.
     - high
     - The macro grid also crosses VDDARRAY! above 45.5 um, and VDDARRAY!
       joins VDD.
     - macro grid of ``flow/4_pdn.tcl`` with ``check_power_grid`` on VDD
       and VSS (run placement-1); sign-off macros, grid and ir (run full-2:
       pass, 0.74% drop on VDD) and ``scripts/current_density.py`` (59.3% of
       the limit)
   * - DR-8
     - The ``core_clk`` pad's falling edge is 0.6 ns late at the slow
       corner, so mixed-edge skew exceeds 0.6 ns.
     - medium
     - Only the divider uses falling edges; skew is measured per edge.
     - ``scripts/clock_checks.tcl`` at both corners, each edge on its own
       (run full-2: rising edge 2.256 ns among registers and SRAMs at the
       slow corner, over the limit and open)
   * - DR-9
     - The sensor pad's rise/fall difference takes 0.64 ns of the 0.8 ns
       input spread, and a tree with 0.2 ns of skew ends at 0.84 ns.
     - medium
     - Capture registers at their own pads on a balanced capture tree.
     - capture registers pre-placed at their pads by ``flow/5_place.tcl``
       (run placement-1); ``scripts/port_checks.tcl`` over both data
       transitions at both corners (run full-2: capture skew 0.076 ns, spread
       0.922 ns at the slow corner, open as R2-3)
   * - DR-10
     - A 2.0 mm die fits only 17 pad sites on a short edge, not 19.
     - medium
     - A short edge is 640 um plus 80 um a site, so 19 sites give 2.16 mm.
     - ``scripts/check_placement.tcl`` in CI (outline, pad sides and
       sites)

2 Second reading
================

The second reading of the plan worked four more cases through it. The table
gives the outcome of each.

.. list-table:: Second-reading cases
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Weight row 0 would need filled row -1, a copy of input row 2, one
       line before row 2 arrives, so after motion row 0 blends with stale
       weights.
     - medium
     - The ghost weight of a pixel uses only its own row and its cell mate's
       row, so weight row 0 uses input rows 0 and 1, and weights outside the
       frame count as 0 in the filter (specification 3.4 and 3.5).
     - ``test=images``, motion in rows 0 and 1 only, against the model
   * - R2-2
     - A good packet that ends just before ``sen_fv`` rises is still being
       copied to the shadows at frame start, so the frame runs with part of
       it.
     - medium
     - The frame-start load is skipped while a commit is in progress, and
       the whole packet applies at the next frame (interface 6.3).
     - ``test=packets``, packets on both sides of the cut-off
   * - R2-3
     - The 0.8 ns input spread budget leaves 0.06 ns after the pad's
       rise/fall difference and skew, and with 5% OCV it is exceeded once
       the pad and unshared clock delays pass 0.28 ns.
     - medium
     - Each sensor input passes a rise delay after its pad, the AND of the
       pad output and a delayed copy of it (specification 6), which brought
       the spread from 0.922 ns (run full-2) to 0.388 ns at the slow corner
       and 0.585 ns at the fast corner at 1.0 ns input edges (run full-4).
     - ``scripts/port_checks.tcl`` (runs full-2 and full-4)
   * - R2-4
     - The left-border rule read literally needs column 2 of the next row,
       so a frame-based model and the line buffers differ in the first
       columns.
     - medium
     - Columns are filled within the same row: -2 from 2, -1 from 3, W from
       W-4 and W+1 from W-3 (specification 3.1).
     - ``test=images``, border columns unlike their neighbours, against the
       model

3 Review of the revision
========================

The floorplan, clock distribution, scan and measurement sections were revised
after the first full pass, and the revision was read once more against the
measured figures of full run 3. The table gives each finding with the test or
run that covers it.

.. list-table:: Findings on the revision
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - With both 256x32 macros unturned at the east end of channel A, the
       row through them needs 2176 um of core against 2156 um once every
       12 um halo is counted, and the corridor keeps only 6 um for its
       buffers.
     - high
     - Both macros turn by 90 degrees into the north-east corner, pin edges
       facing across a 60 um register gap, with a TopMetal1 macro grid over
       their horizontal supply strips (specification 6).
     - ``flow/3_macro.tcl`` stops on a region below its minimum;
       ``scripts/check_placement.tcl`` on orientations, pin edges, halos and
       region widths, each seen to fail on a case in ``tests/cases``;
       record ``floorplan-4``; sign-off ``macros`` and ``grid`` (run full-4)
   * - DR-12
     - ``oclk`` on the OCLK_Q spine would reach the pin with the data, where
       the window allows no change before 2.0 ns, and hold would fail by
       about 2.6 ns.
     - high
     - Only the 28 bank registers hang on the spines. ``oclk`` stays on
       OCLK_DIV, half a core cycle ahead, behind its own pad buffer.
     - serializer window pin by pin at both corners by
       ``scripts/port_checks.tcl``, sign-off ``slack`` output items
       (run full-4)
   * - DR-13
     - A test-mode mux after the falling-edge inverter alone adds about
       0.4 ns to the divider's falling path, so OCLK's duty moves to about
       54%.
     - medium
     - The divider's rising-edge registers pass a matching mux, so both OCLK
       edges leave through the same cells.
     - bench check of OCLK at 1.5 CORE_CLK periods high in every run; OCLK
       duty at the pin by ``scripts/port_checks.tcl`` (run full-4)
   * - DR-14
     - The outline was computed with the north halo of ``u_weight0`` clipped
       at the core edge, so the same cells would fill 52.16%, not 52%.
     - low
     - The outline stays as fixed at RTL freeze, and the utilization of the
       new floorplan is measured and reported.
     - ``scripts/utilization.tcl`` judges the outline and reports 45.4% on
       full run 4, whose flow has 117,000 um2 less of clock buffers and gate
       copies than full run 3
   * - DR-15
     - The pad's falling delay grows with the input edge, so the spread
       passes 0.8 ns for edges slower than about 1.3 ns whatever the rise
       delay.
     - low
     - The datasheet states 1.0 ns as the slowest sensor edge (interface
       datasheet 3.2), and the spread is measured at that edge.
     - ``scripts/port_checks.tcl`` with 1.0 ns edges at the 14 pins (run
       full-4)


4 Review of the release 1.1 leaf level
======================================

Section 7 of the specification was revised for release 1.1 (the builder's
buffers, no dummy loads, ``sg13g2_buf_1`` trims) and read once against the
requirements alone, with cell data from the kit's Liberty views. The
reading worked cases from Liberty tables and an assumed wire load, and ran
no timing. The table gives each finding with the fix or the reason for
none, and the run that covers it.

.. list-table:: Findings on the release 1.1 leaf level
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - One ``sg13g2_buf_4`` in front of a tap adds 0.14 to 0.17 ns at the
       slow corner, so the stated 0.03 ns tap tolerance cannot be reached,
       and a tap mean follows its share of gated leaves.
     - medium
     - The text now says what the rule does: buffers are added while a tap
       is more than 0.03 ns early, against a fixed target (the latest tap),
       so it cannot cycle and a tap ends within one buffer's delay. The
       remainder goes to the leaf trim, which measures each leaf cell.
     - tap lines of the clock tree stage's log and CORE_CLK skew at both
       corners by ``scripts/clock_checks.tcl`` (full run 15)
   * - DR-17
     - Leaf cells later than the 90th percentile are never corrected, so
       their spread, the divider's mux and the gate delay of a minority of
       gated leaves can take most of the 0.6 ns.
     - medium
     - None to the rule. The late tail is what the builder and the gates
       give, it sets the skew, and the skew is measured on the finished
       chip at both corners against 0.6 ns. The divider's registers get
       their own trim (specification 7).
     - CORE_CLK skew by ``scripts/clock_checks.tcl`` at both corners
       (full run 15), leaf range in the clock tree stage's log
   * - DR-18
     - The section did not say what drives the output banks' spines. On
       OCLK they would not shift in scan, and on CORE_CLK they would be
       sinks outside the taps that neither balancing step measures.
     - medium
     - The text now names the source: OCLK_Q after its test-mode clock mux
       (specification 2.1). The banks are balanced by the spine's
       construction and measured by their own checks.
     - scan shift simulation through every chain (``make scan-sim``);
       sign-off port skew at the OCLK_Q registers; switching spread per
       bank by ``scripts/port_checks.tcl`` (full run 15)
   * - DR-19
     - The trim count was not defined: rounding, the limit per round or in
       all, which arrival of a leaf's registers, and whether the percentile
       is measured again.
     - low
     - The text now defines them: the mean arrival, the lead divided by
       the measured step and rounded to the nearest, at most four in a
       round, the percentile measured again for the second round.
     - leaf trim lines of the clock tree stage's log (full run 15)
   * - DR-20
     - Neither balancing step named its corner, and the gated to ungated
       gap is 0.140, 0.086 and 0.055 ns at slow, typical and fast, so a
       leaf may be trimmed at one corner and not at another.
     - low
     - Both steps measure at the slow corner, which the text now states.
       Skew is then measured at the fast corner too.
     - CORE_CLK skew at the fast corner by ``scripts/clock_checks.tcl``
       and hold at the fast corner by sign-off (full run 15)
   * - DR-21
     - The clock pin slew limit of 0.15 ns is stated at the typical
       corner, where a ``buf_2`` into eight pins over 100 to 200 um gives
       0.098 to 0.138 ns, but 0.147 to 0.208 ns at the slow corner.
     - low
     - None. The sign-off command judges clock pin slew at the typical
       corner against 0.15 ns, and slew at the slow and fast corners
       against Liberty's limits in its electrical check. Leaf groups are
       at most 100 um across.
     - sign-off ``clocks`` slew item and ``electrical`` (full run 15)
   * - DR-22
     - The SRAM leaf buffer drives one pin and may be 0.14 to 0.22 ns
       ahead of gated read registers, and the trim rule did not say
       whether SRAM leaves are measured.
     - low
     - SRAM clock pins are measured sinks and their leaf buffers are leaf
       cells of the trim, which the text now states. Their paths to the
       read registers are timed at every corner.
     - sign-off setup and hold at both corners (full run 15)
   * - DR-23
     - The divider's falling path has the inverter as well as the mux, so
       the two OCLK edges do not pass the same cells, and the inverter's
       0.055 to 0.070 ns (slow) is duty error.
     - low
     - None in the RTL, which is frozen. The text now says the falling
       path keeps the inverter's delay. The duty cycle at the pin is
       reported, and the serializer window is judged on both edges.
     - OCLK duty and the window pin by pin by ``scripts/port_checks.tcl``
       (full run 15)

Four questions were left open by the reading because the section alone
does not give the data: the pad's delay and the trunk's wire RC (the
insertion is measured instead), the masters of the branch and tap buffers
(given in ``flow/config.tcl``), whether chains mix PCLK_IN and CORE_CLK
registers (they do not: specification 2.3 puts the PCLK_IN registers on
chain 4 alone), and whether the flow's later steps leave the gate copies
alone (the sign-off equivalence check compares the final netlist with the
RTL).

5 Review of the release 1.2 floorplan
=====================================

For release 1.2 the outline was fixed again on the released flow's cell area
and the floorplan of section 6 was redesigned, with the weight macros in one
column east of the macro columns. Sections 6 and 8.2 of the specification
were read once against the requirements alone, while the figures of the
floorplan trial were still open in 8.2. The reading recomputed the width and
area budgets and the pad positions by hand and ran no tool. The table gives
each finding with the fix or the reason for none, and the run that covers
it.

.. list-table:: Findings on the release 1.2 floorplan
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-24
     - With full run 15's 779,780 um2 the core width for 52% is 1974.9 um,
       but 1971.8 um was chosen, which gives 52.16%, and the trial figures
       that would justify the choice were still open.
     - medium
     - Section 8.2 now gives the trial's final cell area and utilization
       on the 1971.8 um core, and the width is kept at the trial's, so the
       release run repeats the layout that was judged. The target is 52%
       within one point, judged by ``scripts/utilization.tcl`` on the final
       database.
     - ``scripts/utilization.tcl`` (floorplan trial C2, full run 17)
   * - DR-25
     - The weight macros' upright TopMetal1 stripes and the core mesh's
       TopMetal1 stripes cover the same column at different pitches, and
       without a pitch and offset the claim that VDD crosses both supply
       ranges of each turned macro cannot be checked.
     - medium
     - The power grid generator removes the core mesh within each macro
       grid and its 2 um halo, as on releases 1.0 to 1.1. The text now
       gives the stripes' width and pitch and says that the grid and IR
       checks show both ranges connected.
     - sign-off ``macros``, ``grid``, ``ir`` and ``drc``,
       ``scripts/current_density.py`` (full run 17)
   * - DR-26
     - The rule counts each macro gap with 12 um halos on both sides, but
       the A2/B1 back gap is 10 um, so either the halos overlap or the
       channels are 338.6 um and the blocked area 22,637 um2 larger.
     - low
     - The halos overlap: the back edges carry no pins and the back gap
       holds no cells. The text now says so. The blocked area is the union
       of the macros and their halos, as ``scripts/utilization.tcl``
       measures it.
     - ``halo_blockages`` of ``scripts/utilization.tcl``, ``keep_outs`` of
       ``scripts/check_placement.tcl`` (CI, full run 17)
   * - DR-27
     - The width table mixed the row through the weight column with
       vertical and lower regions, its minimums summed to 1921.74 um and
       not the stated 1921.6 um, and the corridor's 50 um was not
       derived from its contents.
     - low
     - Two tables now, the row through the weight column and the other
       regions. The sum reads 1921.7 um, and the corridor's 26 um
       between its halos is given to the trunk and reset buffers.
     - region lines of ``flow/3_macro.tcl`` and the region checks of
       ``scripts/check_placement.tcl`` (CI)
   * - DR-28
     - A core inset of 345 um gives a core 1470 um high, while the core is
       1466.64 um high and its insets differ per edge.
     - low
     - The text now gives the core box, 388 rows of 3.78 um, and each
       edge's inset.
     - core area in the pinout table (full run 17)
   * - DR-29
     - With 25 sites on the north edge no site centre falls within the
       50 um corridor, so the ``core_clk`` pad cannot stand over it.
     - low
     - The pad stands on the nearest site, 36.4 um east of the corridor's
       centre, and its wire jogs to the first trunk buffer. The placement
       check holds the pad within one site pitch of the corridor.
     - ``clock_pad`` of ``scripts/check_placement.tcl`` (CI), CORE_CLK
       insertion by ``scripts/clock_checks.tcl`` (full run 17)
   * - DR-30
     - The east strip is a soft blockage, which keeps global placement out
       of it, yet it must hold the banks and the divider, and the divider
       was listed in two regions.
     - low
     - The banks and the divider are placed by script before global
       placement, which the text now says. The divider is listed in the
       east strip only.
     - serializer windows, switching spread and OCLK duty by
       ``scripts/port_checks.tcl`` (full run 17)

The reading found nothing it could show against the vertical arrangement,
the pin edges and orientations, the pad counts, the outline history or the
region contents of the west band, the register gap and the corridor. It had
no data for the rise delay's figures, which rest on the interface data
sheet.

6 Review of the release 1.3 tape-out base
=========================================

For release 1.3 the spare cells and decaps (specification 6.1 and 6.2), the
PCLK_IN capture tree (section 7), the guaranteed OCLK duty cycle (interface
datasheet 3.1) and the integration notes on decaps, spares and timing
coverage were written first and read once against the requirements alone.
The reading recomputed every derivation by hand and ran no tool. The table
gives each finding with the fix or the reason for none, and the run or test
that covers it.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-31
     - The duty budget says what error the serializer window tolerates, not
       what the chip has. The ``core_clk`` pad's 0.6 ns lag of the falling
       edge alone takes most of the 0.75 ns at the slow corner, and a 5%
       derate on the unshared edge paths could take the rest.
     - high
     - The pad's lag is offset by the ``oclk`` pad's slower rising edge,
       and both edges leave the divider through the same cells, so the
       unshared paths are the two divider registers and the inverter. The
       port check measures the high time at the pin for the late and the
       early arrival of both edges, derate included, and judges it at both
       corners. The datasheet gives the measured figures beside the range.
     - ``oclk_duty`` of ``scripts/port_checks.tcl``, seen to fail on
       ``bad_check_oclk_duty`` (full run 20)
   * - DR-32
     - The budget takes the output change at exactly 4.25 ns after each
       edge, while data and OCLK leave through different cells and pads.
     - medium
     - The budget rests on the earliest change, which the datasheet's
       section 3.5.2 gives per pin at the fast corner (4.275 ns after a
       rising edge and 4.325 ns after a falling edge in full run 20), so
       4.25 ns stands. The window check judges every pin and edge at both
       corners.
     - ``serializer_window`` of ``scripts/port_checks.tcl`` (full run 20)
   * - DR-33
     - One ``sg13g2_tielo`` per group drove 31 inputs against Liberty's
       fanout limit of eight, on dont_touch nets that repair cannot mend.
     - medium
     - Four tie-low cells per group, eight inputs each, and the spare
       check judges each tie net's fanout.
     - ``connections`` of ``scripts/check_spares.tcl``, sign-off
       ``electrical`` (full run 20)
   * - DR-34
     - A spare register put to use is an unscanned register, so coverage
       drops and the existing patterns no longer fit.
     - medium
     - Stated: the chains do not change, the used register is not scanned,
       and the patterns are generated again after such a fix.
     - text only
   * - DR-35
     - Joining a used register's reset to the nearest core reset net may
       take another domain's or unit's reset.
     - medium
     - The ECO joins it to the reset net of the logic that it fixes, and
       the reset and timing checks run again.
     - text only
   * - DR-36
     - A PCLK_IN fix that adds a pin to a capture arm breaks the balance of
       the capture tree.
     - medium
     - No load may be added to the capture tree. A PCLK_IN fix uses the
       spare gates, or a spare register moved to a leaf of the FIFO's
       builder tree.
     - text only
   * - DR-37
     - CORE_CLK insertion delay and skew have no stage-by-stage budget.
     - medium
     - None in the text: both are limits that the clock checks measure on
       the finished chip at both corners, and the README gives the figures
       of each release run.
     - ``core_skew_rise`` and ``core_insertion`` of
       ``scripts/clock_checks.tcl``, sign-off ``clocks`` (full run 20)
   * - DR-38
     - A tap can overshoot its target by up to one delay buffer less
       0.03 ns, which the leaf trim cannot take back, and the text counted
       the balancing steps wrong.
     - low
     - The wording is corrected. The overshoot is kept: the latest leaf
       sets the skew, and the skew limit is judged on the finished chip.
     - ``core_skew_rise`` of ``scripts/clock_checks.tcl`` (full run 20)
   * - DR-39
     - The corridor and the east strip get no group, though only the
       registers were shown to harm the tree there.
     - low
     - Kept. The strip holds one XOR and two bank registers a pin and the
       divider, all placed by script, and the corridor the trunk, reset and
       repair buffers. Their cells are within 360 um of a group, and a
       group with no register would break the one mix of the plan.
     - ``reach_blocked`` of ``scripts/check_spares.tcl`` (full run 20)
   * - DR-40
     - The group had no delay cell for a hold fix and no spare clock gate,
       and the reach was given to the nearest group only.
     - low
     - One ``sg13g2_dlygate4sd3_1`` per group. No clock gate, because a new
       gated branch is a change to the clock tree. The reach stays that of
       the nearest group, which is what a fix in one place uses.
     - ``masters`` of ``scripts/check_spares.tcl`` (full run 20)
   * - DR-41
     - Nothing held the spares between placement and the tree stage, and
       the text did not say where they enter the netlist, how equivalence
       treats them or how an ECO releases them.
     - low
     - Gates, tie cells and tie nets are dont_touch from placement on, the
       registers from the tree stage on. The text now says that they enter
       at placement, drive nothing and so give equivalence no point, and
       that an ECO clears the flag on the cells it uses and lists them in
       ``spare_used``.
     - ``dont_touch`` of ``scripts/check_spares.tcl``, sign-off ``equiv``
       and ``structure`` (full run 20)
   * - DR-42
     - The decap rule leaves out the trunk, tap and spine buffers, and the
       densest quarter was not defined.
     - low
     - The quarter is defined as bins at or above the 75th percentile of
       the bins that hold cells. The twenty or so trunk and tap buffers are
       left out on purpose, because the leaf level draws the clock's
       current.
     - decap counts in the integration notes (full run 20)
   * - DR-43
     - No criterion says how much decap is enough, and dynamic droop is not
       analysed.
     - medium
     - The integration notes give the total against the capacitance that
       the logic switches in a cycle, from the sign-off power. Dynamic
       droop is listed among the effects that no run analysed.
     - integration notes, sections 2 and 8 (full run 20)
   * - DR-44
     - The ``sg13g2_decap_8`` area looked like seven sites instead of
       eight, its capacitance per area is higher than the smaller cell's,
       and leakage was given at one corner only.
     - low
     - The areas are the LEF's (``sg13g2_decap_8`` is 3.36 um wide, seven
       sites), and its two gate fingers give more capacitance per area. The
       capacitance is flat from 1 to 100 MHz in the kit's model, which has
       no gate resistance. Leakage is given at all three corners.
     - ``scripts/decap_capacitance.py`` (``runs/decap-capacitance.txt``)
   * - DR-45
     - A base-layer fix has no room among FIRM decaps, and the text did not
       say how spares and decaps count toward utilization.
     - low
     - Such a fix removes decaps to make room. Neither decaps, filler nor
       spares count toward the judged 52%, and the utilization script
       reports the spares beside it.
     - ``scripts/utilization.tcl`` (full run 20)
   * - DR-46
     - The coverage list left out simultaneous switching noise, synchronizer
       MTBF, the SRAM models' corners, capture-mode timing and reset
       recovery and removal.
     - medium
     - The list now names simultaneous switching noise, MTBF and the
       capture mode as not analysed, and says that the SRAMs are timed on
       the kit's views at each corner and recovery and removal with the
       rest.
     - integration notes, section 8
   * - DR-47
     - No bound is given for crosstalk and ageing, for example a run with
       coupling doubled.
     - medium
     - None: no such run was made, and the notes give only the margins
       that the release run measured at each corner, without an estimate
       of the effects.
     - integration notes, section 8 (full run 20)
   * - DR-48
     - The pad power of 8.4 mW looked low against 15 outputs into 10 pF.
     - medium
     - The figure is the sign-off power run's, at the workload's toggle
       rates into the constraints' loads. The notes now give the worst
       case of every output toggling at each OCLK edge, from the load and
       the rate.
     - sign-off ``power`` (full run 20)
   * - DR-49
     - The capture tree and the FIFO's builder tree were not related, and
       the capture skew compared a tree-stage figure with a finished-chip
       figure.
     - low
     - The release notes compare finished-chip figures at both corners,
       and give the arrival of the two trees.
     - ``capture_skew`` of ``scripts/clock_checks.tcl``, ``sensor_spread``
       of ``scripts/port_checks.tcl`` (full run 20)
   * - DR-50
     - The divider's registers have no leaf cell, against the rule that
       every register sits behind one, and the text put the output stage on
       the east tap though the banks hang on the spines.
     - low
     - The divider is named as the exception and the banks as the spines'.
       The slew limit is stated at the typical corner.
     - text only
   * - DR-51
     - Smaller points: the setup budget is 3.505 ns, not 3.50; the board
       load is in section 3.3; the notes dropped the definition of reach;
       "every input" did not except the reset; the group's row length was
       unclear.
     - low
     - All corrected.
     - text only

The reading found nothing against the capture tree's geometry (320 um arms,
seven registers each over 480 um), the duty range's arithmetic (12.755 ns
high time, 0.75 ns, 47.06% to 52.94%) or the group's cell count.

7 Review of the release 1.4 metal-only change
=============================================

The change was read once by a reviewer who had only the requirements and
the new text: interface datasheet 5.2 and 6.3, and specification 6.1 and 9.
The table gives each finding with its fix and what covers it. Trials E1 to
E7 are in ``runs/metal-eco-1.rst``; full run 22 is the release run of 1.4.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-52
     - A packet ending 2 to 23 PCLK_IN cycles before the frame-start word
       has an outcome that the text leaves to the clocks' phase, so a bench
       cannot predict the bit there.
     - high
     - The band is inherited from datasheet 6.3, which bounds it, and the
       bit now reports the outcome in that band. The model refuses packets
       in it, so the vectors use its two edges only: the word just before
       the frame-start word and 24 cycles before it.
     - ``test=deferred``; cases inside the band are not tested
   * - DR-53
     - The mapping rests on four nets with names made by synthesis whose
       functions are asserted. A tap carrying ``load_in_force`` in place of
       the frame start would never set the bit during a commit.
     - high
     - The table names each net by a pin and says where its function was
       read. ``equiv`` compares every register's next state with the
       patched RTL, so a wrong tap fails it. The bench kills the mutant
       that takes ``commit_busy`` alone.
     - ``equiv`` and ``rtl`` (trial E2, full run 22); mutant 1 in
       ``tb/README.md`` section 9
   * - DR-54
     - Taking ``good_now`` assumes that a packet ending just before the
       frame-start word ends on the frame-start tick; if the packet result
       were a cycle later, the bit would read 0 for a deferred packet.
     - high
     - Specification 9.1 gives the reason: the parser sees a packet's end
       on the next word, which is the frame-start word. The bench runs that
       case for N = 1, 2 and 8 at three phases and both PCLK_IN offsets.
     - ``test=deferred`` on the RTL and both netlists (gate-level runs of
       full run 22)
   * - DR-55
     - The first-frame rule after a reset contradicted the phase band, and
       resets of either domain and packets in flight were not covered.
     - medium
     - The rule is stated once: ``rst_n`` clears the bit and ends a commit.
       The PCLK_IN reset alone leaves a commit to run, which the RTL shows
       and the text of section 8 covers.
     - ``test=resets`` (three seeds) and the reset inside
       ``test=deferred``
   * - DR-56
     - A deferred packet is counted in word 3 of the same status line,
       which the text did not say.
     - medium
     - Datasheet 5.2 now says so.
     - ``test=deferred`` compares every status word
   * - DR-57
     - Writes outside the map, back-to-back packets and one-write packets
       were not covered.
     - low
     - Datasheet 6.3 says the bit does not depend on the addresses. The
       one-write packet is in the vectors.
     - ``test=deferred`` (N = 1); back-to-back packets not tested
   * - DR-58
     - The loads added to existing nets, the fanout against the limit of
       eight and the slew of the 1.2 mm flag net were not given. The first
       mapping put the scan enable on a net that already had eight loads.
     - medium
     - The net table gives the loads before and after. The scan enable was
       moved to a net with six loads, and the stage now fails on a joined
       net over eight. Slew and capacitance are judged by the sign-off
       command's electrical check.
     - ``flow/metal_eco.tcl``; ``electrical`` (full run 22)
   * - DR-59
     - Removal slack and shift-mode slacks of the new scan hops were
       missing, and the derates used were not stated.
     - medium
     - Specification 9.4 gives both modes, recovery and removal, from
       sessions with the sign-off derates, and the full figures come from
       the sign-off command.
     - specification 9.4 and ``slack`` of full run 22
   * - DR-60
     - The final antenna ratio and the layers of the flag net were not
       given.
     - medium
     - The stage fails on any antenna violation left, and the sign-off
       command checks antennas on the routed database.
     - ``antenna`` (full run 22)
   * - DR-61
     - No list of the layers that may change, so the layer compare had no
       criterion, and fill handling was not stated.
     - high
     - Specification 9.3 lists the masks that may change and the base
       layers that must be equal, fill included, and says how each fill is
       drawn. ``scripts/gds_layers.py`` fails on a differing base layer.
     - ``make gds-compare`` (full run 22); bad case
       ``tests/cases/gds_moved_cell.py``
   * - DR-62
     - What is checksummed, where it is kept and how a rebuild repeats
       exactly were not defined, nor the start of ``[frozen]``.
     - high
     - Specification 9 defines the manifest, its source run and the thread
       count, and names the start and the kept items.
     - ``make base-check`` (full runs 22 and 23)
   * - DR-63
     - The change had no targets of its own and no limits file named.
     - medium
     - The sign-off configuration includes the released limits file; the
       README gives the change's own figures (``frozen`` counts, masks,
       chain lengths) beside every target.
     - README; full run 22
   * - DR-64
     - The model change and the new vectors stand outside ``eco/``.
     - medium
     - Kept. The model takes the release as a setting, and the released
       vectors come out byte for byte as before, which ``make
       vectors-check`` judges. Test inputs stay in ``tests/cases``.
     - ``make vectors-check`` (CI)
   * - DR-65
     - The procedure lacked the change file's path and keys, the net search
       and how a second change stacks on the first.
     - medium
     - Specification 9.3 gives all three.
     - text only
   * - DR-66
     - Claims stood as results with no run cited, and the checks that ran
       were not listed.
     - medium
     - The release notes list every check of full run 22 with its result.
       Test-pattern coverage is not measured, since no ATPG runs here.
     - release notes, full run 22
   * - DR-67
     - A spare register used in the PCLK_IN domain cannot join a CORE_CLK
       chain without a lockup latch.
     - medium
     - Specification 9.2 puts such a register on chain 4.
     - text only; not exercised by release 1.4
   * - DR-68
     - ``scripts/gds_layers.py`` could repeat the ``frozen`` check.
     - low
     - It compares the masks in the GDS, fill included, which ``frozen``
       does not see, since it compares databases.
     - text only
   * - DR-69
     - A host cannot tell release 1.3 from 1.4 by the bit.
     - low
     - Datasheet 5.2 and the integration notes say so.
     - text only
   * - DR-70
     - The datasheet paragraph repeated rules of 6.3 and strung clauses
       together, and word 2's row still read as error flags alone.
     - low
     - Rewritten, the rule given once, the row renamed.
     - text only
   * - DR-71
     - Smaller points: a table without an introducing sentence, "the own
       checks", "clears the flag" beside a status flag, run history in the
       specification.
     - low
     - Corrected; the trial history moved to ``runs/metal-eco-1.rst``.
     - text only

8 Review of the release 1.5 commit rule
=======================================

The rule was read once by a reviewer who had only the requirements and the
new text: interface datasheet 5.2 and 6, and specification 9.5 and 9.6. The
table gives each finding with its fix and what covers it. Full run 24 is the
release run of 1.5.

.. list-table:: Findings on release 1.5
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-72
     - Bit 3 reads 1 both when earlier packets are used and when they are
       held back, and the status line reports four registers only, so the
       host cannot tell what the frame used of the rest.
     - high
     - Datasheet 6.4 added: what the status line tells, that every waiting
       packet is in force at the first later frame reading bit 3 as 0, and
       that one packet ending 24 words before the frame start avoids the
       case. The claim is limited to words 4 to 7.
     - text; ``test=pairs`` checks words 2 to 7 and every pixel
   * - DR-73
     - The first reason ("a frame uses every packet whole before it")
       is false in the part-way case, and the cause, one set of shadows,
       was not given.
     - high
     - Limited to a commit beginning on the frame-start word, the part-way
       case and its cause stated in 6.3 and 9.5.
     - text only
   * - DR-74
     - "Serves the host no better" is not sound, and the deciding reason,
       that parts already built behave this way, was not stated.
     - medium
     - The built parts are now the deciding reason, and the trade-off
       (packets used a frame sooner against one meaning for bit 3) is
       stated.
     - text only
   * - DR-75
     - The 24-word figure does not follow from the 7 + N bound, which
       gives about 10 words.
     - medium
     - 6.3 derives the distance from the bound (k = 10 for N = 8 at +200
       ppm) and gives 24 as the guarantee with its margin.
     - text; ``test=band`` places packets at every k from 2 to 23
   * - DR-76
     - "Word", "frame-start word" and "k words before" are not defined.
     - medium
     - Defined in 6.3 in PCLK_IN edges, and the table uses k.
     - text only
   * - DR-77
     - A deferred packet does not always take effect at the next frame
       start.
     - medium
     - "A later frame", the next one unless a commit is part-way at its
       start as well, in 5.2, 6.3 and 8.2.
     - text; the pairs with the second packet in the band
   * - DR-78
     - The argument that no frame uses part of a packet contradicts the
       case of a commit beginning on the edge, and the last write on the
       edge was not placed.
     - medium
     - 6.3 states the load as an edge rule, and a last write on the
       frame-start edge is part-way.
     - text; rule mutants R1 to R3 in ``tb/README.md`` section 9.5 (R3
       is the last write on the edge)
   * - DR-79
     - That two commits never overlap is not shown.
     - medium
     - 6.3 gives the argument: a packet line takes at least 7 words, the
       commit before it at most 8 CORE_CLK cycles.
     - text only
   * - DR-80
     - Resets and dropped frames are missing from the rule.
     - medium
     - 6.3 states ``rst_n`` (reset values, waiting packets dropped) and
       ``pclk_rst_n`` (shadows and waiting packets kept), citing 8.1.
     - text; the after-reset case of ``test=pairs``
   * - DR-81
     - Words 2 and 3 wording: word 2 holds flags, and bit 3 is of this
       frame start only.
     - low
     - Rewritten in 5.2.
     - text only
   * - DR-82
     - Word 3 "good packets committed" reads as "in force".
     - low
     - 5.2 says that word 3 counts good packets received, those deferred
       included.
     - text only
   * - DR-83
     - Release statements: a 1 does identify a release 1.4 part, and
       "always" and "from 1.3 on" leave earlier releases open.
     - low
     - 5.2 and 6.3 corrected: every release loads this way, the RTL being
       unchanged from 1.0 to 1.4, and only a 1 tells the release.
     - text only
   * - DR-84
     - Host guidance: "its last packet", a rule in lines, and a packet of
       unmapped writes.
     - low
     - 6.3 and 6.4 corrected; a packet of unmapped writes is still good and
       still commits.
     - text only
   * - DR-85
     - Specification 9.6 reverses the arrangement of section 9, in which
       the released RTL stays in ``rtl/``.
     - high
     - The departure is stated in 9.6 with its reason: the next build is
       of every layer and must start from the function in the masks. The
       released RTL stays recoverable by ``make`` and is held to checksums.
     - ``make base-sources`` (``runs/rtl-1.3.sha256``), ``make
       base-check`` in full run 24
   * - DR-86
     - The reverse patch is fragile once ``rtl/`` moves on, and "byte for
       byte" was a single comparison.
     - medium
     - ``make base-sources`` checks every copy against the release 1.3 sums
       and fails on a difference, seen once on a changed file. 9.6 says what
       to do when ``rtl/`` moves on.
     - ``make base-sources``; ``make eco-check`` for the change's netlist
   * - DR-87
     - The source of release 1.3's bench and vectors is not stated.
     - medium
     - 9.6 names them: ``tb/`` with ``tests/cases`` in release 1.3's
       configuration, and says why the corrected model leaves them
       unchanged.
     - ``make vectors-check``; CI's release 1.3 function run
   * - DR-88
     - Rebuild commands: release 1.5, why ``NUM_CORES=8``, and what ``make
       signoff`` runs.
     - low
     - 9.6 gives a table of one command per release, the chain of targets
       and the reason for the thread count.
     - text only
   * - DR-89
     - A frame start during a packet line is not covered in 6.
     - low
     - 6.3 cites 8.2: the packet is dropped with the bad length flag and
       starts no commit.
     - text; no vector cuts a packet by the frame start
       (``tb/README.md`` section 9.6)
   * - DR-90
     - With the bench as it stood, PCLK_IN (13.468 ns) and the OCLK period
       check (25.509 ns) were fixed in it, while the sign-off power run
       takes the workload at the SDC's CORE_CLK period of 7.5 ns. With
       PCLK_IN unscaled the output FIFO would need about 316 entries and
       underrun some 600 pixels into each 1920-pixel row, and the OCLK check
       would fail, so power, IR drop and clock power could not be judged.
     - high
     - PCLK_IN, OCLK and every constant that derives from a period follow
       ``+period_ns`` at release 1.5's ratios, and nothing else in the bench
       changes. ``design_133.json`` gives the grade's clocks (specification
       10.1).
     - every run at 8.503 ns printing what release 1.5's printed; the twelve
       runs at 7.5 ns in ``signoff/ribwort_rmsc_133.toml``; its power and
       IR checks
   * - DR-91
     - Release 1.5's worst setup-type slack at the slow corner is the
       recovery from the core reset synchronizer to a fused-row register,
       +0.269 ns at 8.503 ns, so about -0.73 ns at 7.5 ns, and it appears
       only after the clock tree and hold repair.
     - high
     - Reset release was a named class of the timing read, and the freeze
       gate was judged after the tree. The release met it through the
       flow's repair after the tree (+0.466 ns in trial G1). A release
       stage per unit was built and taken out, because two of its mutants
       cannot be caught by any run (specification 10.4).
     - trials G1 to G3 and R1 (``runs/grade-133-1.rst``); recovery slack in
       the grade's sign-off; ``test=resets``
   * - DR-92
     - The plan budgeted the SRAM read from the 6.73 ns end of the macro's
       clock to output and offered early macro clocks, but the read
       measured at placement takes about 7.34 ns, about +0.16 ns at 7.5 ns,
       and early macro clocks are limited by the skew script, which counts
       the ``A_CLK`` pins.
     - medium
     - The read is budgeted from the measured path: -0.088 ns after the tree
       in trial G1. Each SRAM clock pin stands up to 0.15 ns before its read
       registers but never before the earliest leaf, so it stays inside the
       sinks' spread. The read stays single-cycle (specification 10.5).
     - trial G4 after the tree; the grade's sign-off setup;
       ``scripts/clock_checks.tcl`` skew with the ``A_CLK`` pins
   * - DR-93
     - Datasheet 3.1 allowed a late OCLK falling edge of half a core cycle
       - 2.0 - 1.0 - 0.5 ns, 0.75 ns at 8.503 ns but 0.25 ns at 7.5 ns, while
       the measured lag of 0.372 ns comes from the ``core_clk`` pad and does
       not scale. The kept 47.06% to 52.94% and the fixed 0.75 ns of the
       duty check would pass a chip whose own budget no longer holds.
     - medium
     - The guarantee is derived again per grade (11.25 ns within 0.25 ns at
       speed grade 133), the check takes its tolerance from the OCLK period,
       and the divider's falling-edge clock leads by 0.30 ns to cut the lag
       (specification 10.6, datasheet 3.1).
     - ``scripts/port_checks.tcl`` duty at both corners; the serializer
       window pin by pin
   * - DR-94
     - Five CI steps rebuilt release 1.3 from ``rtl/`` through ``make
       base-sources``, whose reverse patch and sums fail on any RTL edit,
       so CI would fail on the first grade change and would never place the
       grade.
     - medium
     - CI moved to the grade in the commit of its first RTL change: lock,
       design, bench, mutants and coverage of the grade's configuration,
       the bench at 8.503 ns, and the grade's flow through placement with
       its checks. Releases 1.3 to 1.5 are rebuilt at their release commits
       (specification 9.6).
     - CI on every landing; the README's rebuild commands
   * - DR-95
     - The divider's lead moves OCLK's falling edge earlier at every corner.
       At the fast corner the edge was already 0.115 ns early, so the lead
       adds to that error, and a lead sized for the slow corner (0.30 ns)
       can push the fast corner past the 0.25 ns of speed grade 133.
     - high
     - The lead must meet both corners: 0.372 - L and 0.115 + L/2 under
       0.25 ns. The trim reached 0.341 ns against release 1.5's 0.109 ns,
       measured at both corners with OCV by the port check, which judges
       the high time at both (specification 10.6).
     - ``scripts/port_checks.tcl`` duty at both corners in the grade's
       sign-off run
   * - DR-96
     - The early budget of the duty table (setup side, 2.5 ns) is derived
       wrongly: OCLK_Q rises from the same falling-edge register that ends
       OCLK's high phase, so an early falling edge brings the rising bank's
       change closer after OCLK's rising edge, and the budget is the hold
       side's T/2 - 3.5 ns in both directions.
     - low
     - Specification 10.6 and datasheet 3.1 give one budget for both
       directions with the mechanism, and the port check takes it from the
       period. The guarantees stand (0.25 ns and 0.75 ns).
     - ``scripts/port_checks.tcl``; the serializer window pin by pin
   * - DR-97
     - Datasheet 3.1 allowed PCLK_IN slower than the table. A grade 133 die
       on a release 1.5 board with a 74.25 MHz sensor clock needs 316 pixels
       stored at a row's start against 128, and even 0.7% slow underruns at
       the reset ``LINE_DELAY``.
     - high
     - Datasheet 3.1 pairs PCLK_IN and CORE_CLK as in its table, each within
       200 ppm, and says that a 74.25 MHz sensor runs either die at
       117.6 MHz and speed grade 133 needs 84.18 MHz.
     - ``test=latency`` at +200 and -200 ppm at both grades
   * - DR-98
     - The read budget at 7.5 ns: section 5 still gave 1.2 ns, which holds
       only at 8.503 ns; at 6.73 ns and 5% derate about 0.18 ns is left, and
       a trim count rounded from one step left four SRAM pins only 0.05 ns
       ahead.
     - medium
     - Sections 5 and 10.5 give the budget at both periods. The SRAM trim
       goes in one buffer at a time, measured, and leaves each pin 0.09 to
       0.19 ns ahead (0.099 to 0.187 ns in trial G5). The extracted read
       slack stands in section 10.8.
     - trial G5; the grade's sign-off setup
   * - DR-99
     - Rounding can put an SRAM clock pin ahead of the earliest leaf, which
       takes from the skew headroom of 0.098 ns.
     - low
     - The SRAM pins are meant to be the earliest CORE_CLK sinks, by up to
       about 0.1 ns, and the skew check counts them. The skew at sign-off
       is in section 10.8.
     - ``scripts/clock_checks.tcl`` at both corners
   * - DR-100
     - Sections 10.8 and 10.9, which other sections cite, did not exist:
       no extracted slack by class, no measured OCLK edges, no release
       commit.
     - medium
     - Both were written from the grade's recorded run.
     - text; the grade's recorded run
   * - DR-101
     - The older releases' rebuilds need the grade's limits file where the
       lock check compares locked files.
     - low
     - Section 9.6 says so and why it changes no build input.
     - text
   * - DR-102
     - "The enables decode a register" is not true of a commit's first
       write: ``good_now`` is combinational from the FIFO's word and reaches
       every shadow clock gate.
     - low
     - Section 10.3 says so. The gating checks of that path are reported with
       the other classes in section 10.8.
     - the grade's sign-off setup (clock gating checks)
   * - DR-103
     - Datasheet 5.1's ``LINE_DELAY`` + 6 to + 9 cycles is a spread of three
       cycles, a whole OCLK period, against the two it promises, and 201
       underran once in 30 rows at 117.6 MHz.
     - low
     - 5.1 gives + 6 to + 8.1 cycles, as measured, and section 10.7 gives
       the window as 202 to 240 at 117.6 MHz.
     - ``make pipeline-figures``; ``test=latency``
   * - DR-104
     - The 27.2 mW clock power target stands in no limits file, so nothing
       judges it.
     - low
     - ``make clock-power`` judges it (``--limit-mw 27.2``) and runs in
       ``make signoff``; it fails on a lower limit.
     - ``make clock-power`` in the grade's recorded run
   * - DR-105
     - A test started at the request, when no frame is in flight, lasts
       about 2.96 line periods, while a packet may end 24 words before the
       frame start, so a request in the last packet drops the next frame.
     - high
     - The test starts after the last line-buffer access of the first frame
       that starts after the request (specification 11.4), and section 11.5
       derives the least vertical blanking that drops no frame.
     - ``test=memtest``: the request in the last packet before a frame start
       at a blanking that drops none and at one that drops one
   * - DR-106
     - The status collectors are copied and cleared at every frame start, so
       a frame dropped for the test would lose the report of its blanking's
       packets, and the frame number would skip.
     - medium
     - A dropped frame's start is treated as if it had not come: no shadow
       load, no frame number, collectors neither copied nor cleared
       (specification 11.4).
     - ``test=memtest``: a bad packet and a request in the blanking before a
       dropped frame, reported in the next status line
   * - DR-107
     - At the full rate the test draws about 87 mW in the macros at
       133.33 MHz, and the grid's worst current density, 62.8% of the LEF
       limit in the workload, scales to about 167%.
     - medium
     - IR drop and current density were computed with the test's activity on
       release 2.0's database, the grid strengthened where needed, and the
       rate chosen from the strengthened grid (specification 11.9).
     - ``make memtest-grid`` on release 2.0's database; the test-activity
       step of ``make checks`` in the release's recorded run
   * - DR-108
     - 1,500 to 2,500 new cells fill 54% to 58% of release 2.0's free area,
       so a trial on release 2.0's outline reads congestion at the wrong
       density.
     - low
     - The outline is fixed again at 52% from the start (specification
       11.8), on the same pins, edges and pin order, and the first trial is
       built on it.
     - ``scripts/utilization.tcl``; trial T1 (``runs/memtest-1.rst``)
   * - DR-109
     - ``A_BIST_EN`` has no check in the macro's Liberty while the model
       switches clock, enables, address and data on it, so a broadcast
       enable, or a reset or ``test_mode`` edge in mid-test, changes it
       inside the enables' setup window unseen.
     - low
     - ``A_BIST_EN`` comes from a register in each collar at the pin,
       changes only with the macro idle a cycle on each side, and its path
       is bounded by ``set_max_delay`` with its reason (specification 11.1).
     - the bounded path in the sign-off timing; ``test=memtest`` resets in
       mid-test with the next frame checked
   * - DR-110
     - While the test waits for a frame's end, each new frame start moves
       it to that frame's end. With frame starts less than 4L + W + 23
       words after the last line start (horizontal blanking under 23 words
       at the least vertical blanking) the test never starts, and no status
       bit shows the waiting request.
     - high
     - Specification 11.4 and datasheet 9.2 state the blanking that a test
       needs and that the request waits, unseen, until one comes or
       ``rst_n``.
     - text; ``test=memtest`` (request while a test waits)
   * - DR-111
     - A kept frame start without lines copies and clears bit 11 of word 9
       and word 10, so the next status line reads 0 there, against their
       definition "since the previous status line".
     - high
     - Specification 11.6 and datasheet 9.3 define both since the previous
       kept frame start, equal to the previous status line for frames that
       keep the sensor timing, and warn of frames without lines.
     - ``test=memtest`` (the pin-level window measurement relies on it)
   * - DR-112
     - "Accepts one dropped frame" is wrong for short frames: the window of
       6,468 words drops four or five 64x16 frames of 1,600 words.
     - medium
     - Specification 11.5 and datasheet 9.2 and 9.3: every frame whose
       start falls in the window is dropped, one at 1080p30 timing.
     - text; ``test=memtest`` (a blanking that drops frames, counted in
       word 10)
   * - DR-113
     - The stated ratio bounds 0.6313 to 0.6314 do not cover PCLK_IN at 200
       ppm either way (0.6312 to 0.6316).
     - medium
     - Specification 11.5 shows both bounds hold at 200 ppm through their
       margins (B needs 4L + W + 6,494, and every word up to 4L + W + 6,487
       is dropped).
     - text
   * - DR-114
     - Frame starts from 4L + W + 23 to 31 words after the last line start
       reach the core inside the window and are dropped, while the text
       said every frame before 4L + W + 32 starts before the test.
     - medium
     - Specification 11.5 gives the test's start (4L + W + 24.0 to 24.6
       words) and the bounds: processed up to + 21, dropped from + 23.
     - text
   * - DR-115
     - Two ``MEM_TEST`` writes in one packet: the datasheet's "later write
       wins" gives the second INJECT, the specification the first.
     - medium
     - Datasheet 8.2 makes ``MEM_TEST`` the exception: the first write of 1
       is taken and later writes are ignored.
     - ``test=memtest`` (two requests in one packet)
   * - DR-116
     - A ``MEM_TEST`` write that commits after frame n's start, in a long
       packet ending shortly before it, moves the test to frame n + 1, and
       a host following the datasheet loses frame n + 2.
     - medium
     - Datasheet 9.3 asks for the packet to end at least 24 words before
       the frame start (section 6.4) and says what happens otherwise.
     - text; ``test=memtest`` (request 24 and 40 words before a frame
       start)
   * - DR-117
     - No outcome was given for a request on the window's closing edges,
       ``input_ok`` low in the start cycle, and a dropped frame start
       during a packet line or a commit.
     - medium
     - Specification 11.7 and datasheet 8.2 give each, by edge.
     - text; RTL (``rmsc_memtest``, ``rmsc_config``)
   * - DR-118
     - "The sequencer's registers update only in the test window" cannot
       hold: its state, request and status registers change at requests,
       frame starts and the test's end.
     - medium
     - Specification 11.1: only the collars and the March counters are
       gated by the window.
     - synthesis clock gates (``flow/reports/1_synth_cells.txt``)
   * - DR-119
     - Section 6 still gave release 2.0's die, core and region widths, and
       the new width's rule was not written as computed.
     - medium
     - Section 6 gives the 2730.9 um die, the 2040.48 um core and the built
       regions of this outline, and 11.8 the area rule and the utilization.
     - ``make check-placement``; ``scripts/utilization.tcl`` in the
       recorded run
   * - DR-120
     - Every grid figure under the test was computed on release 2.0's die,
       and section 11.2 cited the wrong section for them.
     - medium
     - The ``memtest_grid`` step of ``make checks`` runs on the release's
       own database at both grades, and specification 11.9 gives its
       figures.
     - ``make checks`` in the recorded run
   * - DR-121
     - Section 10.6's linear estimate puts the lead of 0.434 ns past its
       own range (0.12 to 0.27 ns) and predicts a fast-corner edge over the
       budget.
     - low
     - Section 10.6 says the measured edges, not the estimate, judge the
       trim.
     - ``scripts/port_checks.tcl`` duty at both corners

9 Review of the release 2.2 production test
===========================================

The plan of release 2.2 (stuck-at patterns, the ``capture`` mode and the
observe registers) was reviewed before design work with the requirements,
the plan, specification sections 2.1 to 2.3 and the shift constraints of
release 2.1 (DR-122 to DR-125). Its new text, specification 2.3, 5.1 and
12, interface datasheet 3.4 and 10, ``constraints/capture.sdc`` and the
ATPG record ``doc/atpg.rst``, was then read once against the requirements
alone (DR-126 to DR-137), by a reader who saw no code and recomputed the
record's figures from the text. The table gives each finding with its fix
and what covers it.

.. list-table:: Findings on release 2.2
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-122
     - A register group behind a clock gate whose enable is a pixel valid:
       in about half the CORE_CLK patterns the gate is closed, and a view
       that captures D would mismatch on every good die.
     - high
     - The view gives a register behind a gate ``(E | TE) ? D : Q``
       (specification 12.4).
     - ``make pattern-sim`` on every pattern; gate-enable faults in the
       ``make pattern-faults`` sample
   * - DR-123
     - Test coverage that subtracts every fault the generator cannot test
       would hide the faults blocked by ``test_mode``, ``scan_en``, the
       resets and the macros, and a cut view leaves out the chain's own
       pins and the clear pins.
     - high
     - Classes as in specification 12.5: ATPG-untestable faults count
       against test coverage, the chain test is credited by fault
       simulation, and two reset patterns close the file.
     - coverage report by class (``make patterns``); reset patterns in
       ``make pattern-sim``
   * - DR-124
     - ``A_ADDR[4]`` of ``u_fused2`` stuck at 0 is reached by neither scan
       nor the memory self-test, and aliases half of each fused row.
     - high
     - Observe registers with XOR trees on every macro's address, data and
       enables (specification 5.1 and 12.6).
     - coverage of the observe trees; observe registers in the
       ``make pattern-faults`` sample; macro input setup slack before and
       after in ``runs/full-36.rst``
   * - DR-125
     - A serial gate-level pass of every pattern would take hours, and the
       fault sample would repeat it for every fault.
     - medium
     - Every pattern in parallel mode, a few serially, each sampled fault
       only with its credited pattern.
     - run times of ``make pattern-sim`` and ``make pattern-faults`` in the
       recorded run (full run 36)
   * - DR-126
     - No vector expects ``oclk`` high: it follows ``core_clk`` in test mode
       and is strobed only with the clocks low, so a stuck-at 0 on the test
       clock mux or the ``oclk`` pad passes every pattern.
     - high
     - Not fixed in release 2.2. A strobe of ``oclk`` inside a pulse needs a
       second strobe time in the file, the pattern simulation and the
       coverage accounting. The faults stay in the fault list, and the
       coverage report shows their class.
     - open item in the README
   * - DR-127
     - The gates between the observe taps and the macro pins (``enable``
       and ``write`` gated by ``test_mode`` into ``A_MEN``, ``A_WEN`` and
       ``A_REN``, and any buffer after a tap) are observed by nothing, and
       a fault on the macro pin's own branch is not a logic-cell pin.
     - high
     - A tap buffer at every ``A_ADDR`` and ``A_DIN`` pin drives only the
       pin and the observer on a net that no repair may touch
       (``flow/observe_taps.tcl``), so no cell stands between a tap and its
       pin. The enables gated by ``test_mode`` stay unobserved and count as
       ATPG-untestable, against test coverage, and the pin branches of the
       macros are outside the fault list (specification 5.1, 12.5, 12.6).
     - ``scripts/check_taps.tcl`` in ``make checks``; coverage report by
       class (``runs/observe-taps-1.rst``)
   * - DR-128
     - Faults whose only observable load is cut from the generator's view
       (the SRAM-loaded registers' inputs, the deselected legs of the
       test-mode muxes) could be filed as untestable and leave the
       denominator.
     - medium
     - A fault is untestable only when the SAT proof fails with every
       input free and the macros' inputs observed; otherwise it is
       ATPG-untestable.
     - coverage report by class; the untestable fault run by
       ``make pattern-faults`` as its bad input
   * - DR-129
     - The generator targets faults of its two-input gates, not the cell
       pins that the coverage counts, so a branch fault on a multi-fanout
       net is caught only by chance.
     - medium
     - The coverage accounting simulates every cell-pin fault on the
       patterns and reports the undetected ones as their own class.
     - coverage report by class
   * - DR-130
     - ``scan_en`` is held by case analysis in every mode, so no check
       bounds its net, a repair chain of about 70 buffers (33.2 ns at the
       slow corner on release 2.1).
     - low
     - A designed tree (``flow/scan_enable_tree.tcl``), and the datasheet
       gives ``scan_en`` at least 60 ns before a pulse.
     - the tree's report at the clock tree stage; the protocol check of
       ``make pattern-sim``
   * - DR-131
     - The record's test time counted 1,767 vectors a pattern where the
       file has 1,768.
     - low
     - Test time is taken from the file's vector count of the recorded
       run.
     - ``build/patterns/summary.txt`` of the recorded run (full run 36)
   * - DR-132
     - Neither the reset patterns' release-to-pulse time nor a recovery
       check in ``capture`` was given.
     - low
     - Specification 12.3: the release comes 100 ns before the unload's
       first pulse, against the 40 ns bound of the reset paths.
     - protocol check of ``make pattern-sim``
   * - DR-133
     - Every SRAM-loaded register is masked in every pattern, wider than
       "only where the simulation gives an unknown".
     - low
     - Specification 12.4 and datasheet 10.3 state the masking as built.
     - text
   * - DR-134
     - Generation in parts of 8,000 gates gave 310 more patterns than parts
       of 20,000, about 22 ms more on every die.
     - low
     - Parts of 20,000 gates (``PATTERNS_GATES``).
     - pattern count in the recorded run (full run 36)
   * - DR-135
     - The datasheet gave the serializer pins as valid 20 ns after the
       clock edge, which the bound from the register's clock pin does not
       show.
     - low
     - Datasheet 10.2 gives them as valid at the strobe, 35 ns after the
       pulse.
     - ``capture`` timing in sign-off
   * - DR-136
     - The datasheet's chain table was release 2.0's.
     - low
     - Datasheet 3.4 gives the chains of release 2.2.
     - ``make scan-sim`` in the recorded run (full run 36)
   * - DR-137
     - The crossing exception of ``capture`` rests on the protocol (one
       clock per capture, controls static through pulses), which the
       parallel simulation did not check.
     - low
     - ``make pattern-sim`` holds every vector to the protocol and fails
       on a file that breaks it.
     - ``make pattern-sim``; ``tests/cases/bad_pattern_sim_protocol.sed``

10 Review of the release 2.3 power recovery
===========================================

The plan of release 2.3 (a power account of release 2.2, the macros' access
energy counted, the scan outputs gated with ``test_mode`` and a core power
target) was reviewed before design work with the requirements, the plan,
release 2.2's records, its sign-off configuration, workload, clock power
script and clock gate flow, and the kit's SRAM and clock gate Liberty
(DR-138 to DR-142). Its new text, specification 5, 7 and 13, the account
``runs/power-account-1.rst``, the changed RTL, constraints and flow and the
power windows, was then read once against the requirements alone (DR-143 to
DR-153), by a reader who ran no tool and recomputed the figures from the
text. The table gives each finding with its fix and what covers it.

.. list-table:: Findings on release 2.3
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-138
     - A fixed ``[power] macro_mw`` value a macro kind, added on top of the
       command's own figure and missing from ``power/instances.tsv``, would
       hide a saved read, change the measure between releases and stop the
       clock power script's cross-check.
     - high
     - Core power is the project's own figure with each instance's counted
       access energy (specification 13.1). The entries are this release's
       count less the command's share, derived again by ``make
       power-account``, and the clock power and power split scripts add
       them before their cross-checks.
     - ``make macro-access`` on both releases, checked against the passes
       of specification 4.1; ``make clock-power`` on a sign-off folder of
       release 2.2 with entries (``runs/power-account-1.rst``)
   * - DR-139
     - Flush rows and blanking are 45% of the workload and 4% of a 1080p30
       stream, so a saving outside the window rows would count ten times.
     - high
     - Core energy per 1080p30 frame from six fixed windows weighted by a
       frame's line counts (specification 13.2).
     - ``make power-windows power-account`` on both final databases
   * - DR-140
     - A gate copy without its buffer reaches its registers about 0.1 ns
       early against 0.043 ns of skew headroom.
     - high
     - Every copy keeps its buffer and at most eight registers within
       100 um; the copies are packed, the buffers stay.
     - trials at the tree stage (``runs/power-levers-1.rst``): skew, trims,
       clock power, hold at the ``A_DIN`` pins
   * - DR-141
     - Coverage held to a rounded 96.99% fails an unchanged netlist, and
       every new gate copy adds an ATPG-untestable fault.
     - medium
     - The undetected and ATPG-untestable faults are held by class, each
       new one listed by cause.
     - coverage by class of ``make patterns`` against release 2.2's
   * - DR-142
     - Without its buffers behind the gates release 2.2 would fill 50.8%
       of its outline, below the 52 +- 1% band.
     - medium
     - The factor to placed area was measured on a trial through the tree
       stage and the outline fixed again at 52% (2733.3 um) with the
       utilization script and the supply sources; the die stays within the
       area ceiling of the locked limits.
     - ``scripts/utilization.tcl`` and the CI floorplan check on the trial
       and the recorded run
   * - DR-143
     - Each window lasts the workload's line period of 26.135 us, but was
       priced over a 1080p30 line of 29.630 us, so one interior line's
       327.75 nJ of accesses counted as 371.59 nJ.
     - medium
     - Each line is its window plus 3.495 us of blanking at the idle
       window's power (specification 13.2); release 2.2's frame is
       1.9067 mJ, not 1.9690 mJ.
     - ``make power-account``; ``runs/power-account-2.2.rst``
   * - DR-144
     - The IR entries are whole-workload means, so an interior line's
       macro current is under-carried in the IR solve, and one entry a
       kind cannot tell raw from fused macros.
     - medium
     - Stated in specification 13.1. The sign-off command judges the IR
       limit on the whole workload. ``make ir-interior`` solves the drop
       and the current density again at the interior line's currents, each
       macro at its own count in that line. On full run 43's database it
       gave 0.67% on VDD and 0.56% on VSS, against 0.54% and 0.46% for the
       workload.
     - ``make ir-interior`` (in ``make signoff``); it fails on
       ``tests/cases/bad_ir_interior_events.sed``
   * - DR-145
     - Core power did not say whether the entries sit in the macro group,
       and dropped the macros' other pins and leakage with it.
     - medium
     - Core power removes the command's own access energy (the product of
       the duties, from each run's activity) and the entries, and keeps
       the rest of the macro group (specification 13.1). The command
       counts the entries in its macro group and total.
     - sign-off power of release 2.2 with entries: 64.045 mW against
       58.045 mW, the same core power (``runs/power-account-1.rst``)
   * - DR-146
     - Release 2.3 moves its east pads 24 um west after the RTL freeze.
     - none
     - No change: the plan fixes the outline again at 52% before the
       freeze, with the pins, edges and pad order kept and the die within
       its area ceiling.
     - CI floorplan check
   * - DR-147
     - The south VDD source at 1139.49 um looked 87.5 um off its pad's
       80 um grid.
     - none
     - No change: the pad ``u_pad_vdd_s1`` stands at 1087 um, and its
       nearest ring stub is the source, as printed by
       ``scripts/supply_sources.tcl``.
     - text
   * - DR-148
     - The read register's functional enable came after the ``test_mode``
       gate, so its stuck-at 0, which freezes the read data in operation,
       could not be tested.
     - low
     - The functional read is taken from the wrapper's enable ahead of the
       gate (specification 13.3).
     - coverage by class of ``make patterns``; the bench
   * - DR-149
     - The greedy packing can leave more copies than halving for some
       gates, for example four sinks in a 120 um spread.
     - low
     - Each gate keeps the packing with fewer groups of the two.
     - copy count at the tree stage (``runs/power-levers-1.rst``)
   * - DR-150
     - The account called 696 wrapper registers read registers; only 576
       are.
     - low
     - Corrected: 576 read, 110 observe and 10 other registers.
     - text
   * - DR-151
     - The interior saving needed was given as the frame mean.
     - low
     - The account gives the interior window's saving (about 6.8 mW).
     - text
   * - DR-152
     - About 5% of the timer's macro figure was not explained by the read
       and write conditions.
     - low
     - It is the conditions with ``A_MEN`` low, which the duty product
       gives a probability and the design never makes.
     - ``tests/cases/macro_when``
   * - DR-153
     - The text said every unused read shows as a mismatch, counted both
       clock pins, and placed the idle window at a line start.
     - low
     - Specification 13.1 and 13.2 corrected.
     - text

11 Review of the output recovery change
=======================================

The change that brings the output side back in step at every frame, holds
the ``LINE_DELAY`` window at any phase and gives the CORE_CLK units an
``input_ok`` that falls on a clock edge (commit ``8c4b052``) was reviewed
after its RTL was written, by a reviewer who had no part in it, with the
requirements, interface datasheet sections 4, 5, 7 and 8.1, specification
sections 2.2, 4.3, 4.4 and 10.7 and the changed RTL. The reviewer worked
cases in unit simulations of their own and found two faults, both mended in
commit ``62d6fa5`` before the layout run that counts (full run 40 was
stopped for them). The table gives each with its fix and what covers it.

.. list-table:: Findings on the output recovery change
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-154
     - After ``pclk_rst_n`` falls the input FIFO's read side reads on for 1
       to 3 CORE_CLK cycles, while the write side, reset at once, rewrites
       entry 0 on every PCLK_IN edge. In 36 to 52 of 400 resets a seed the
       core took the newer word in place of an unread one, once sampling an
       entry 0.03 ns after it changed.
     - high
     - The write side's synchronizer takes ``pclk_rst_n`` as data and holds
       its output one edge longer, so the write side resets on the third or
       fourth PCLK_IN edge, after the read side has stopped.
     - recovery bench, word-order probe in ``pclk_resets`` (eight seeds,
       100 resets each)
   * - DR-155
     - A legal 16x8 frame at ``LINE_DELAY`` 239 followed at the least
       blanking by a frame with a 4-word line period: the new frame's
       starts fill the queue, and dropping the oldest start removed the
       legal frame's rows 4 to 7 and its last-row mark.
     - medium
     - A start less than 48 cycles after the last queued one is not queued.
       Legal starts are at least 49 cycles apart, so the queue never fills.
     - recovery bench, ``start_queue_16`` and ``start_queue_32``

The reviewer also worked, without a failure, 168 legal sequences (widths 16
to 480, ``LINE_DELAY`` 201, 220 and 239, 0 and 400 ppm either way, changing
windows, frames with extra lines, back-to-back frames at the least
blanking), 270 sequences of a broken frame followed by legal ones, the FIFO's
pass-through, wrap and alignment counts, the release of both resets, and
test mode.
