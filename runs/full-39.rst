.. ============================================================================
.. full-39.rst : recorded run of release 2.3
.. ============================================================================

==========================================================
Full run 39: release 2.3, power recovery
==========================================================

1 Run
=====

Full run 39 is the recorded run of release 2.3. It built commit ``73dccb6``
from a clean checkout, with an empty build folder, in one command::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

Full run 38, the same command on commit ``6c87c05``, was stopped in its ECO
stage, when a CI run on the new placement found that ``func.sdc`` still
bounded the scan outputs, which the ``test_mode`` gates hold at 0 in that
mode, so the sign-off command's exceptions check would have failed on a
``set_max_delay`` matching no path. Commit ``73dccb6`` removes that bound,
and full run 39 started again from nothing.

The sign-off command (version 1.6d) on ``signoff/ribwort_rmsc_133.toml``
gave:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 135 s
   PASS  power        4 of 4 items passed, 530 s
   OPEN  routing      5 of 6 items passed, 530 s
   PASS  ir           2 of 2 items passed, 785 s
   OPEN  mutants      1 of 2 items passed, 1497 s
   PASS  drc          3 of 3 items passed, 3796 s
   SIGNOFF OPEN ribwort_rmsc_133 (not signed off): 26 passed; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The open items are ``tool:`` rows of ``signoff/pending``, tried again in
this run: ``routing:top_layer`` still flags the 45 bond pads on TopMetal2,
and ``mutants:all`` is 25 of 30 (83.3%) on the draw of this RTL, with five
survivors that no stimulus within the specification can show
(``tb/README.md``, section 15). The control bar passed at 14 of 20 (70%).
``lock`` had nothing to compare in the clean checkout, which has no lock
folder beside it; the working checkout passes it. ``record`` wrote the 15
figures of ``runs/signoff.csv``. The same database passed its nine checks at
117.6 MHz (``signoff/ribwort_rmsc.toml --only timing,power``): setup
+1.044 / +2.232 / +2.383 ns in ``func``, hold as at the grade, and the power
check at 40.298 mW.

The own checks of ``make signoff`` passed but two, which failed on the
scripts: ``make clock-power`` and ``make power-split`` counted the 54 gate
cells whose enable is ``test_mode``, the observe registers' gate and its
copies, as clock cells, which the sign-off command does not, since
``func.sdc`` holds ``test_mode`` low::

   FAIL  _41585__split_9 (gate_copy) is on a clock net, and sign-off does not count it as clock
   clock_power: FAIL 108 problems with the clock cells and pins, nothing written

Commit ``a42a8fa`` leaves such gates, their buffers and the 110 registers
below them out of the clock cells and the CORE_CLK registers, and gives
release 2.2's folder the same reports as before. Both checks were run again
with its scripts on this run's sign-off folder:

.. code-block:: text

   PASS  clock_power: clock network 20.597 mW, at most 27.2 mW
   power_split: 7143 CORE_CLK registers, 6711 gated, 432 ungated

The other own checks passed in the run:

.. code-block:: text

   checks: 10 passed, 0 failed
   macro_access: PASS, bad input: exit 1 on u_raw1's missing writes
   power_account: 1.6685 mJ a frame, -12.5% against runs/power-account-2.2.tsv
   FIGURES PASS (8.503 ns and 7.5 ns)
   scan_shift: PASS
   reset_x: PASS
   memtest_faults: PASS
   mutant_proof: PASS
   pattern_sim: PASS
   pattern_faults: PASS (200 of 200 detected)

``make checks`` ran its ten steps: skew 0.547 / 0.226 ns, insertion 3.012 /
1.284 ns, OCLK duty 50.68 / 49.07% at the late edges, the windows and
spreads, utilization 52.0%, spares, the observe taps, the layers, the
current density (19.7%) and the grid under the memory test (38.3%).
``make scan-sim`` shifted every chain with 0 mismatches (1,794, 1,795,
1,795, 1,795 and 180 registers), and ``make reset-sim`` found every
``scan_out`` at 0 from power-up with no rise. ``make pattern-sim`` ran all
4,626 patterns in parallel and seven serially through the pins, with 0
mismatches in 31,542,852 compared bits, in 9.3 min. ``make pattern-faults``
drew 200 detected faults, 156 run in parallel and 44 serially, and every one
failed its credited pattern in 26.6 min; 13 of them were seen only as an X
where the file expects L or H.


2 Timing
========

The table gives the worst path of each mode and corner in the sign-off
command's reports (slack in ns).

====================  =====  =======  ======================================================================
Mode, corner          Check  Slack    Path
====================  =====  =======  ======================================================================
``func``, slow        setup  +0.088   ``u_fused2/u_mem`` to ``u_fused2/rdata[9]_reg`` (SRAM read)
``func``, typical     setup  +1.730   ``u_output/rise_bank[12]_reg`` to ``u_fifo/entry[26][9]_reg``
``func``, fast        setup  +2.379   the same
``func``, slow        hold   +0.257   ``u_fused3/u_collar/address_q[0]_reg`` to ``u_fused3/u_mem``
``func``, typical     hold   +0.139   the same
``func``, fast        hold   +0.068   ``u_fused_rows/pack[2][7]_reg`` to ``u_fused1/u_mem`` (``A_DIN``)
``shift``, slow       setup  +10.725  ``u_fused2/rdata[32]_reg`` to ``scan_out[0]``
``shift``, fast       hold   +0.088   ``u_raw2/u_observe_data/observe_q[5]_reg`` to ``u_raw2/rdata[44]_reg``
``capture``, slow     setup  +5.846   ``u_capture/fifo_word[4][0]_reg`` to ``word_line_start_reg``, the
                                      crossing bound of one core period
``capture``, fast     hold   +0.088   as in ``shift``
====================  =====  =======  ======================================================================

The SRAM read keeps +0.088 ns against release 2.2's +0.113 ns, and the hold
at the macro data pins +0.068 ns against +0.051 ns. ``capture``'s setup
falls from +13.781 ns to +5.846 ns because its crossings are now bounded to
the 7.5 ns core period, as in ``func``, in place of the 40 ns capture
period.

3 Clock tree
============

The tree stage made 307 RTL gates into 1,383 gate cells (1,076 copies), with
116 leaf buffers for the 428 ungated registers and 10 for the SRAMs. The
taps ended 2.815 to 2.933 ns at placement parasitics: the two east taps
stand about 0.1 ns later than the west ones, one tap buffer's step, so the
80th percentile of the leaves, which the trim aims at, sits above most of
the west taps' leaves. The first trim round therefore trimmed 660 leaves,
against 178 in trial T-D, and the run ends with 1,256 trim buffers against
T-D's 397 and release 2.2's 852. That costs about 1.9 mW of clock power
against T-D; a finer tap balance is left to a later release.

The clock power report of the run is ``full-39-clock-power.rst``. The table
gives the largest kinds against release 2.2 (full run 36), in mW.

========================================  ============  ============
Kind, CORE_CLK                            Release 2.2   Release 2.3
========================================  ============  ============
builder buffers above the gates           690, 11.834   591, 9.661
clock gate copies                         1323, 4.623   992, 3.449
buffers behind the gates                  1604, 1.796   1287, 1.726
leaf buffers to registers                 337, 2.093    73, 0.596
leaf trim buffers                         852, 1.882    1273, 3.261
all clock cells, every clock              5300, 24.160  4697, 20.597
========================================  ============  ============

Packing the gate copies and the leaf groups and gating the read, observe and
compand registers took 99 builder buffers, 331 copies, 317 buffers behind
the gates and 264 leaf buffers out, about 5.1 mW; the extra trims gave
1.4 mW of it back.

The SRAM clock pins stand 0.137 to 0.174 ns ahead of their read registers
after the tree. The CORE_CLK skew is 0.547 ns at the slow corner (release
2.2: 0.557 ns) and the insertion 3.012 ns (2.858 ns), later by the trims.

4 Power
=======

``runs/power-account-2.3.rst`` is the power account of the run
(``make power-account``, its windows from ``make power-windows``),
``runs/power-split-2.3.rst`` the split by group, unit and clock gating, and
``runs/macro-access-2.3.rst`` the macros' counted accesses, equal to
release 2.2's. The table gives the core power of each window against
release 2.2 (``runs/power-account-2.2.rst``), in mW.

==============  ===========  ===========
Window          Release 2.2  Release 2.3
==============  ===========  ===========
whole workload       49.554       42.431
interior             60.117       53.138
border               60.214       53.200
extra                48.225       40.328
flush                59.730       52.746
flush_border         50.813       43.592
idle                 41.032       32.971
==============  ===========  ===========

Core energy per 1080p30 frame is 1.6685 mJ against 1.9067 mJ, 12.5% less,
against the target of at most 1.7160 mJ. The command's chip power is
51.846 mW, 45.682 mW of it without the ``[power] macro_mw`` entries, which
``make power-account`` derived again at 0.720 and 0.202 mW. The pads draw
9.412 mW, the ``scan_out`` pads 0.85 nW each. At 117.6 MHz the chip draws
40.298 mW, the pads 8.303 mW, the clock network 18.168 mW and the core
37.431 mW (release 2.2: 51.202, 12.924, 21.311 and 43.713 mW). IR drop is
0.558% on VDD and 0.457% on VSS with the entries, the grid current density
19.7% of the LEF limit, and under the memory test 38.3% with 1.44% and
1.21% of drop at 133.33 MHz.

5 Test
======

``make patterns`` gave 4,548 CORE_CLK and 75 PCLK_IN patterns, the chain
test and the two reset patterns: 8,319,342 cycles, 332.8 ms a die at 25 MHz.
Test coverage is 97.09% and fault coverage 94.23%. The table gives the
undetected and ATPG-untestable faults by class against release 2.2.

=========================================  ===========  ===========
Class                                      Release 2.2  Release 2.3
=========================================  ===========  ===========
AU, blocked by a macro                           4,332        3,994
AU, held by ``scan_en``                          2,340        2,239
AU, held by ``test_mode``                          261          373
AU, blocked by ``test_mode``                        30          124
AU, several constraints                            340          284
AU, resets                                           7            7
UD                                                 552          478
all                                              7,862        7,499
=========================================  ===========  ===========

The new ``test_mode`` faults are the scan output gates' ``test_mode``
inputs stuck at 1 (five, with the gates' buffer), and the observe
registers' gate copies, whose enable is ``test_mode`` and whose test enable
``test_mode`` blocks; the read registers' new gates are blocked by the
macros, as their leaf buffers were. The classes were read per fault on
trial T-A's netlist (``doc/atpg.rst``).

6 Pictures
==========

The pictures are ``full-39-route.png``, ``full-39-clock.png``,
``full-39-congestion.png`` (global route, no GCell over 100%, median 18.2%,
99th percentile 88.2%) and ``full-39-place.png`` (placement by unit).

.. image:: full-39-route.png
   :width: 600px

.. image:: full-39-clock.png
   :width: 600px

.. image:: full-39-congestion.png
   :width: 600px
