.. ============================================================================
.. integration.rst : notes for chip and board integration
.. ============================================================================

=================================
ribwort-rmsc integration notes
=================================

1 Package and board
===================

ribwort-rmsc is a whole die with its own pad ring, seal ring and fill. The
sensor connects to the west edge and the serializer to the east edge, so the
two parallel buses leave the die on opposite sides without crossing. The
oscillator, both resets and the test pins are on the north and south edges.

The serializer outputs drive 10 pF each with 30 mA pads. Two IOVDD/IOVSS pairs
on the east edge, one next to ``oclk``, carry the current of the 15 outputs
that can switch together. Route ``oclk`` and the 14 data and sync lines with
matched lengths, because the interface window of the interface datasheet
(section 3.3) is stated at the pins. The window and the switching spread are
met into 10 pF a pin. The sensor's data and sync edges must be 1.0 ns (10% to
90%) or faster at the pins, because the chip's data-minus-clock spread is
stated for that edge (section 3.2).

Speed grade 133 (releases 2.0 to 2.2) has the pins, pad edges and pad
order of release 1.5, so a board laid out for release 1.5 takes it; the die
of release 2.1 is 68.8 um wider and that of release 2.2 a further 26.4 um,
with the same pad pitch and order. Its clocks must be
paired as the interface datasheet's section 3.1 gives them: CORE_CLK at
133.33 MHz with an 84.18 MHz sensor clock, or the same die at 117.6 MHz
with a 74.25 MHz sensor clock, each within 200 ppm. A 74.25 MHz sensor
clock with a 133.33 MHz oscillator underruns the output FIFO on every row
wider than about 780 pixels.

2 Supplies and power
====================

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) on six VDD/VSS pad pairs,
three on the north edge and three on the south edge, which feed a core ring
and a TopMetal1/TopMetal2 mesh. The I/O ring runs from IOVDD at 3.3 V on
five IOVDD/IOVSS pairs, one on each edge and a second on the east edge
among the serializer pads. The table gives the figures of full run 36
(release 2.2 at 133.33 MHz), full run 33 (release 2.1) and full run 20
(release 1.3 at 117.6 MHz) on the workload run (1080p30 line timing, full
1920-pixel lines, at each grade's clocks) at the typical corner.

===========================  =======================  =======================  ======================
Figure                       Full run 36, 133.33 MHz  Full run 33, 133.33 MHz  Full run 20, 117.6 MHz
===========================  =======================  =======================  ======================
Core and pad power           58.0 mW                  54.2 mW                  48.3 mW
of which the clock tree      24.2 mW                  26.1 mW                  23.7 mW
of which the pads            14.7 mW                  9.4 mW                   8.3 mW
Static IR drop, VDD / VSS    0.57 / 0.48 %            0.56 / 0.48 %            0.56 / 0.50 %
Grid current density, worst  20.0% of the LEF limit   17.5% of the LEF limit   45.1% of the LEF limit
===========================  =======================  =======================  ======================

Of release 2.2's pad power, 5.2 mW is ``scan_out[4]``, which follows a
register that changes with every sensor word (section 5).

While the memory test of section 5 runs, the core of release 2.2 draws about
130 mW at 133.33 MHz, 87.35 mW of it in the macros at one access a cycle, by
the kit's typical Liberty for the macros and the workload's activity for the
rest; the grid then reaches 52.0% of the LEF limit and drops 1.55% on VDD
and 1.29% on VSS (full run 36, ``make checks``, step ``memtest_grid``;
release 2.1: 39.0%, 1.53% and 1.29%). The
test lasts 76.8 us, and the module's core supply should hold that load.

The pad power is that of the workload's output activity into the 10 pF
loads of the constraints. With every serializer output toggling at each OCLK
edge, the loads alone would take about 64 mW from IOVDD at 117.6 MHz
(10 pF, 3.3 V and 39.2 million full cycles a second on 15 pins) and 73 mW at
133.33 MHz, and about half that with random data.

The core holds decoupling cells at the clock leaf level and in the densest
logic (specification, section 6.2). Their capacitance between VDD and VSS
was simulated with ngspice on the kit's transistor netlists and device
models at each corner (``scripts/decap_capacitance.py``, small-signal at
10 MHz with the cell biased at the supply). The table gives the figures.

==================  =======  =======  =======  ========  ===========================
Cell                Slow fF  Typ fF   Fast fF  Area um2  Leakage, slow / typ / fast
==================  =======  =======  =======  ========  ===========================
``sg13g2_decap_4``    17.07    17.92    18.62      7.26  0.09 / 0.33 / 1.11 nA
``sg13g2_decap_8``    33.77    35.47    36.87     12.70  0.19 / 0.67 / 2.26 nA
==================  =======  =======  =======  ========  ===========================

The areas are those of the kit's LEF (``sg13g2_decap_8`` is seven sites
wide and has two gate fingers, hence its higher capacitance per area). The
kit's model gives the same capacitance from 1 MHz to 100 MHz, since it has
no gate resistance. The table gives the decaps and filler of full run 36,
counted in its final DEF.

==================  =======  ============  =================================
Cell                Count    Area um2      Capacitance, slow / typ / fast
==================  =======  ============  =================================
``sg13g2_decap_8``   11,805       149,933  398.7 / 418.7 / 435.3 pF
``sg13g2_decap_4``    3,871        28,094  66.1 / 69.4 / 72.1 pF
all decaps           15,676       178,027  464.7 / 488.1 / 507.3 pF
plain filler         69,067       589,925
==================  =======  ============  =================================

The logic switches about 226 pF a cycle, the core power of full run 36
(58.04 less 14.65 mW of pads) over VDD squared times the CORE_CLK frequency
at the typical corner, so the decaps hold about 2.2 times that (release
2.1: 233 pF and 2.1 times). The
capacitance of the idle logic's own gates and wells comes on top and was not
counted. Dynamic supply droop was not analysed (section 8).

3 Start-up
==========

1. Apply VDD (1.2 V) and IOVDD (3.3 V) with ``rst_n``, ``pclk_rst_n`` and
   ``test_mode`` low.
2. Start ``core_clk`` and ``pclk_in``, and hold both resets low for at least
   110 ns with both clocks running.
3. Release the resets in either order. ``oclk`` starts toggling after
   ``rst_n`` is released.
4. Send configuration packets in the vertical blanking before the first
   frame, the last of them ending at least 24 PCLK_IN words before
   ``sen_fv`` rises. They then take effect at the next frame start, as the
   interface datasheet (sections 6.3 and 6.4) sets out.

The chip processes the first complete frame after both resets are released.
Its output frame starts with a status line that reports the registers in
force.

4 Configuration
===============

The chip has no read path. A host confirms a configuration from the status
line of the next output frame: words 4 to 7 hold the registers in force, and
words 2 and 3 the error flags and the count of good packets. A packet that
was flagged is dropped whole and can be sent again in the next blanking.

5 Test
======

In scan shift ``test_mode`` and ``scan_en`` are held at 1 and both clock pins
run at 25 MHz. ``test_mode`` bypasses the reset synchronizers and replaces
the divided output clocks by CORE_CLK. ``test_mode`` must be 0 in functional
operation. Every register of the design is on one of five chains, as the
table lists for releases 2.0, 2.1 and 2.2 (full run 36). The
unused spare registers of section 7 are on none.

=====  =========  ======================  ======================  ======================
Chain  Clock      Registers,              ``scan_in`` pin         ``scan_out`` pin
                  2.0 / 2.1 / 2.2
=====  =========  ======================  ======================  ======================
0      CORE_CLK   1,680 / 1,764 / 1,792   ``scan_in[0]``          ``scan_out[0]``
1      CORE_CLK   1,681 / 1,765 / 1,792   ``scan_in[1]``          ``scan_out[1]``
2      CORE_CLK   1,680 / 1,765 / 1,792   ``scan_in[2]``          ``scan_out[2]``
3      CORE_CLK   1,681 / 1,765 / 1,793   ``scan_in[3]``          ``scan_out[3]``
4      PCLK_IN    180 / 180 / 180         ``scan_in[4]``          ``scan_out[4]``
=====  =========  ======================  ======================  ======================

The chains are stitched by location in each build, so their order is that of
``build/flow/reports/5_scan_chains.txt`` of the build delivered. Releases
1.3 to 1.5 have their own chains (1,675 or 1,676 registers on chain 0).

From release 2.2 on, ``make views`` delivers stuck-at patterns for the
logic as ``ribwort_rmsc.stil`` (STIL, IEEE 1450), with the chains, the
load, capture and unload procedures and the expected responses, for the
tester cycle of interface datasheet 10.2. The file holds patterns for
CORE_CLK and PCLK_IN captures, the chain test and two reset patterns, and
takes 304.1 ms a die at 25 MHz in release 2.2 (full run 36,
``doc/atpg.rst``). Those patterns do not test the macros, which the
self-test below does, and no pattern expects ``oclk`` high, so the tester
checks the forwarded clock apart.

A tester runs the file as follows:

1. Power the die, hold ``rst_n`` and ``pclk_rst_n`` high, and take the
   vectors in the file's order at 40 ns each with the timing of interface
   datasheet 10.2: inputs at 0 ns, strobe at 15 ns, a clock pulse from 20 to
   30 ns. Every procedure of the file holds ``test_mode`` at 1.
2. Run the chain test first. A mismatch there is a broken chain, and the
   die fails without the rest.
3. Run the CORE_CLK patterns, the PCLK_IN patterns and the two reset
   patterns. Each pattern's unload is compared in the next pattern's load,
   and the file ends with a load that only unloads. Compare only the bits
   that the file gives as 0 or 1: an X is not compared.
4. Run the memory self-test below and check ``oclk`` apart, since the
   patterns reach neither.

From release 2.3 on, each ``scan_out`` pin passes a gate with ``test_mode``
ahead of its pad and holds 0 while ``test_mode`` is 0, so the scan outputs
draw no power in functional operation whatever their board load. They
switch only in the two test modes, at the tester's 25 MHz, and a 10 pF load
there is within the pad's delay tables. In release 2.2 each pin followed the
last register of its chain, and ``scan_out[4]`` followed a bit of the
capture FIFO's write pointer and drew 5.2 mW into a 10 pF board load
(``runs/full-36.rst``, section 5); on boards that also take release 2.2,
leave the scan outputs open or lightly loaded, with a series resistor where
they run to a test connector.

Release 2.1 adds a self-test of the ten line-buffer SRAM macros (interface
datasheet, section 9). It runs in functional mode at the grade's clocks, and
a tester and a host run it the same way:

1. Send a good configuration packet in a vertical blanking that writes
   ``MEM_TEST`` (address 0x008) with bit 0 at 1 and bits 7:4 at 15, the
   data word pair 0x000, 0x0F1. The request is taken at the packet's
   commit.
2. Send the next frame as usual. The test starts about four line periods
   plus ``WIN_WIDTH`` words after that frame's row ``WIN_HEIGHT``-1 starts,
   once the last flush row is done, and holds the macros for 10,245
   CORE_CLK cycles (76.8 us at speed grade 133).
3. Keep the following vertical blanking at least 4 L + ``WIN_WIDTH`` +
   6,498 words long, counted from the start of the frame's row
   ``WIN_HEIGHT``-1, where L is the line period in PCLK_IN cycles. At
   1080p30 timing that is 7.83 line periods of the 46 available, so nothing
   is lost. A shorter blanking
   loses the next frame: it leaves no output frame, and status word 10 of
   the first frame after the test counts it.
4. Read status word 9 in the status line of the first frame after the test.
   Bits 11 and 10 are set, and bits 9:0 hold one fail bit per macro, all 0
   on a good part.

A production tester can also run the test ten more times with bits 7:4 at 0
to 9, which inverts one expected bit in that macro's compare, and expect
exactly that macro's fail bit each time, so every fail path of the checker
is seen to work. ``rst_n`` stops a test and clears its result, and
``pclk_rst_n`` does not. The test leaves patterns in the macros, which no
frame reads, so the first frame after a test is correct.

6 Hand-off views
================

``make views`` writes the views of release 2.2 into ``build/flow/views/``
from the final database. The views of releases 1.3 to 1.5 are built at
their release commits (the README gives each command). The table lists
them.

==================================  =============================================
File                                Contents
==================================  =============================================
``ribwort_rmsc.gds``                layout with seal ring and fill
``ribwort_rmsc.lef``                abstract of the die
``ribwort_rmsc_slow.lib``           timing model at 1.08 V, 125 C
``ribwort_rmsc_typ.lib``            timing model at 1.20 V, 25 C
``ribwort_rmsc_fast.lib``           timing model at 1.32 V, -40 C
``ribwort_rmsc.v``                  final netlist
``ribwort_rmsc_slow.spef``          extracted parasitics, capacitance x 1.12
``ribwort_rmsc_typ.spef``           extracted parasitics
``ribwort_rmsc_fast.spef``          extracted parasitics, capacitance x 0.88
``ribwort_rmsc_func_133.sdc``       functional-mode constraints, speed grade 133
``ribwort_rmsc_func_117.sdc``       functional-mode constraints, 117.6 MHz part
``ribwort_rmsc_shift.sdc``          scan-shift constraints, both parts
``ribwort_rmsc_capture_133.sdc``    scan-capture constraints, speed grade 133
``ribwort_rmsc_capture_117.sdc``    scan-capture constraints, 117.6 MHz part
``ribwort_rmsc.stil``               stuck-at scan patterns (STIL, IEEE 1450)
``ribwort_rmsc_spares.csv``         spare cells: instance, master, place,
                                    orientation, group and state (used or free)
==================================  =============================================

Each timing model is written in a session with its corner alone, from the
functional constraints without their driving cell, so that its arcs start at
the pins and the board's drivers are the integrator's. The views of release
2.2 are those of full run 36, and the timing models hold speed grade 133's
constraints. They are not signed off, because of the open items below.

6.1 Timing constraints
----------------------

The SDC views are plain SDC, written by OpenSTA from the project's
constraints on the final netlist. Each holds the values of its part, and
every clock in it is propagated, as the sign-off times them. A timer that
reads the netlist, a corner's SPEF and the view therefore needs no variable
or setting of its own. The table gives the view of each mode for each part.

=================  ===============================  ===========================  ==================================
Part               Functional mode                  Scan shift                   Scan capture
=================  ===============================  ===========================  ==================================
Speed grade 133    ``ribwort_rmsc_func_133.sdc``    ``ribwort_rmsc_shift.sdc``   ``ribwort_rmsc_capture_133.sdc``
117.6 MHz part     ``ribwort_rmsc_func_117.sdc``    ``ribwort_rmsc_shift.sdc``   ``ribwort_rmsc_capture_117.sdc``
=================  ===============================  ===========================  ==================================

The functional views clock CORE_CLK at 7.500 ns and PCLK_IN at 11.880 ns
for speed grade 133, and at 8.503 ns and 13.468 ns for the 117.6 MHz part.
OCLK follows CORE_CLK, and the sensor port's input delays and the bounds on
the clock crossings, scan inputs, resets and memory test port follow the
part's periods. Scan shift and scan capture run both clocks at 40 ns on
either part, so one shift view serves both. The two capture views differ
only in the bound on the crossings between PCLK_IN and CORE_CLK, which is
one CORE_CLK period of the part, because those wires are the functional
ones. ``make views`` checks that each SDC view is plain SDC, propagates
every clock and holds its part's CORE_CLK period.

The SDC views of earlier hand-offs, ``ribwort_rmsc_func.sdc``,
``ribwort_rmsc_shift.sdc`` and ``ribwort_rmsc_capture.sdc``, are copies of
the constraints. They propagate the clocks only in a session that sets the
Tcl variable ``clock_tree_built``, and the functional and capture copies
take speed grade 133's periods unless the environment sets
``SPEED_GRADE``. Read alone, they time every clock as ideal, without the
insertion delay of CORE_CLK, the PCLK_IN capture tree or the pad path of
OCLK, and they time the 117.6 MHz part at 133.33 MHz. Their hold slack at
the sensor port is then larger than the sign-off's, so they should be
replaced by the views above.

7 Spare cells
=============

The die of release 2.1 carries 52 groups of spare gates and registers for a fix
in metal alone (specification, section 6.1), listed in
``ribwort_rmsc_spares.csv``. Every input of a spare cell is tied low through
one of its group's four tie-low cells, except the registers' reset, which is
tied high, and every output is open. A fix moves inputs from their tie nets
to their signals and joins the outputs in new metal and vias. The spare
registers already hang on a CORE_CLK leaf of the clock tree, so a fix that
uses one adds no clock cell. Its ``RESET_B`` is joined to the reset net of
the logic that it fixes, and it joins a scan chain in metal, so the test
patterns are generated again for the new chain length. No load may be added
to the PCLK_IN capture tree. Measured from a cell's centre to a group's
centre along x plus y, every cell of the logic regions has a group within
200 um, and every cell of the corridor and the east strip within 360 um.
The spare list of the views gives each cell's state, used or free.

7.1 Releases 1.4 and 1.5
------------------------

This section concerns the dies of releases 1.3 to 1.5. Speed grade 133 is a
new die whose 48 spare groups are all free, and release 2.1's die has 52,
all free.

Release 1.4 uses six spare cells of groups g29 and g35 for the
commit-deferred flag of the status line (interface datasheet 5.2), in new
metal and vias on the base layers of release 1.3 (specification 9). The
table lists them, as ``ribwort_rmsc_spares.csv`` marks them used.

=====================  ====================  ==============================
Spare cell             Master                Use
=====================  ====================  ==============================
``spare_g29_inv_0``    ``sg13g2_inv_2``      write enable
``spare_g29_mux2_0``   ``sg13g2_mux2_1``     flag next state
``spare_g29_reg_0``    ``sg13g2_sdfrbpq_1``  flag register, scan chain 0
``spare_g29_buf_0``    ``sg13g2_buf_8``      flag across channel A
``spare_g35_aoi21_0``  ``sg13g2_a21oi_1``    flag into status word 2
``spare_g35_inv_0``    ``sg13g2_inv_2``      status word bit 3
=====================  ====================  ==============================

Release 1.5 has the same masks and database as release 1.4. It changes
the datasheet's commit rule to what every part does (interface datasheet
6.3), so a board built for release 1.4 needs no change.

The ports, pins, timing views' arcs, clock tree and placement are those of
release 1.3, and 19 nets are routed again. ``ribwort_rmsc_masks.txt`` in
the views lists each GDS layer of release 1.4 against release 1.3 with the
shapes that differ, and the masks that the change needs. A host reads the
release from the part's marking, since a release 1.4 part that defers no
packet shows the same status line as a release 1.3 part.

8 What the timing covers
========================

Sign-off timing is static timing with OpenSTA on parasitics extracted with
the kit's OpenRCX rules, in the functional and scan-shift modes, at the slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners,
with on-chip variation derates of 0.95 and 1.05 on every cell and wire, the
clock uncertainties of the interface datasheet and the board loads of its
section 3.3. The following effects are not analysed, because no tool on the
machine used computes them:

* crosstalk delay: coupling capacitance is extracted, but it is timed as
  capacitance to ground, with no change of delay from switching neighbours,
* crosstalk noise, a glitch coupled onto a quiet net,
* dynamic IR drop and its effect on delay, since only the static drop at the
  workload's average power is analysed,
* electromigration in signal wires, since only the power grid's current
  density is judged,
* variation beyond the flat derate (by distance, depth or statistics), and
  ageing,
* clock jitter beyond the stated uncertainty, and the package and board
  beyond the stated loads and drivers,
* simultaneous switching noise of the 15 serializer outputs on the east
  edge's two IOVDD/IOVSS pairs,
* the mean time between failures of the synchronizers, which are two
  registers deep,
* the scan capture mode (``test_mode`` at 1, ``scan_en`` at 0), since only
  the functional and shift modes are timed.

The SRAMs are timed on the kit's Liberty views of each corner, and reset
recovery and removal with the other checks.

The table gives the margin that full run 36 (release 2.2) left at speed
grade 133 at each corner, the worst slack of each check over the three
modes. It
is what remains for the effects above. No estimate of those effects was
made.

==========  =====================  ================  ==================  =====================
Corner      Setup or recovery, ns  Hold, ns          Sensor spread, ns   Switching spread, ns
                                                     (limit 0.8)         (limit 1.0)
==========  =====================  ================  ==================  =====================
slow        +0.113                 +0.263            0.338               0.879
typical     +1.776                 +0.146            not judged          not judged
fast        +2.349                 +0.051            0.554               0.638
==========  =====================  ================  ==================  =====================

The slow corner's worst setup slack is the SRAM read of ``u_raw3``; the
serializer outputs have +1.034 ns there and the worst recovery +1.799 ns.
The worst hold slack at the fast corner is at an SRAM's data input beside a
tap buffer. At 117.6 MHz the same die has +1.114 ns of setup at the slow
corner and the same hold slack.

9 Open items
============

The table lists what ``signoff/pending`` and the README leave open, and what
each means to the module.

==================================  ==========================================
Item                                Meaning for the module
==================================  ==========================================
``routing:top_layer``               none: the flagged shapes are the bond
                                    pads on TopMetal2, and no signal wire
                                    runs above Metal5
sensor edge                         the data-minus-clock spread holds for
                                    sensor edges of 1.0 ns or faster only
speed grade 133 margins             the SRAM read at +0.113 ns, hold at
                                    +0.051 ns, and OCLK's falling edge
                                    0.199 ns early at the fast corner
                                    against 0.25 ns
test coverage                       96.99% of stuck-at faults against the
                                    98% target; ``oclk`` and the macros
                                    are tested apart (section 5)
``scan_out[4]``                     toggles in functional operation in
                                    release 2.2 only; held at 0 from
                                    release 2.3 on (section 5)
clock pairing                       PCLK_IN and CORE_CLK must be paired as
                                    the interface datasheet's section 3.1
                                    gives them
timing not analysed                 crosstalk, dynamic droop and the other
                                    effects of section 8 rest on the margins
                                    given there
==================================  ==========================================
