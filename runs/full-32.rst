.. ============================================================================
.. full-32.rst : release 2.1, recorded run of the memory self-test
.. ============================================================================

=============================================
Release 2.1: full run 32, the recorded run
=============================================

1 Run
=====

Full run 32 built commit ``5884237`` from a clean checkout in one command::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The flow to the views took 48 minutes and the sign-off command 56, its DRC
55 of them. The sign-off command (version 1.6d) on
``signoff/ribwort_rmsc_133.toml`` gave:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 485 s
   OPEN  mutants      1 of 2 items passed, 1245 s
   PASS  drc          3 of 3 items passed, 3308 s
   SIGNOFF OPEN ribwort_rmsc_133 (not signed off): 26 passed; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are the ``tool:`` rows of ``signoff/pending``. The same
database passed its eight timing checks at 117.6 MHz. ``make checks``
passed its nine steps, the memory test's grid step among them, and the
pipeline figures, the scan shift through the five chains, the four-state
reset simulation and the memory test's fault simulation passed.
``make clock-power`` failed:

.. code-block:: text

   clock_power: clock network 28.915 mW, sign-off 28.915 mW; chip 57.035 mW, sign-off 57.035 mW
   FAIL  clock_power: clock network 28.915 mW, at most 27.2 mW

Its first attempt in the run stopped on the timer's warnings about the
``A_BIST_EN`` bound in the sign-off power session, which reads the macros
without their timing (``STA-1551 ... is not a valid endpoint``). The script
now passes such warnings on as notes, and the figure above is the same
script's on the run's own reports.

2 Clock power
=============

The table gives the clock cells whose share grew against full run 29, which
had no spare groups in the east strip.

=========================  ===============  ===============
Kind                       Full run 29      Full run 32
=========================  ===============  ===============
Leaf trim range, slow      2.808-2.945 ns   3.055-3.202 ns
Leaf trim buffers          1,683            2,384
Clock network power        26.65 mW         28.92 mW
CORE_CLK skew, slow        0.530 ns         0.596 ns
=========================  ===============  ===============

The four spare groups in the strip, each with its registers, hang on the
east tap's leaf trees at the far end of the strip, and the latest leaf came
0.25 ns later. The leaf trim raises every early leaf to a quantile of the
leaves, so 700 more trim buffers followed it. Trial S1 of release 1.3 had
seen the same effect of spare registers in the strip. The fix to build is a
spare plan that keeps the strip's pad drives within reach without spare
registers in the strip, for example groups of gates only there, or groups
at the register gap's east edge.

3 Figures
=========

The pictures are ``full-32-route.png``, ``full-32-clock.png``,
``full-32-congestion.png`` and ``full-32-place.png``, and the window and
spread reports of both corners are excerpted in ``full-32-interface.txt``.
Release 2.0's figures are those of ``full-27.rst``.

=============================================  ======================  ======================
Figure                                         Release 2.0, run 27     Run 32
=============================================  ======================  ======================
Die                                            2662.1 x 2160 um        2730.9 x 2160 um
Logic cells at synthesis                       24,266                  26,541
Registers                                      6,902                   7,239
Cells placed                                   43,284                  46,866
Cell area, sign-off                            799,682 um2             858,171 um2
Utilization, own cells                         52.5%                   52.8%
Setup, slow / typical / fast                   +0.067 / +1.639 /       +0.121 / +1.581 /
                                               +2.313 ns               +2.289 ns
Hold, slow / typical / fast                    +0.207 / +0.121 /       +0.220 / +0.130 /
                                               +0.057 ns               +0.063 ns
CORE_CLK skew, slow / fast                     0.502 / 0.226 ns        0.596 / 0.240 ns
CORE_CLK insertion, slow / fast                3.030 / 1.302 ns        3.166 / 1.358 ns
Power, workload                                53.43 mW                57.04 mW
Clock network power                            25.48 mW                28.92 mW
Static IR drop, workload                       0.70% VDD               0.60% VDD
Grid current density, workload                 62.8%                   20.0%
Grid current density, test, 133.33 MHz         163.0% (estimate)       50.8%
IR drop under the test, VDD / VSS              1.70 / 1.51%            1.55 / 1.31%
OCLK duty, slow / fast, late edges             51.05 / 49.24%          51.06 / 49.19%
Switching spread, slow, rising / falling       0.888 / 0.901 ns        0.876 / 0.864 ns
Throughput, workload                           73.47 Mpixel/s          73.47 Mpixel/s
Mutants, all / control                         86.7 / 100%             83.3 / 70%
=============================================  ======================  ======================

Release 2.0's test figures are the grid computation on its database
(``memtest-grid-1.rst``), since that release has no test. The latency
figures of the bench are unchanged, as its vectors are.
