.. ============================================================================
.. atpg.rst : stuck-at scan patterns and their coverage
.. ============================================================================

=====================================
ribwort-rmsc stuck-at scan patterns
=====================================

1 Design
========

Every register of ribwort-rmsc is an ``sg13g2_sdfrbpq`` scan register on one
of five chains, and the stuck-at patterns test the logic between them through
one capture pulse each. ``make patterns`` builds them from the final netlist
``build/flow/8_final.v`` in five steps, each a script under
``scripts/atpg/``: the chain trace (``chains.py``), the test view
(``view.py``), generation per capture domain (``generate.py``), the good
machine's expected values (``simulate.py``) and the STIL file
(``write_stil.py``, read back by ``check_stil.py``). The coverage accounting
(``coverage.py``) runs last on the finished file. The outputs stay in
``build/patterns/``.

The figures come from ``make patterns`` on the final netlist of full run
36, the recorded run of release 2.2 (``runs/full-36.rst``), on 3 threads,
where not said otherwise. The first runs were made on release 2.1's final
netlist (full run 33), and the coverage was first accounted on trial T2 of
release 2.2 (``runs/production-1.rst``); their figures are named as such.

2 Test view
===========

2.1 Cells
---------

The view is read from the netlist with the cell functions of the kit's
typical Liberty files (standard cells at 1.20 V and 25 C, pads at
1.2/3.3 V). The table gives what becomes of each kind of cell.

=============================================  ================================================
Cell                                           In the view
=============================================  ================================================
``sg13g2_sdfrbpq_1``, ``_2``                   cut: ``Q`` is a pseudo input, the next state a
                                               pseudo output
``sg13g2_slgcp_1``                             enable of its registers' capture
``RM_IHPSG13_*``                               black box: outputs unknown, inputs not observed
``sg13g2_IOPadIn``, ``sg13g2_IOPadOut*``       buffer between pin and core
test-mode gate ahead of each ``scan_out`` pad  outside the view, which observes no scan output
                                               in capture (section 4 gives the chain trace)
tie cells                                      constants
fill, decap, tap, antenna, corner, bond pads   removed
supply pads                                    removed
spare cells (``spare_<group>_<kind>``)         removed, after a check that no spare drives a
                                               cell outside the spares
every other cell                               its Liberty function
=============================================  ================================================

The capture conditions are constants of the view, as the table gives them.
The clock pins are low at the strobe, which is all the view sees of them.

==============  =====
Pin             Value
==============  =====
``test_mode``   1
``scan_en``     0
``rst_n``       1
``pclk_rst_n``  1
``core_clk``    0
``pclk_in``     0
==============  =====

With these values every register's ``SCE`` is 0 and ``RESET_B`` 1, and every
clock gate's ``SCE`` is 0, so a register captures ``D`` and a gated register
captures ``GATE ? D : Q``. The view stops with an error if a register's
``SCE`` or ``RESET_B`` is not constant in capture, if the capture logic
reaches a net without a driver or a cell that is not combinational, and if a
register would capture a clock net, whose low value holds only at the
strobe.

2.2 Capture domains
-------------------

Each register's ``CLK`` is traced back with ``test_mode`` at 1 through
buffers, inverters, clock gates and clock muxes to the ``core_clk`` or
``pclk_in`` pad. A cell on the path must pass exactly one net given the
constants, and the path must not invert, otherwise the view stops. The
falling-edge registers of specification 2.3 trace to ``core_clk`` through
their test-mode clock mux. The table gives the domains of the run.

=========  =========  ===========  =================
Domain     Registers  Behind a     Generator outputs
                      clock gate
=========  =========  ===========  =================
CORE_CLK   7,169      5,999        6,608
PCLK_IN    180        151          195
=========  =========  ===========  =================

The generator outputs are the 15 serializer pins and each captured register
whose next state cannot depend on an unknown value. The SRAM outputs and the
scan inputs (not driven in capture) are unknown, 581 nets in all, and 576
CORE_CLK registers load from an SRAM output, so they are left out. The
dependence is structural but takes the constants into account (an input of a
cell counts only if some value of the cell's other free inputs lets it
through).

3 Generation
============

``quaigh`` generates patterns for each domain. In the CORE_CLK view the
PCLK_IN registers hold, so their ``Q`` are inputs and their next state is not
observed, and the PCLK_IN view is the other way round. ``quaigh`` first
applies random patterns, then finds a pattern by SAT for each fault left,
adds random variations of it and keeps a greedy cover of the detections. It
keeps one flag for every pair of fault and tried pattern. On the whole
CORE_CLK view of release 2.1 (117,436 faults) it held 9 GB after 74,000 tried
patterns at 97% of the faults and was stopped, so each domain's outputs are
split by register name into parts of at most 20,000 view gates, run
separately, and a pattern that repeats another one on the bits the chip
applies is dropped. Parts of 8,000 gates, tried first, ran in 40 s instead of
95 s but gave 4,425 CORE_CLK patterns on release 2.1's netlist against 4,115
with parts of 20,000, which hold up to 4.0 GB each. The tools are pinned, as the
table gives them, and ``scripts/install_test_tools.sh`` installs them into
``build/tools/``.

=================================  =======  ==========================================
Tool                               Version  Source
=================================  =======  ==========================================
``quaigh``                         0.0.5    crates.io, ``cargo install --locked``, with
                                            its bundled solver, built without native
                                            code generation
``nl2bench`` (netlist to gates)    0.13.0   PyPI, in ``build/tools/venv``, its
                                            dependencies pinned in
                                            ``scripts/atpg/requirements.txt``
=================================  =======  ==========================================

The seed is 1 for every part and the parts run 3 at a time. A run repeats
exactly: two runs of the same netlist gave the same patterns. The table gives
the generation of the run.

=========  =====  ========  ===============  =======================
Domain     Parts  Patterns  Repeats dropped  Run time
=========  =====  ========  ===============  =======================
CORE_CLK   4      4,154     330              87.4 s (149.3 s of CPU)
PCLK_IN    1      75        0                1.0 s
=========  =====  ========  ===============  =======================

4 Expected values
=================

The expected values come from a three-valued simulation of the generator's
own gate view, all patterns of a domain at once, with the SRAM outputs and
scan inputs unknown (63.9 s in full run 36). A captured register takes
``GATE ? D : Q`` with an unknown enable giving an unknown value unless
``D`` and ``Q`` agree. A
captured register left out of the generator's outputs (section 2.2) unloads
X in every pattern, although the simulation knows about 2% of those values
(an SRAM output blocked by the value of a select). Where the simulation's value
is known, it is compared with ``quaigh simulate`` on every part, and
27,449,632 CORE_CLK and 14,625 PCLK_IN outputs agreed, none differed. The
first 8 patterns of each domain are also evaluated on the netlist's own cells
with their Liberty functions read apart from ``nl2bench``, which checks the
view itself, and all 113,216 known values agreed.

The reset patterns load ones with both clocks stopped and pulse one reset pin
low for a cycle. A register unloads 0 when its ``RESET_B`` is low with that
pin low and ``test_mode`` at 1, found by propagating the pin values and the
loaded ones through the netlist until nothing changes. ``rst_n`` clears 1,892
registers and ``pclk_rst_n`` 67, and none is unknown.

The chains are traced from each ``scan_in`` pad through buffers and ``SCD``
pins to the matching ``scan_out`` pad with ``test_mode`` and ``scan_en`` at 1.
Since release 2.3 a test-mode gate (``g_scan[i].u_gate``) stands between a
chain's last register and its pad, an ``sg13g2_and2_1`` of the chain end and
``test_mode`` that holds the pin at 0 in operation. The trace follows a cell
only where the shift values leave it one input that passes, so it passes
the gate with ``test_mode`` at 1 and stops at a gate whose other input is a
functional net (``tests/cases/bad_atpg_scan_gate.tcl``). The trace stops
with an error on a break, a fork, an inversion, a register whose ``SCE`` or
``RESET_B`` is not high in shift, a closed clock gate, a register of the
other clock, and a register on no chain. The pattern simulation and the
coverage accounting trace the chains again by their own rules. They accept
buffers and delay cells between the registers and, between the last
register and the pad, only an AND whose other input comes from the
``test_mode`` pad through buffers.

5 Pattern file
==============

``build/patterns/ribwort_rmsc.stil`` follows the project's pattern file
convention (STIL 1.0, 25 MHz, strobe at 15 ns, pulse from 20 to 30 ns). It
holds the chain test, the CORE_CLK patterns ``core_N``, the PCLK_IN patterns
``pclk_N`` and the two reset patterns, each load overlapping the previous
unload. ``check_stil.py`` reads the file back through its own ``ScanCells``
and compares every load, unload and capture with the simulation. It also
checks that ``load_unload`` sets ``test_mode`` to 1 before its shift and
keeps it there, since each scan output's test-mode gate passes the chain
only then (``tests/cases/bad_pattern_stil_test_mode.sed``).
``build/patterns/summary.txt`` gives the run's figures, which the table
repeats.

====================  =========================================
Item                  Value
====================  =========================================
Chains                1,792, 1,792, 1,792, 1,793 (CORE_CLK) and
                      180 (PCLK_IN) registers
Shift cycles a load   1,793
Vectors a pattern     1,796: one without a pulse, 1,793 shifts
                      and the two capture vectors
Patterns              4,232: chain test, 4,154 CORE_CLK, 75
                      PCLK_IN, 2 reset
Test time, CORE_CLK   298.4 ms at 25 MHz
Test time, PCLK_IN    5.4 ms at 25 MHz
Whole file            7,602,464 vectors, 304.1 ms at 25 MHz
File size             77.6 MB
Expected values       63.9 s
``make patterns``     3 min 2 s up to the coverage accounting,
                      10 min 15 s for the accounting
====================  =========================================

6 Coverage
==========

``scripts/atpg/coverage.py`` counts the faults of specification 12.5 on the
final netlist from the delivered file alone. Its fault simulator
(``scripts/atpg/faultsim.cpp``, built with ``g++ -O2``) simulates the capture
and reset patterns 64 at a time from their loads, and the chain test and the
reset patterns' shifts cycle by cycle from an unknown start, in groups of 63
faults. A fault on a register's own pins is simulated in the chain test from
both power-up values of that register and credited only when both detect it.
A fault that holds a clock constant (a stuck buffer or inverter of the clock
cone, or a clock gate's clock pin or output) is run the same way, with every
register after it starting at 0 and then at 1. The walk to those registers
passes buffers, inverters and clock gates, and a clock mux only where its
inputs off the clock cone hold one value through the chain test and select
the stopped input. Such a register keeps its power-up value through the
chain test, so its chain's scan output repeats the value of the last
stopped register, and detection from both starts holds for any mix of
power-up values. A clock gate on the walk holds its latch while its clock
stays high, and its output is constant at either latch value, so its latch
starts at 0. Both chain test runs come before the capture patterns, because
a capture pattern is simulated from its load and would take the credit for
a fault that stops a register shifting, which the tester sees in the chain
test. In full run 42 the capture patterns came first and credited
``u_fifo_rd_rst_sync/sync_stage2_reg/CLK`` stuck at 1 to ``core_0``, which
passes with it, and in full run 43, with only the registers' own pins run
first, ``clock_leaf_83/A`` stuck at 1 to ``core_2``. The pattern fault
sample found each miss. Run again on full run 43's netlist and
pattern file (``runs/full-43.rst``), the accounting of ``d7df0b1`` credits
76,776 faults to the chain test against 61,572, and detects 636 more, so
test coverage rises from 97.23% to 97.47%. Of the faults on the clock
tree's own cells, 28 are still credited to capture patterns, on six buffers
of the east tap and one trim buffer, whose registers the walk does not
reach. The pattern fault sample on that accounting detected all 200 of its
faults.
Every fault left undetected is classed by SAT (``python-sat``) on its cone,
with the capture constraints and then with every input free and the macros'
inputs observed. The table gives the classes on full run 36's file, with
the largest reasons from the report's lists.

=====  =======  ======  ===================================================
Class  Faults   Share   Largest reasons
=====  =======  ======  ===================================================
DT     204,704  70.90%  CORE_CLK 199,525, PCLK_IN 2,719, resets 2,460
DC     48,315   16.73%  chain test 46,237, reset loads and unloads 2,078
UD     552      0.19%   ``nand4``, ``nor4`` inputs, register ``SCE``
                        stuck at 1
AU     7,310    2.53%   blocked by a macro 4,332, held by ``scan_en`` 2,340,
                        several constraints 340, ``test_mode`` 291
AB     0        0%
UT     7,759    2.69%   tied 5,462, redundant 1,797, unused 500
NC     20,096   6.96%   spare, fill, decap, tap, antenna and tie cells
=====  =======  ======  ===================================================

Test coverage is 253,019 / 260,881 = 96.99% and fault coverage
253,019 / 268,640 = 94.19%, against the 98% target, which is missed
(``signoff/pending``). The accounting took 10 min 15 s on 3 threads, most of
it the chain test. The table gives the coverage of the runs that led to it.

===============================================  ========  ========  ========
Netlist                                          Test      Fault     AU by a
                                                 coverage  coverage  macro
===============================================  ========  ========  ========
Release 2.1 (full run 33), T2's accounting       95.71%    --        --
Trial T2, observers tapping where placed         96.18%    93.39%    6,656
Full run 36, taps at the macro pins              96.99%    94.19%    4,332
===============================================  ========  ========  ========

In T2, 940 repair and hold cells stood between the taps and the macro pins,
observed by nothing; in full run 36 none does (``runs/observe-taps-1.rst``,
whose final netlist is full run 36's byte for byte).

The ATPG-untestable faults blocked by a macro are the ``D`` and ``SCE``
pins of the 576 registers loaded from SRAM outputs, whose captured value is
unknown, the buffers to the macros' test port, and the functional enables,
which ``test_mode`` holds at 0 at the macro pins (in T2 also the repair and
hold buffers between the observe taps and the macro pins). Those held by ``scan_en``
are on the scan-enable tree and the clock gates' test enables: in shift they
turn a register to its functional input, which the three-valued chain test,
starting unknown, cannot show soundly for a cell that many registers share.

The test-mode gates that release 2.3 puts ahead of the scan outputs add six
faults each, which no capture reaches. Their chain input and output stuck at
either value and their ``test_mode`` input stuck at 0 fail the chain test
(DC). Their ``test_mode`` input stuck at 1, like the same fault on a buffer
that feeds only the gates, changes nothing while ``test_mode`` is 1, so it
is ATPG-untestable, held by ``test_mode``.

7 Limits
========

``quaigh`` targets stuck-at faults on the two-input gates that ``nl2bench``
makes of each cell, not on the cells' pins, and its own coverage figure is
not reported. The coverage of the netlist's pins is what the coverage
accounting gives. The SRAM macros are not tested through scan, and logic that
reaches only an SRAM input is observed only where an observe register's tree
taps it. No pattern expects ``oclk`` high, so a stuck-at 0 on its test-mode
path passes every pattern (design review DR-126). The
parts are generated apart and their patterns are not merged, and a part
detects again what the others detect, so the file holds more patterns than
one compacted run over the whole domain would.
