.. ============================================================================
.. full-43.rst : layout of the main line on the outline fixed again at 52%
.. ============================================================================

================================================================
Full run 43: the main line on the outline fixed again at 52%
================================================================

1 Run
=====

Full run 42 filled 53.4% of the area free of macros and halos, above the
band of 52% within one point, because the output recovery change had added
about 21,700 um2 of cells. Commit ``dd1b94c`` fixes the outline again at
52% on that run's cell area (specification 6 and 8.2): the die grows by 60
sites, from 2733.3 um to 2762.1 um, on the same pins, pad edges and pad
order. The supply sources of both sign-off configurations come from ``make
supply-sources`` on the new ``4_pdn.odb``, and ``scripts/utilization.tcl``
judges the new outline. A trial to the clock tree stage on run 42's
synthesized netlist (the run's own synthesis gave the same netlist, byte
for byte) gave -1.646 ns at placement and +0.019 ns after the tree, against
-1.640 ns and +0.060 ns in run 42, so the floorplan's regions held. The same
commit runs the chain test's split by power-up value ahead of the capture
patterns in the coverage accounting (section 3).

Full run 43 started from a clean checkout of ``dd1b94c`` with an empty
build folder::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

and ran to its end in 3 h 0 min: 48 min to the GDS and the views, 20 min
for the patterns and their accounting, 53 min for the sign-off command (its
DRC 52 min) and 59 min for the rest. It
exited 2 on one own step, the pattern fault sample (section 3), and every
other own step passed. The 133.33 MHz sign-off command (version
1.6d) on ``signoff/ribwort_rmsc_133.toml`` gave:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 107 s
   PASS  slack        54 of 54 items passed, 140 s
   PASS  power        4 of 4 items passed, 424 s
   OPEN  routing      5 of 6 items passed, 465 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  lvs          24 of 24 items passed, 1069 s
   OPEN  mutants      1 of 2 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 3140 s
   SIGNOFF OPEN ribwort_rmsc_133 (not signed off): 26 passed; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The two open items are the ``tool:`` rows of ``signoff/pending``:
``routing:top_layer`` counts the 45 bond pads on TopMetal2 as signal wire,
and ``mutants:all`` caught 24 of 30, the same six survivors as in run 42
(``tb/README.md`` section 17); the control bar passed at 15 of 20.
``record`` wrote the run's 15 figures to ``runs/signoff.csv``. The same
database passed its nine checks at 117.6 MHz (``signoff/ribwort_rmsc.toml
--only timing,power``): setup +0.932 ns at the slow corner, hold +0.064 ns
at the fast one, power 38.786 mW.

2 Layout
========

The table follows the stages of the flow's own reports (slow corner setup,
in ns) against run 42.

===================================  ==========  ==========
Stage                                Run 42      Run 43
===================================  ==========  ==========
Placement, worst setup               -1.640      -1.646
Clock tree, worst setup              +0.060      +0.019
Global route, worst setup            -0.105      -0.051
Global route overflow                0           0
ECO rounds, hold delay cells         111 and 20  86 and 8
Final, worst setup (flow)            +0.024      +0.088
Final, worst hold at fast (flow)     +0.038      +0.049
===================================  ==========  ==========

The table gives the worst path of each mode and corner in the sign-off
command's reports (slack in ns).

====================  =====  =======  ======================================================================
Mode, corner          Check  Slack    Path
====================  =====  =======  ======================================================================
``func``, slow        setup  +0.158   ``u_raw1/u_mem`` to ``u_raw1/rdata[59]_reg`` (SRAM read)
``func``, typical     setup  +1.606   ``u_output/rise_bank[12]_reg`` to ``u_fifo/entry[45][11]_reg``
``func``, fast        setup  +2.306   the same
``func``, slow        hold   +0.195   ``u_raw0/u_collar/value_q_reg`` to ``u_raw0/u_mem``
``func``, typical     hold   +0.123   the same
``func``, fast        hold   +0.064   ``u_weight_rows/sram_addr[6]_reg`` to ``u_weight1/u_mem``
``shift``, slow       setup  +10.836  ``u_fused3/rdata[58]_reg`` to ``scan_out[2]``
``shift``, fast       hold   +0.076   ``u_output/ddr_next[10]_reg`` to ``u_output/rise_bank[10]_reg``
``capture``, slow     setup  +5.922   ``u_capture/fifo_word[1][0]_reg`` to ``word_line_start_reg``, the
                                      crossing bound of one core period
``capture``, fast     hold   +0.076   as in ``shift``
====================  =====  =======  ======================================================================

3 Own checks
============

``make checks`` passed its ten steps:

.. code-block:: text

   PASS  core_skew_rise         0.574 ns over 7300 clock pins, at most 0.6
   PASS  core_insertion         3.074 ns from core_clk to u_core/u_output/div_fall_a_reg/CLK, at most 3.5
   PASS  oclk_duty              49.04% (late edges) and 49.16% (early edges), 48.89% to 51.11%
     cell area                                853087 um2
     utilization                                52.0 %
     utilization with spares                    52.9 % (46631 cells, 869032 um2)
   PASS  outline                die 2762.1 x 2160.0 um, outline 2762.1 x 2160.0 um
   PASS  utilization            52.0% of the free area (52% within 1 point)
   PASS  reach                  0 of 38264 logic cells over 200 um from a group centre, worst 193.7 um (_43233_ at (2209.0, 716.3))
   PASS  layer_check            no signal or clock wire above Metal5 on 46105 nets
   PASS  current_density        worst 25.6% of DCCURRENTDENSITY
   PASS  memtest_grid           test_133.33 worst 32.2% of DCCURRENTDENSITY

The design's own cells take 853,087 um2, 706 um2 less than on run 42's
narrower core, so the outline's figure held within 0.1 point. The CORE_CLK
skew at the slow corner is 0.574 ns against 0.566 ns in run 42, and the
latest sink is now the divider's falling-edge register, 3.074 ns from the
pad; both keep less than 0.03 ns and 0.43 ns of their limits. The east
strip is 149.9 um wide instead of 121.1 um, and its spare groups reach
every corridor and east-strip cell within 345.8 um (360 um stated).

The clock network drew 18.563 mW (``make clock-power``). The power account
gave 1.6164 mJ per 1080p30 frame (-15.2% against release 2.2's 1.9067 mJ,
target 1.7160 mJ), 40.721 mW of core power over the workload and
51.640 mW in the interior row window, and at 117.6 MHz a core power of
35.923 mW. ``make macro-access`` counted the same accesses as in run 42 and
caught its bad input, ``make power-split`` agreed with the command's groups
within 0.01 mW, ``make pipeline-figures`` gave the window 198 to 251 at
1920 pixels at both grades, and ``make recovery-sim`` passed 45 of 45 runs.
``make scan-sim`` shifted the five chains (1,831, 1,832, 1,832, 1,832 and
181 registers) with no mismatch, ``make reset-sim`` found every control
output known 0.2 ns after the reset and every ``scan_out`` at 0 from
power-up, ``make memtest-faults`` passed its ten runs and ``make
mutant-proof`` proved mutant 93 changes no output.

``make patterns`` gave 4,956 CORE_CLK and 78 PCLK_IN patterns with the chain
test and the two reset patterns, 9,244,726 tester cycles (369.8 ms a die at
25 MHz), and ``make pattern-sim`` compared 35,090,114 bits of all 5,037
patterns with no mismatch in 8.4 min. The coverage report gave 97.23% test
coverage and 94.57% fault coverage. ``make pattern-faults`` then detected
199 of its 200 sampled faults in 25.3 min and failed on the last:

.. code-block:: text

   clock_leaf_83/A                                                   1 DT    core_2           parallel pin         0   3.3 s  MISSED    unit
   sampled 200 (144 parallel, 56 serial), detected 199, missed 1

This was the only failure of ``make signoff``, which exited 2 for it after
3 h 0 min. A clock leaf buffer's input stuck at 1 stops the clock of the
registers on that leaf. The accounting had run only the registers' own pins
in the chain test ahead of the capture patterns (``dd1b94c``), so the
capture engine, which takes every register's load from the file, credited
the fault to ``core_2``, although a stopped register cannot be loaded. The
tester sees the fault in the chain test, where a stopped register holds its
power-up value and its chain's scan output repeats it. Three commits mend
the accounting, each run again on the run's own netlist and pattern file:

===========  ===============================================  =============  =======================  ==============================
Commit       Chain test run ahead of the capture patterns     Test coverage  Clock faults on capture  Pattern fault sample
===========  ===============================================  =============  =======================  ==============================
``dd1b94c``  the registers' own pins                          97.23%         3,916                    199 of 200 (the run's own)
``38caaf7``  and faults that stop a clock, buffers and gates  97.43%         1,302                    200 of 200
``c9aafc8``  and a clock gate's latch held at 0 after them    97.47%         28                       not run
``d7df0b1``  and clock muxes that select the stopped input    97.47%         28                       200 of 200
===========  ===============================================  =============  =======================  ==============================

The clock faults counted in the table are those on cells named for the
clock tree (``clkbuf``, ``clock``) that a capture pattern was credited
with, without the 1,134 on the clock gates' enable buffers, whose faults do
not stop a shift. The accounting of ``d7df0b1`` gives the same file as that
of ``c9aafc8``: its walk reaches registers from four more faults, whose
credit does not change. The 28 left are on six buffers of the east tap and
one trim buffer, whose registers the walk does not reach; they are listed
as a weakness in the README. The last accounting, in ``build/patterns`` of the run, gives
DT 182,937, DC 78,415, UD 515, AU 6,263 (3,250 blocked by the macros,
2,176 held by ``scan_en``, 498 by ``test_mode``) and UT 7,554, so 97.47%
test coverage and 94.80% fault coverage, against the 98% target. ``make
pattern-faults`` on it detected all 200 of its sampled faults (132 in
parallel, 68 serially) in 14.5 min on 6 threads; the sample of ``38caaf7``
took 28.2 min on 3.

4 Interior line IR drop
=======================

``make ir-interior`` (``scripts/ir_interior.py`` of commit ``004201a``,
added after the run started and run on its database after it ended) solved
the grid
at the interior row window's currents, each macro at its own counted access
power (12.541 mW in all, against the command's 2.188 mW for the same
accesses):

.. code-block:: text

   total 51.60 mW, current density 26.8% of the limit at VSS Metal1 (2086.61, 885.02) to (2086.64, 884.52), 0.185 um wide
   PASS  ir_drop_VDD            8.06 mV, 0.67% (limit 3%)
   PASS  ir_drop_VSS            6.72 mV, 0.56% (limit 3%)
   PASS  current_density        worst 26.8% of DCCURRENTDENSITY

The sign-off command's solve of the whole workload gave 0.54% and 0.46%,
and ``make checks`` 25.6% of the density limit.

5 Pictures
==========

``full-43-route.png`` is the routed chip, ``full-43-clock.png`` the register
clock arrivals, ``full-43-congestion.png`` the congestion after global route
and ``full-43-place.png`` the placement by unit (``make final-images
place-images congestion-map``, run on the run's database after it ended).
``full-43-clock-power.rst`` and ``full-43-power-account.rst`` are the run's
clock power and power account reports, as their generators wrote them.

6 Hand-off documents and what was not run
=========================================

``doc/pinout.rst`` with ``runs/pinout-ring.png`` (``make pinout``), section
3.5 of the interface datasheet (``make datasheet``) and
``runs/full-43-interface.txt`` (``make report-excerpt``) were written from
this run's database and check reports after it ended, as was ``make
macro-inputs`` (+3.901 ns at ``A_WEN``, the slowest functional macro
input). ``make views`` checked the five SDC views as in run 42; the timer
reading the functional view alone against the sign-off hold was not run
again. The sign-off command's ``lock`` check found no lock folder beside
the clean checkout and compared nothing, as in run 42.
