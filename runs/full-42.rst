.. ============================================================================
.. full-42.rst : layout of the output recovery change
.. ============================================================================

==========================================================
Full run 42: layout of the output recovery change
==========================================================

1 Run
=====

Full run 42 is the layout of the main line with the output recovery
change: the output side back in step at every frame, the output FIFO
window held at any phase, ``pclk_rst_n`` taken as data by a synchronizer in
each domain, the start queue's spacing rule and the two-cycle FIFO read with
its pass-through. It started from a clean checkout of ``3e5f7d7`` with an
empty build folder::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

and stopped after 12 minutes in the global route stage, on the first move
of the repair after the first routes:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (171, 139) usage=65535 limit=3400

The routes had no overflow. An edge usage of 65535 is a 16-bit count gone
below zero while the incremental router removed a net, not congestion, and
the stage had passed on the nearly equal placements of full runs 40 and 41.
Commit ``2984f42`` runs the repair on the first routes' parasitics and then
routes the whole design again, in place of incremental routing during the
repair. The stage, run again with that script on the same ``6_hold``
database, ended with no overflow and a worst setup slack of -0.105 ns
(``u_fusion/fused[13]``, TNS -0.182 ns), left to the ECO rounds. The
checkout then moved to ``2984f42`` and the same command went on from the
global route stage, since every earlier stage's inputs were unchanged. From
there it took 163 minutes to its end, and the first part 12 minutes.

Figures below are the run's unless a line says otherwise. The 133.33 MHz
sign-off command (version 1.6d) on ``signoff/ribwort_rmsc_133.toml`` gave:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 72 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.u_fifo_wr_rst_sync.hold_stage_reg (PCLK_IN).
   PASS  slack        54 of 54 items passed, 106 s
   PASS  power        4 of 4 items passed, 435 s
   OPEN  routing      5 of 6 items passed, 453 s
   PASS  ir           2 of 2 items passed, 552 s
   PASS  lvs          26 of 26 items passed, 1084 s
   OPEN  mutants      1 of 2 items passed, 1172 s
   PASS  drc          3 of 3 items passed, 3054 s
   SIGNOFF FAIL ribwort_rmsc_133 (not signed off): 25 passed; failed: crossings; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The crossings check failed on the configuration: the hold register that
the PCLK_IN synchronizer of ``pclk_rst_n`` gained in ``62d6fa5`` is cleared
by ``rst_n``, and the ``reset`` entry of ``rst_n`` did not name it. Commit
``99e9640`` adds it to both configurations, and the check run alone on the
run's database passed (``signoff run ... --only crossings``):

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 18 s
           pass synchroniser/pclk_rst_n: 2 crossings
           pass reset/rst_n: 9 crossings

With that check the run stands at 26 passed and the two ``tool:`` rows of
``signoff/pending`` open, ``routing:top_layer`` (the bond pads on
TopMetal2) and ``mutants:all`` (24 of 30, the six survivors of
``tb/README.md`` section 17). The control bar passed at 15 of 20. ``record``
wrote the run's 15 figures to ``runs/signoff.csv``. The same database passed
its nine checks at 117.6 MHz (``signoff/ribwort_rmsc.toml --only
timing,power``): setup +0.925 ns at the slow corner, hold +0.057 ns at the
fast one, power 38.604 mW.

2 Timing
========

The table gives the worst path of each mode and corner in the sign-off
command's reports (slack in ns).

====================  =====  =======  ======================================================================
Mode, corner          Check  Slack    Path
====================  =====  =======  ======================================================================
``func``, slow        setup  +0.127   ``u_raw3/u_mem`` to ``u_raw3/rdata[7]_reg`` (SRAM read)
``func``, typical     setup  +1.602   ``u_output/rise_bank[4]_reg`` to ``u_fifo/entry[107][5]_reg``
``func``, fast        setup  +2.300   the same
``func``, slow        hold   +0.191   ``u_raw0/u_collar/value_q_reg`` to ``u_raw0/u_mem``
``func``, typical     hold   +0.118   the same
``func``, fast        hold   +0.057   ``u_raw2/u_collar/write_q_reg`` to ``u_raw2/u_mem``
``shift``, slow       setup  +10.706  ``u_fused3/rdata[10]_reg`` to ``scan_out[1]``
``shift``, fast       hold   +0.086   ``u_fifo/entry[133][0]_reg`` to ``u_fifo/entry[129][0]_reg``
``capture``, slow     setup  +5.823   ``u_capture/fifo_word[1][0]_reg`` to ``word_line_start_reg``, the
                                      crossing bound of one core period
``capture``, fast     hold   +0.086   as in ``shift``
====================  =====  =======  ======================================================================

The output FIFO's read, which full runs 40 and 41 had found on the edge of
closing, is no longer among the worst paths: at the flow's final report the
group stage's input was +0.061 ns at global route and closed with the rest.
The flow's own final report gave +0.024 ns of setup at the slow corner
(``u_fusion/fused[13]``) and +0.038 ns of hold at the fast corner, against
the sign-off command's +0.127 ns and +0.057 ns.

3 Own checks
============

``make checks`` passed nine of its ten steps. The tenth, utilization, failed:

.. code-block:: text

   PASS  core_skew_rise         0.566 ns over 7300 clock pins, at most 0.6
   PASS  core_insertion         2.972 ns from core_clk to u_core/u_linebuf/u_raw_rows/u_window/pixel[17][3]_reg/CLK, at most 3.5
   PASS  oclk_duty              49.07% (late edges) and 49.18% (early edges), 48.89% to 51.11%
     utilization                                53.4 %
     utilization with spares                    54.4 % (46740 cells, 869738 um2)
     core width for 52.0%                     2071.9 um (die 2762.3 um)
   FAIL  utilization            53.4% of the free area (52% within 1 point)
   PASS  current_density        worst 19.9% of DCCURRENTDENSITY
   PASS  memtest_grid           test_133.33 worst 31.6% of DCCURRENTDENSITY

The design's own cells take 853,793 um2, 21,711 um2 more than in full run
39: the output FIFO's eight more entries and its read stage with the
pass-through, the start queue's FIFO positions and spacing counter, the
third register of the PCLK_IN reset synchronizer, and the buffering that
follows. The outline has to be fixed again at 52% (specification 8.2) in a
new layout run, and ``signoff/pending`` holds the miss under the key
``utilization``.

The clock network drew 18.380 mW (``make clock-power``), 2.2 mW less than in
full run 39: the leaf trim put in 430 buffers against 1,256, because the
taps ended closer together. The power account gave 1.6086 mJ per 1080p30
frame and 40.515 mW of core power over the workload, and at 117.6 MHz a
core power of 35.742 mW. ``make macro-access`` counted the same accesses as
before and caught its bad input, ``make power-split`` agreed with the
command's groups within 0.01 mW, and ``make pipeline-figures`` gave the
window 198 to 251 at 1920 pixels at both grades. ``make recovery-sim``
passed 45 of 45 runs.

The simulations on the final netlist were run twice on the same database,
once beside the sign-off command and once by ``make signoff`` itself, with
the same results: ``make scan-sim`` shifted the five chains (1,831, 1,832,
1,832, 1,832 and 181 registers) with no mismatch, ``make reset-sim`` found
every control output known 0.2 ns after the reset and every ``scan_out`` at
0 from power-up, ``make memtest-faults`` passed its ten runs, and ``make
pattern-sim`` compared 35,277,683 bits of all 5,064 patterns with no
mismatch in 9.3 min (8.1 min beside the sign-off command). ``make
pattern-faults`` detected 199 of its 200 sampled faults in 23.2 min and
failed on the last:

.. code-block:: text

   u_core/u_fifo_rd_rst_sync/sync_stage2_reg/CLK   1 DT  core_0  parallel pin  0  3.6 s  MISSED  unit
   sampled 200 (156 parallel, 44 serial), detected 199, missed 1

The coverage report credits this register's clock pin stuck at 1 to the
first CORE_CLK pattern, which the injected netlist passes. Run again by
hand with the chain test, serially through the pins
(``scripts/pattern_faults.py --case``), the same fault fails, so the
patterns detect it and only the credit is wrong. Why the accounting names
``core_0`` was not found. The coverage report gives 97.20% test coverage
and 94.56% fault coverage, with 502 undetected and 7,008 ATPG-untestable
faults.

The gate-level form of mutant 14 (``tests/cases/mutant_14_both_reset.tcl``)
made ``make scan-sim`` fail on chains 0 and 4 of the final netlist, as
that case file records. ``make macro-inputs`` on the final database gave
+3.871 ns at the slowest macro input (``A_REN``).

4 Hand-off views
================

``make views`` wrote the five SDC views, and their check passed on each and
failed on the old plain copy:

.. code-block:: text

   check_sdc_views: build/flow/views/ribwort_rmsc_func_133.sdc: plain, every clock propagated, speed grade 133
   check_sdc_views: build/flow/views/ribwort_rmsc_func_117.sdc: plain, every clock propagated, speed grade 117
   check_sdc_views: tests/cases/bad_views_func_133.tcl: clock OCLK is not propagated

Read by OpenSTA alone with the delivered netlist, the fast corner's SPEF
and the cell and pad Liberty of that corner, ``ribwort_rmsc_func_133.sdc``
gave a worst hold slack of +0.04 ns, against the sign-off command's
+0.057 ns, and the old plain copy -0.02 ns with every clock ideal (run by
hand, outside ``make signoff``).

5 Pictures
==========

``full-42-route.png`` is the routed chip, ``full-42-clock.png`` the register
clock arrivals, ``full-42-congestion.png`` the congestion after global route
and ``full-42-place.png`` the placement by unit (``make final-images
place-images congestion-map``, run on the run's database).
``full-42-clock-power.rst`` and ``full-42-power-account.rst`` are the run's
clock power and power account reports, as their generators wrote them.
