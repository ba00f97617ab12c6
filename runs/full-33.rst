.. ============================================================================
.. full-33.rst : recorded run of release 2.1 and its rebuild
.. ============================================================================

========================================================
Full runs 33 and 34: release 2.1, the memory self-test
========================================================

1 Run
=====

Full run 33 is the recorded run of release 2.1. It built commit ``d321086``
from a clean checkout in one command::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The whole command took 106 minutes: the flow to the views 45, the sign-off
command at the grade 48 (its DRC 48 of them, beside the other checks), and
the 117.6 MHz timing, the own checks and the simulations the rest. Its
placement is full run 32's, since no input of the stages up to placement
changed; its clock tree stage gave clock trial C3's balance, trim and SRAM
lines and timing report (``clock-power-3.rst``) unchanged, at 8 threads
against C3's 3. The sign-off command (version 1.6d) on
``signoff/ribwort_rmsc_133.toml`` gave:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 464 s
   OPEN  mutants      1 of 2 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 2886 s
   SIGNOFF OPEN ribwort_rmsc_133 (not signed off): 26 passed; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are the ``tool:`` rows of ``signoff/pending``, tried again
in this run: ``routing:top_layer`` still flags the 45 bond pads on
TopMetal2, and ``mutants:all`` is 25 of 30 (83.3%) with the same survivors as
full run 32. The same database passed its eight timing checks at 117.6 MHz
(``signoff/ribwort_rmsc.toml --only timing``). ``make checks`` passed its nine
steps, and ``make clock-power``, the pipeline figures at 7.5 ns, the scan
shift through the five chains, the four-state reset simulation and the
memory test's fault simulation (ten runs) passed:

.. code-block:: text

   checks: 9 passed, 0 failed
   PASS  clock_power: clock network 26.081 mW, at most 27.2 mW
   scan_shift: PASS
   reset_x: PASS
   memtest_faults: PASS

``runs/signoff.csv`` holds the run's 15 recorded figures.

Full run 34 rebuilt the release commit ``2b33f28`` from a copy of this
run's build in a clean checkout of that commit, with ``make signoff
NUM_CORES=8``, in 70 minutes. Every stage up to the final database was
current; the GDS stage ran again, since the Makefile then judged it by its
scripts' dates, and gave the same GDS records, only the date fields of the
library and its cells differing. The sign-off command gave SIGNOFF OPEN
with 27 checks passed, ``record`` among them (17 of 17 items against
``runs/signoff.csv``), and the same two ``tool:`` rows open. Every own
check report equals this run's, and of the sign-off command's 93 figures
only the RTL simulation's wall time differs. The clock power, the pipeline
figures and the three simulations passed again.

2 Clock network power
=====================

``full-33-clock-power.rst`` is the clock power report of the run. Against
full run 32, the tree stage balanced the taps to 2.782 ns with four buffers
instead of 3.006 ns with ten, and the leaf trim took 1,216 buffers instead of
2,400 (both counts with the SRAM and divider trims):

========================================  ===============  ===============
Kind, CORE_CLK                            Full run 32      Full run 33
========================================  ===============  ===============
Tap delay buffers                         10, 0.069 mW     4, 0.035 mW
Builder buffers above the gates           784, 12.493 mW   781, 12.844 mW
Leaf trim buffers                         2,400, 5.987 mW  1,216, 2.849 mW
Clock gate copies                         1,357, 4.752 mW  1,357, 4.754 mW
All clock cells, every clock              28.92 mW         26.08 mW
Chip, workload                            57.04 mW         54.20 mW
========================================  ===============  ===============

The strip's five spare leaves now hang on builder nets of the ``a_east`` and
``east`` taps, 27 to 205 um from the nearest leaf of the logic, and their
registers are no longer the earliest CORE_CLK sinks: the worst skew pair is
a row register at 2.875 ns against ``u_weight1``'s clock pin at 2.225 ns,
0.494 ns after the common-path credit (0.596 ns in full run 32).

3 Worst paths by class
======================

The table gives the worst path of each path group in the sign-off command's
timing (``timing/*/setup.rpt`` and ``hold.rpt`` of the run), with extracted
parasitics.

====================================================  =========  ======  ======
Class                                                 Slack, ns  Mode    Corner
====================================================  =========  ======  ======
SRAM read, ``u_raw1`` ``A_DOUT[51]`` to ``rdata``      +0.118     func    slow
Serializer outputs, ``fall_bank[13]`` to ``ser_fv``    +0.881     func    slow
Scan outputs, ``scan_out[4]``                          +1.133     func    slow
Reset release, recovery (``div_fall_a``)              +1.694     func    slow
Sensor inputs, ``sen_data[6]``                         +2.063     func    slow
Hold, ``u_fused1`` ``A_DIN`` from the pack registers   +0.069     func    fast
Hold, shift, FIFO entries                             +0.090     shift   fast
Hold, PCLK_IN capture FIFO                            +0.133     func    fast
Reset removal (``line_period``, FIFO write side)      +0.404     func    fast
====================================================  =========  ======  ======

The flow's own timer (OpenSTA with ``constraints/func.sdc`` and the
extracted parasitics of the final database, scan enable left free) splits
CORE_CLK further. At the slow corner its worst clock gate enable has
+0.193 ns (``word_fv`` into a split gate of the capture unit) and its worst
register-to-register path +0.292 ns (``blend_weight`` to ``fused[11]``),
after the SRAM reads at +0.095 ns; it reads the SRAM read 0.023 ns worse
than the sign-off command. At the fast corner the macros' data and test
inputs are its tightest holds: ``A_DIN`` +0.053 ns, ``A_BIST_DIN`` +0.058 ns and
``A_BIST_ADDR`` +0.068 ns, against the sign-off command's +0.069 ns.

The SRAM read, slow corner, in excerpt (the clock paths' builder stages
left out)::

   Startpoint: u_core/u_linebuf/u_raw1/u_mem
   Endpoint: u_core/u_linebuf/u_raw1/rdata[51]_reg
        1    2.8095    0.0347    0.1077    2.4055 ^ clock_trim_1211/X (sg13g2_buf_1)
        1    3.0912    0.0356    0.0972    2.5027 ^ clock_trim_1212/X (sg13g2_buf_1)
        2    9.5398    0.0476    0.1201    2.6228 ^ clock_leaf_371/X (sg13g2_buf_2)
                       0.0635    0.0002    2.6230 ^ u_core/u_linebuf/u_raw1/u_mem/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
        1    5.5941    0.0697    6.7715    9.3945 ^ u_core/u_linebuf/u_raw1/u_mem/A_DOUT[51] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                       0.0523    0.0003    9.3948 ^ u_core/u_linebuf/u_raw1/rdata[51]_reg/D (sg13g2_sdfrbpq_1)
        2   10.4926    0.0504    0.1129    9.8918 ^ clock_leaf_346/X (sg13g2_buf_2)
                       0.0504    0.0006    9.8923 ^ u_core/u_linebuf/u_raw1/rdata[51]_reg/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.6423   clock uncertainty
                                 0.1935    9.8358   clock reconvergence pessimism
                                -0.3233    9.5125   library setup time
                                           0.1177   slack (MET)

The macro's clock pin, behind the two trims that the SRAM step gave its
leaf, arrives at 2.623 ns late-derated against the register's 2.392 ns
early-derated, about 0.02 ns ahead of it before the 5% derate. The tree
stage had set it 0.147 ns ahead with placement parasitics, the least
advance of the ten, and the routed clock wire took most of that, as in
release 2.0 (``full-27.rst``). The macro's clock to ``A_DOUT`` takes
6.77 ns of the 7.5 ns period.

4 Reset tree and duty
=====================

``make reset-report`` on the run's final database, with its extracted
parasitics:

================================  ====================  ====================
Figure                            Full run 32           Full run 33
================================  ====================  ====================
Buffers, depth                    258, 5                258, 5
Latest clear pin after the mux    2.198 ns (slow)       2.259 ns (slow)
Recovery, worst on the tree       +1.683 ns (slow)      +1.640 ns (slow)
Removal, worst on the tree        +0.844 ns (fast)      +0.857 ns (fast)
================================  ====================  ====================

The OCLK falling edge at the ``oclk`` pin, late edges, against the
0.25 ns budget: +0.135 ns at the slow corner (50.60%) and -0.213 ns at the
fast corner (49.05%), against +0.238 and -0.182 ns in full run 32 and
+0.236 and -0.171 ns in release 2.0. With the leaves back near release
2.0's level, the two-buffer trim gives about the edges of its hold-stage
trial (+0.126 and -0.222 ns, ``reset-tree-1.rst``): 0.115 ns of margin at
the slow corner and 0.037 ns at the fast one.

5 Figures
=========

The pictures are ``full-33-route.png``, ``full-33-clock.png``,
``full-33-congestion.png`` (no GCell over 100%, 99th percentile 88.2%) and
``full-33-place.png`` (the same placement as full run 32), and the window
and spread reports of both corners are excerpted in
``full-33-interface.txt``. Release 2.0's figures are those of
``full-27.rst``.

=============================================  ======================  ======================
Figure                                         Release 2.0, run 27     Release 2.1, run 33
=============================================  ======================  ======================
Die                                            2662.1 x 2160 um        2730.9 x 2160 um
Logic cells at synthesis                       24,266                  26,541
Registers                                      6,902                   7,239
Cells placed                                   43,284                  45,600
Cell area, sign-off                            799,682 um2             848,655 um2
Utilization, own cells                         52.5%                   52.2%
Setup, slow / typical / fast                   +0.067 / +1.639 /       +0.118 / +1.637 /
                                               +2.313 ns               +2.321 ns
Hold, slow / typical / fast                    +0.207 / +0.121 /       +0.209 / +0.122 /
                                               +0.057 ns               +0.069 ns
CORE_CLK skew, slow / fast                     0.502 / 0.226 ns        0.494 / 0.217 ns
CORE_CLK insertion, slow / fast                3.030 / 1.302 ns        2.948 / 1.270 ns
Power, workload                                53.43 mW                54.20 mW
Clock network power                            25.48 mW                26.08 mW
Static IR drop, workload, VDD / VSS            0.70 / 0.55%            0.56 / 0.48%
Grid current density, workload                 62.8%                   17.5%
Grid current density, test, 133.33 MHz         163.0% (estimate)       39.0%
IR drop under the test, VDD / VSS              1.70 / 1.51%            1.53 / 1.29%
OCLK duty, slow / fast, late edges             51.05 / 49.24%          50.60 / 49.05%
Switching spread, slow, rising / falling       0.888 / 0.901 ns        0.871 / 0.850 ns
Throughput, workload                           73.47 Mpixel/s          73.47 Mpixel/s
Mutants, all / control                         86.7 / 100%             83.3 / 70%
=============================================  ======================  ======================

Release 2.0's test figures are the grid computation on its database
(``memtest-grid-1.rst``), since that release has no test. The test draws
87.35 mW in the macros and 131.0 mW in all at 133.33 MHz on this database
(``make checks``, step ``memtest_grid``, kit typical Liberty for the macros).
The latency figures of the bench are release 2.0's, as its vectors are:
worst row offset 11,215.6 ns at -200 ppm, spreads 14.95 and 14.41 ns.

.. image:: full-33-route.png
   :width: 600px

.. image:: full-33-clock.png
   :width: 600px

.. image:: full-33-congestion.png
   :width: 600px
