.. ============================================================================
.. grade-133-1.rst : speed grade 133, timing read and RTL freeze trials
.. ============================================================================

===========================================
Speed grade 133: timing read and RTL trials
===========================================

1 Main line at 7.5 ns (trial G1)
================================

The main line of release 1.5 was synthesized, placed and taken through the
clock tree, hold repair and global route with the constraints of speed grade
133 (CORE_CLK 7.500 ns, PCLK_IN 11.880 ns, OCLK 22.50 ns), with scan, clock
gates, 5% OCV and the specification's uncertainties. Nothing else changed:
flow, floorplan and die (2662.1 x 2160 um) are release 1.5's. The trial was
built twice, at eight threads in ``build/flow`` and at four threads in a
checkout of ``63436af`` with the new ``constraints/func.sdc``, and both gave
the same figures at every stage::

   make groute NUM_CORES=4 RTL_FILES="<design.json files>"
   make place-images congestion-map

Slack at the slow corner by stage, parasitics estimated from placement up to
the clock tree and from the global route after it:

=====================  ===========  ==========  ============
Stage                  Setup, ns    TNS, ns     Hold, ns
=====================  ===========  ==========  ============
Placement (ideal)      -1.639       -149.6      -0.623
Clock tree, repaired   -0.088       -4.5        -1.730
Global route           -0.270       -10.5       +0.074
=====================  ===========  ==========  ============

The worst paths after the clock tree and at global route fall into the
classes below (one row per class of start and end point, worst slack and
number of endpoints within 0.3 ns).

===================================================  =====================  =====================
Class                                                After the tree         Global route
===================================================  =====================  =====================
SRAM read, ``A_DOUT`` to ``rdata`` (8 macros)        -0.088 (raw0), 500     -0.150 (raw0), 560
``commit_busy`` to the shadows' clock gate enables   +0.094, 10             -0.270, 30
Reset release, core synchronizer to ``RESET_B``      +0.466                 +0.180 (``compand_shadow``)
Remosaic gradient and estimate                       +0.268                 +0.074
FIFO read valid to clock gate enables                above 0.3              +0.180
===================================================  =====================  =====================

The placed chip is shown below, by unit, and the global route congestion in
``grade-g1-congestion.png`` (median 17.6%, 99th percentile 82.4%, no GCell
over 100%).

.. image:: grade-g1-place.png
   :width: 100%

Three findings came from this read:

- The SRAM read binds. The leaf trim of section 7 had pulled each SRAM clock
  pin up to the 0.9 quantile of the leaves with two to four trim buffers,
  about 0.1 ns behind its own read registers, and the uncommon part of the
  two clock paths costs another 0.15 ns of derate.
- The commit path of the configuration unit reaches the shadows' clock gates
  through an 8-way mux of staged codes and a 7-bit compare (16 cells, 6.4 ns
  from the clock pin), and the gate's own clock is 0.8 ns ahead of its
  registers.
- Reset release is met after the tree because the flow's timing repair now
  buffers the reset net as a timed path. At 8.503 ns it left a chain of
  ``sg13g2_buf_1`` behind the test-mode bypass (release 1.5's +0.269 ns).

2 RTL and flow changes (trial G2)
=================================

Trial G2 took four changes together:

- ``rmsc_config``: each commit write's code and value are read from staging
  one cycle ahead, so that the enables decode a register.
- A reset release stage per unit (``rmsc_reset_stage``), releasing every
  unit one edge after the synchronizers from a register among its own loads.
- SRAM clock pins placed ahead of their read registers by
  ``sram_clock_advance`` (0.15 ns), never ahead of the earliest leaf.
- SRAM read registers as ``sg13g2_sdfbbp_1``, whose D setup at the slow
  corner is 0.21 ns against 0.32 ns.

In this first build synthesis merged the five equal unit stages into one,
which the ``keep`` attribute then prevented. The figures:

=====================  ===========  ==========
Stage                  Setup, ns    Hold, ns
=====================  ===========  ==========
Clock tree, repaired   +0.064       -0.526
Global route           +0.062       +0.119
=====================  ===========  ==========

At global route the SRAM read had +0.143 ns (raw3) against -0.150 ns, the
commit class had left the list, and reset release stood at +0.189 ns.

3 Reset release stages and the mutant draw (trial R1)
=====================================================

With the stages kept apart, the bench passed its twelve runs at both grades,
and an RTL assertion of the release cycle (every unit leaves reset on the
third edge after ``rst_n``) held in all of them. The mutant check then failed
at 80% (24 of 30), where release 1.5 reached 86.7%. Two mutants of the new
logic survive, because no run can see them at the pins::

   survivor 16: rmsc_reset_sync.sv:27: test_mode inverted as the condition of
     'test_mode ? rst_n : sync_stage2', in the logic of u_core.u_config_rst_stage.rst_n
   survivor 21: rmsc_reset_stage.sv:16: u_core.u_linebuf_rst_stage.stage is never reset

The first moves the release two edges earlier, which no output shows. The
second leaves the line buffers out of reset, whose state ``input_ok``
clears anyway. The mutant runs simulate the design as Yosys reads it, so the
assertion does not take part in them. The bench and vectors stay as they are
for this grade, so no run can be added for these mutants. Since the release
is met after the tree without the stages (section 1) and the stages add only
logic that no test can see, they were taken out, and reset release stays a
named class judged after the tree and at sign-off. With the stages out, the
mutant check passes again at 86.7% and 100% (26 of 30, 20 of 20), with the
four survivors of release 1.5.

4 RTL freeze (trial G3)
=======================

Trial G3 is the main line with the configuration change alone, and the SRAM
clock and read register changes of the flow. The divider's falling-edge
clock also stands ``divider_fall_lead`` (0.30 ns) ahead of its rising-edge
clock (specification 10.5).

=====================  ===========  ==========
Stage                  Setup, ns    Hold, ns
=====================  ===========  ==========
Clock tree, repaired   +0.074       -1.881
Global route           +0.068       +0.057
=====================  ===========  ==========

=========================================  =====================  =====================
Class                                      After the tree         Global route
=========================================  =====================  =====================
FIFO read valid to ``status_good``         +0.074                 above 0.15
Reset release (``rmsc_remosaic``,          +0.084                 +0.134
``compand_in_force``)
SRAM read (``fused1``)                     +0.108                 +0.083
Remosaic estimate                          above 0.15             +0.068
=========================================  =====================  =====================

Every class is met after the tree, within the freeze gate of 5% of the
period (0.375 ns), reset release included, so the RTL of this trial is the
grade's RTL freeze (commit ``644d4ad``).

5 Read registers and the ECO route (trial G4)
=============================================

Trial G3 routed clean, but the ECO stage's detailed routing stopped on its
first round::

   [ERROR DRT-1231] Pin u_core\/u_linebuf\/u_fused1\/rdata\[3\]_reg/D does not have access point

The ECO had placed its hold delay cells at the macros' input pins, among the
read registers, and its legalization pushed registers aside. With every
existing cell locked during the ECO's legalization, so that only new and
resized cells move, the same pin failed again (125 nets routed again against
463 before). With that net's wire destroyed as well, the next read register
failed the same way (``u_fused1/rdata[7]_reg/D``). With the wires of all 560
read registers' D nets destroyed, the ECO's routing completed, so the router
finds access to these pins only when it routes their nets from the start. Unlike
``sg13g2_sdfrbpq_1``, whose D pin is a Metal1 shape, ``sg13g2_sdfbbp_1``
carries its D pin on a Metal2 shape of 0.56 by 0.28 um with a via, and the
router found no access to it once it had to route the net again in an ECO.
The read registers went back to ``sg13g2_sdfrbpq_1``, and the SRAM clock
trim has to make up the 0.11 ns of setup. In trial G3 it had stopped on a
count rounded from the first leaf trim's step, which left four of the ten
pins only about 0.05 ns ahead, while others ended up to 0.075 ns before the
earliest leaf. With the pin held no earlier than the earliest leaf, the
advance would be 0.05 to 0.06 ns at most, since the leaves end within
0.13 ns of each other; the first build of that rule stopped on its own check
because the buffer's delay at the pin differed from the step. The trims now
go in one at a time, each measured, until the pin is less than 0.19 ns
ahead of its read registers. This makes the SRAM pins the earliest CORE_CLK
sinks. Trial G3's database after hold repair, where they stood up to
0.06 ns before the earliest register, gave a skew of 0.427 ns by
``scripts/clock_checks.tcl`` at the slow corner (limit 0.6 ns), its worst
pair being ``u_weight0``'s clock pin and a ``u_fused2`` read register. The
ECO's lock of existing cells stays, since it moves fewer cells and nets.

Trial G4 took the read registers as ``sg13g2_sdfrbpq_1`` and the SRAM clock
trim one buffer at a time. The SRAM pins ended 0.099 to 0.187 ns ahead of
their read registers, and the read had +0.073 ns at global route (``u_raw3``,
the least advance). A class that had met the period in trials G1 to G3
failed instead:

=====================================  ===========  ===========
Class                                  After tree   Global route
=====================================  ===========  ===========
FIFO read valid to clock gate enables  +0.075       -0.159 (34 endpoints)
=====================================  ===========  ===========

The enable of one gate in the west band ran from a ``sg13g2_nor2_1`` to the
gate's five copies over 400 um (0.144 pF, 1.95 ns at 1.88 ns slew), and
``repair_timing`` with a margin of 0.15 ns on the global routes left it at
-0.159 ns, touching neither that cell nor its net. The copies of a gate share
its enable, which the split of section 7 of the specification spreads over
their registers. The flow now puts the copies' enable pins behind an
``sg13g2_buf_4`` beside the enable's driver wherever a gate has copies
(``flow/clock_gates.tcl``), in trial G5.
