.. ============================================================================
.. full-7.rst : seventh build, the release run
.. ============================================================================

===========
Full run 7
===========

1 Run
=====

Full run 7 is the release run. It was made as one command from a clean
checkout of commit ``62044e9``, with an empty home folder, and its sign-off
was recorded into ``runs/signoff.csv``::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

It took 84.5 minutes on 8 threads: 30 minutes from synthesis to the views,
50 minutes of sign-off (DRC most of it), then the own checks and both
simulations. Commits after ``62044e9`` change only documents and records.

Three changes separate it from full run 6.

* The divider's rising registers hung on a builder leaf behind their
  test-mode mux, which the leaf trim does not see, and were the earliest
  CORE_CLK sinks of full run 6 by 0.08 ns (2.105 ns against 2.185 ns for the
  next register at the slow corner). ``flow/clock_tree.tcl`` now puts one trim
  buffer in front of both inputs of that mux and one in front of the falling
  registers' inverter, so that OCLK keeps its duty cycle. On full run 6's
  placement the skew after the tree went from 0.464 to 0.425 ns.
* The sensor window is timed at both the constraints' driving cell and the
  stated 1.0 ns edge, and each pin keeps the worse slack.
* The timing models are written without the constraints' driving cell.

2 Results
=========

The sign-off command (version 1.6d) gave SIGNOFF OPEN with 27 checks passed
and one item open, ``routing:top_layer``, the ``tool:`` row of the 45 bond
pads on TopMetal2. ``lock``, ``frozen``, ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge. All seven own checks, the
scan shift simulation and the four-state reset simulation passed. The table
compares the figures with those of full run 6.

============================================  ================  ================
Figure                                        Full run 6        Full run 7
============================================  ================  ================
Setup, worst corner and mode                  +0.417 ns         +0.407 ns
Hold, slow / typical / fast                   +0.092 / +0.065   +0.145 / +0.086
                                              / +0.043 ns       / +0.049 ns
IR drop VDD / VSS                             0.78 / 0.68 %     0.78 / 0.68 %
Power, workload run, typical / clock tree     56.4 / 32.3 mW    56.4 / 32.3 mW
CORE_CLK skew, slow / fast                    0.565 / 0.240 ns  0.484 / 0.202 ns
CORE_CLK insertion, slow / fast               2.816 / 1.217 ns  2.816 / 1.216 ns
PCLK_IN capture skew, slow / fast             0.081 / 0.047 ns  0.081 / 0.047 ns
Sensor spread, slow / fast                    0.386 / 0.586 ns  0.386 / 0.586 ns
Switching spread, rising bank, slow / fast    0.906 / 0.652 ns  0.884 / 0.644 ns
Switching spread, falling bank, slow / fast   0.853 / 0.632 ns  0.847 / 0.629 ns
Grid current density, worst                   45.8 % of limit   45.9 % of limit
Utilization on the fixed outline              45.4 %            45.4 %
Cell area                                     802,798 um2       802,758 um2
DRC, LVS, antennas, gatesim                   pass              pass
Scan shift, reset check                       pass, pass        pass, pass
============================================  ================  ================

The earliest CORE_CLK register is now ``u_core/u_fusion/exposure_step[13]``
at 2.185 ns, and the worst pair gives::

   PASS  core_skew_rise         0.484 ns over 6681 clock pins, at most 0.6

The ECO's first round gave 83 hold endpoints a delay cell each and buffered
3 drivers over the slew or load limit, the second round 15 endpoints. The
chains have 1,675, 1,676, 1,675, 1,676 and 180 registers, as in full run 6.
``full-7-interface.txt`` is the excerpt of the window and spread reports at
both corners (``make report-excerpt``).

The bench and the final netlist's simulation gave the same latency figures
in both ``latency`` runs:

==================  ============  =====================  ===========  ===========
Run                 Worst row     Limit at that row      Least        Offset
                    offset        (5 lines + 250 cycles) margin       spread
==================  ============  =====================  ===========  ===========
+200 ppm, seed 1    12,711.6 ns   15,591.1 ns            2,879.4 ns   16.95 ns
-200 ppm, seed 2    12,715.5 ns   15,596.4 ns            2,881.0 ns   16.35 ns
==================  ============  =====================  ===========  ===========

3 Pictures
==========

``full-7-route.png`` is the routed chip (Metal2 to Metal5, from the GDS
before fill), ``full-7-clock.png`` the CORE_CLK arrival at every register at
the slow corner, and ``full-7-congestion.png`` the global route's use of each
GCell at ``7_groute`` (median 9.1%, 99th percentile 77.3%, none over 100%).

.. image:: full-7-route.png
   :width: 600

.. image:: full-7-congestion.png
   :width: 600

4 Not checked
=============

The checkout had no lock folder beside it, so ``lock`` read N/A in this run.
``signoff lock`` in the project's own checkout gave LOCK PASS (0 of 1 locked
files missing or changed). The OCLK duty cycle at the pin is reported, not
judged: 49.73% at the slow corner and 48.71% at the fast corner (late
edges), where the ``oclk`` pad's rise into 10 pF is 0.33 ns slower than its
fall.
