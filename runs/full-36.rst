.. ============================================================================
.. full-36.rst : recorded run of release 2.2 and its rebuild
.. ============================================================================

==========================================================
Full runs 36 and 37: release 2.2, production test
==========================================================

1 Run
=====

Full run 36 is the recorded run of release 2.2. It built commit ``b9e379a``
from a clean checkout, with an empty build folder, in one command::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

Full run 35, the same command on the same commit, was cut off during the
sign-off command's DRC, after its patterns, when the machine it ran on was
replaced, and its build was lost with that machine. Full run 36 started
again from nothing on the new machine, which had to build the pattern tools
as well. Its final netlist
(sha256 ``3188f21e2707a497...``) equals that of the observe taps run
(``observe-taps-1.rst``) and of full run 35, so the flow repeated on a
machine of the same kind; the pattern count, the chains and every class of
the coverage report equal full run 35's.

The whole command took 136 minutes: 37 minutes to the final database, 8 to
the GDS and the views, 14 for the pattern tools' build (40 s) and ``make
patterns``, 46 for the sign-off command at the grade (its DRC 46 of them,
beside the other checks), 2 for the 117.6 MHz timing, and 29 for the own
checks and simulations.
The sign-off command (version 1.6d) on ``signoff/ribwort_rmsc_133.toml``
gave:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 422 s
   OPEN  mutants      0 of 2 items passed, 1267 s
   PASS  drc          3 of 3 items passed, 2775 s
   SIGNOFF OPEN ribwort_rmsc_133 (not signed off): 26 passed; open: mutants, routing;
   not applicable: lock, frozen, rebuilt, levels, faults, record

The open items are the three ``tool:`` rows of ``signoff/pending``, tried
again in this run: ``routing:top_layer`` still flags the 45 bond pads on
TopMetal2, ``mutants:all`` is 25 of 30 (83.3%) as in release 2.1, and ``mutants:control`` is 13 of 20 (65%), because the
command's proof of mutant 93 stops at its CPU limit (``tb/README.md``,
section 12.7). ``lock`` had nothing to compare in that checkout, which has
no lock folder beside it, as in full run 33; the working checkout passes it
(3 of 3). The same database
passed its eight timing checks at 117.6 MHz (``signoff/ribwort_rmsc.toml
--only timing``) in all three modes at every corner. The own checks:

.. code-block:: text

   checks: 10 passed, 0 failed
   PASS  clock_power: clock network 24.160 mW, at most 27.2 mW
   FIGURES PASS (8.503 ns and 7.5 ns)
   scan_shift: PASS
   reset_x: PASS
   memtest_faults: PASS
   mutant_proof: PASS: mutant_93_memtest_op_step.patch changes no output
   pattern_sim: PASS
   pattern_faults: PASS

``make checks`` ran its ten steps, the observe tap check among them (648
pins tapped, no cell between a tap and its pin). ``make pattern-sim`` ran
all 4,232 patterns in parallel and seven serially through the pins, with 0
mismatches in 28,822,050 compared bits, in 4.7 min. ``make
pattern-faults`` drew 200 detected faults (119 at random, 45 for the
units, 12 each on the observe registers, the XOR trees and the clock gate
enables) and every one failed its credited pattern, 159 run in parallel
and 41 serially, in 15.4 min; 25 of them, 17 on register clock pins, were
seen only as an X where the file expects L or H (``tb/README.md``, section
14.7).

``runs/signoff.csv`` holds the run's 15 recorded figures.

Full run 37 rebuilt the release commit ``6c92d21`` from a copy of this
run's build in a clean checkout of that commit, with ``make signoff
NUM_CORES=8``, in 91 minutes. Every flow stage and the GDS were current,
since the release commit changes no build input; the views, the patterns,
the sign-off commands, the own checks and the simulations ran again. The
sign-off command gave SIGNOFF OPEN with 27 checks passed, ``record`` among
them (17 of 17 items against ``runs/signoff.csv``), and the same three
``tool:`` rows open. Of its 105 figures only the RTL simulation's wall time
differs from this run's. Every hand-off view but the STIL file equals this
run's byte for byte, and the STIL file differs only in its ``Date``
header. The coverage report, the clock power report and every own check
report equal this run's apart from run times and the STIL file's digest,
and every own check and simulation passed again, the pattern fault check
with 200 of 200 detected. The 117.6 MHz timing passed 8 of 8. A CI run
(``bash .ci/run``) on a clean clone of the release commit with an empty
HOME passed 10 of 10 steps in 6.7 minutes beside it.

2 Capture mode
==============

The table gives the sign-off command's worst slack of ``capture`` at each
corner, on release 2.1's final database (``capture-1.rst``) and on this
run's, with extracted parasitics.

===========  ======================  ======================
Corner       Release 2.1, capture-1  Release 2.2, full run 36
             setup / hold, ns        setup / hold, ns
===========  ======================  ======================
slow         +18.093 / +0.284        +13.781 / +0.294
typical      +18.817 / +0.157        +16.204 / +0.173
fast         +19.221 / +0.090        +17.380 / +0.095
===========  ======================  ======================

Setup in ``capture`` is bounded by the tester's 20 ns at the pins
(specification 12.2). On release 2.1 its worst path ran from ``scan_in[2]``
to a read register's ``SCD``; here it is the PCLK_IN write pointer
``u_core/u_capture/write_binary[0]_reg``, the last register of chain 4,
through two buffers and the output pad to ``scan_out[4]``. The
register-to-register paths keep more than 32 ns. The worst hold of
``capture`` is ``fifo_word[3][0]`` to ``fifo_word[2][1]`` of the PCLK_IN
capture FIFO at the fast corner, a scan input (``SCD``) that ``shift``
shares, and at the slow and typical corners a CORE_CLK register pair
through ``D``, which the timer checks in ``shift`` as well (+0.294 and
+0.173 ns in both modes). The flow's hold pass in ``capture`` (worst
+0.080 ns with estimated parasitics) and the ECO plans of ``capture`` in
both rounds found no endpoint below the 0.05 ns margin.

Slow corner, setup (``timing/capture/slow_1p08V_125C/setup.rpt``)::

   Startpoint: u_core/u_capture/write_binary[0]_reg
               (rising edge-triggered flip-flop clocked by PCLK_IN)
   Endpoint: scan_out[4] (output port)
   Path Group: path delay
                       0.1179    0.0000    0.0000 ^ u_core/u_capture/write_binary[0]_reg/CLK (sg13g2_sdfrbpq_2)
        5  198.4954    0.6444    0.8388    0.8388 ^ u_core/u_capture/write_binary[0]_reg/Q (sg13g2_sdfrbpq_2)
        1  228.0565    0.1920    0.4914    1.3302 ^ wire26527/X (sg13g2_buf_8)
        1   41.5541    0.0947    0.3950    1.7252 ^ scan_out_buffer_4/X (sg13g2_buf_4)
        2 10000.0000    3.7483    4.4942    6.2194 ^ g_scan[4].u_pad_out/pad (sg13g2_IOPadOut16mA)
                       2.8112    0.0000    6.2194 ^ scan_out[4] (out)
                                20.0000   20.0000   max_delay
                                          13.7806   slack (MET)

Fast corner, hold (``timing/capture/fast_1p32V_m40C/hold.rpt``, the clock
paths' builder stages left out)::

   Startpoint: u_core/u_capture/fifo_word[3][0]_reg
   Endpoint: u_core/u_capture/fifo_word[2][1]_reg
                       0.0318    0.0007    0.4245 ^ u_core/u_capture/fifo_word[3][0]_reg/CLK (sg13g2_sdfrbpq_1)
        2   13.3971    0.0402    0.1446    0.5691 v u_core/u_capture/fifo_word[3][0]_reg/Q (sg13g2_sdfrbpq_1)
                       0.0402    0.0011    0.5702 v u_core/u_capture/fifo_word[2][1]_reg/SCD (sg13g2_sdfrbpq_1)
                       0.0312    0.0010    0.5653 ^ u_core/u_capture/fifo_word[2][1]_reg/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.6153   clock uncertainty
                                -0.0448    0.5704   clock reconvergence pessimism
                                -0.0950    0.4754   library hold time
                                           0.0948   slack (MET)

3 Worst paths by class
======================

The table gives the worst path of each path group in the sign-off command's
timing (``timing/*/setup.rpt`` and ``hold.rpt`` of the run), with extracted
parasitics, at speed grade 133.

=====================================================  =========  =======  ======
Class                                                  Slack, ns  Mode     Corner
=====================================================  =========  =======  ======
SRAM read, ``u_raw3`` ``A_DOUT[49]`` to ``rdata``       +0.113     func     slow
Serializer outputs, ``fall_bank[12]`` to ``ser_lv``     +1.034     func     slow
Scan outputs, ``scan_out[4]``                           +1.281     func     slow
Reset release, recovery (``div_fall_a``)               +1.799     func     slow
Sensor inputs, ``sen_data[2]``                          +2.080     func     slow
OCLK_Q bank reset synchronizer                         +2.263     func     slow
Hold, ``u_raw1`` ``A_DIN`` from the pack registers      +0.051     func     fast
Hold, PCLK_IN capture FIFO (``SCD``)                   +0.095     all      fast
Hold, CORE_CLK register to register, shift and         +0.098     shift,   fast
capture                                                           capture
Hold, OCLK_Q bank reset synchronizer                   +0.177     func     fast
Reset removal (``line_count``, FIFO write side)        +0.296     func     fast
=====================================================  =========  =======  ======

The flow's own final report (OpenSTA with ``constraints/func.sdc``, the
scan enable left free) reads the fast corner's worst hold at +0.023 ns, on
``u_raw1/u_mem/A_DIN[53]`` next to a tap buffer, as the observe taps run
did (``observe-taps-1.rst``, section 3); the sign-off command, with
``scan_en`` held, reads +0.051 ns on ``A_DIN`` of the same macro. The
setup of the release at 117.6 MHz is +1.114 ns at the slow corner,
+2.268 ns typical and +2.349 ns fast, with the same hold.

4 Macro inputs
==============

``make macro-inputs`` (``scripts/macro_inputs.tcl``) reads the setup slack
at the macros' functional input pins in ``func`` at the slow corner with the
final extraction. Release 2.1's database was built again for it from
``2b33f28`` with ``make final NUM_CORES=8``; its flow reports equal full run
33's (SRAM read +0.095 ns, ``A_DIN`` hold +0.053 ns), and its sign-off
power check gave full run 33's 54.20 mW. Its figures were read with the
flow's slow extraction (``8_final_slow.spef``) and this run's with the
sign-off command's; on this run's database both give the same figures. The
byte masks are tied and untimed.

==============  =========================  =========================
Pins            Release 2.1 (``2b33f28``)  Release 2.2, full run 36
==============  =========================  =========================
``A_ADDR``      +5.453 ns                  +5.192 ns
``A_DIN``       +4.195 ns                  +5.275 ns
``A_MEN``       +3.005 ns                  +2.653 ns
``A_WEN``       +2.250 ns (``u_raw1``)     +2.520 ns (``u_raw2``)
``A_REN``       +3.226 ns                  +2.869 ns
==============  =========================  =========================

Every pin keeps more than 2.5 ns. The tap buffers put one cell in front of
each ``A_ADDR`` and ``A_DIN`` pin and the observer's load on its net, and
``A_DIN`` gained 1.08 ns because its nets are now driven at the pins. The
figures of ``production-1.rst``, section 5, came from a session script that
was not kept, and read release 2.1 up to 0.05 ns higher; this table
replaces them.

5 Clock network power
=====================

``full-36-clock-power.rst`` is the clock power report of the run:
24.160 mW of the chip's 58.045 mW, against 26.081 mW of 54.20 mW in
release 2.1.

========================================  ===============  ===============
Kind, CORE_CLK                            Full run 33      Full run 36
========================================  ===============  ===============
Builder buffers above the gates           781, 12.844 mW   690, 11.834 mW
Leaf trim buffers                         1,216, 2.849 mW  852, 1.882 mW
Clock gate copies                         1,357, 4.754 mW  1,323, 4.623 mW
Leaf buffers to registers                 322, 1.930 mW    337, 2.093 mW
All clock cells, every clock              5,802, 26.08 mW  5,300, 24.16 mW
Chip, workload                            54.20 mW         58.05 mW
========================================  ===============  ===============

The chip draws 3.84 mW more than release 2.1 in the workload, although its
clock network draws 1.92 mW less. Release 2.1's figures here come from the
sign-off command's power check (``--only power``) on release 2.1's database
built again for section 4, which gave 54.20 mW as full run 33 did. By
instance, the pad of ``scan_out[4]`` draws 5.21 mW, against 0.00 mW in
release 2.1: chain 4 now ends on ``u_core/u_capture/write_binary[0]_reg``,
a bit of the capture FIFO's write pointer, which changes with every sensor
word, and a ``scan_out`` pin follows the last register of its chain in
functional operation, into the sign-off command's 10 pF board load. The
stitching orders each chain by location, so which register ends chain 4
follows the placement. The 110 observe registers, their 110 tie cells and
the 648 tap buffers draw 0.61 mW; the XOR cells carry no name of their own.
The clock tree's builder and trim buffers account for the fall of the
clock network.

6 Reset tree and duty
=====================

``make reset-report`` on the run's final database, with its extracted
parasitics:

================================  ====================  ====================
Figure                            Full run 33           Full run 36
================================  ====================  ====================
Buffers, depth                    258, 5                257, 4
Latest clear pin after the mux    2.259 ns (slow)       1.721 ns (slow)
Recovery, worst on the tree       +1.640 ns (slow)      +1.747 ns (slow)
Removal, worst on the tree        +0.857 ns (fast)      +0.709 ns (fast)
================================  ====================  ====================

The OCLK edges at the ``oclk`` pin against the 0.25 ns budget, from the
own port checks: the falling edge comes 0.176 ns late at the slow corner
(50.78%, late edges) and 0.199 ns early at the fast corner (49.12%), so the
fast falling edge keeps 0.051 ns of its budget, against 0.037 ns in release
2.1, and the slow one 0.074 ns, against 0.115 ns. The early edges keep
0.078 and 0.075 ns.

7 Pictures
==========

The pictures are ``full-36-route.png``, ``full-36-clock.png``,
``full-36-congestion.png`` (global route, no GCell over 100%, median 17.6%,
99th percentile 88.2%, the same as full run 33) and ``full-36-place.png``
(placement by unit). The window and spread reports of both corners are
excerpted in ``full-36-interface.txt``. The figures against release 2.1
are in ``doc/release.rst`` under "Release 2.2".

.. image:: full-36-route.png
   :width: 600px

.. image:: full-36-clock.png
   :width: 600px

.. image:: full-36-congestion.png
   :width: 600px
