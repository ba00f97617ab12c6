.. ============================================================================
.. atpg.rst : stuck-at scan patterns, draft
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

The figures in this draft come from one run on the final netlist of full run
33 (release 2.1), build of 2026-12-26, on 3 threads.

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
CORE_CLK   7,059      5,999        6,498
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
CORE_CLK view (117,436 faults) it held 9 GB after 74,000 tried patterns at
97% of the faults and was stopped, so each domain's outputs are split by
register name into parts of at most 8,000 view gates, run separately, and a
pattern that repeats another one on the bits the chip applies is dropped. The tools are pinned, as the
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
CORE_CLK   8      4,425     696              39.7 s (110.8 s of CPU)
PCLK_IN    1      76        0                1.0 s
=========  =====  ========  ===============  =======================

Parts of 20,000 gates (three for CORE_CLK) gave 4,115 CORE_CLK patterns in
135.4 s with up to 4.0 GB for a part, so the smaller parts are kept.

4 Expected values
=================

The expected values come from a three-valued simulation of the generator's
own gate view, all patterns of a domain at once, with the SRAM outputs and
scan inputs unknown. A captured register takes ``GATE ? D : Q`` with an
unknown enable giving an unknown value unless ``D`` and ``Q`` agree. A
captured register left out of the generator's outputs (section 2.2) unloads
X in every pattern, although the simulation knows 1.7% of those values (an
SRAM output blocked by the value of a select). Where the simulation's value
is known, it is compared with ``quaigh simulate`` on every part, and
28,753,650 CORE_CLK and 14,820 PCLK_IN outputs agreed, none differed. The
first 8 patterns of each domain are also evaluated on the netlist's own cells
with their Liberty functions read apart from ``nl2bench``, which checks the
view itself, and all 111,456 known values agreed.

The reset patterns load ones with both clocks stopped and pulse one reset pin
low for a cycle. A register unloads 0 when its ``RESET_B`` is low with that
pin low and ``test_mode`` at 1, found by propagating the pin values and the
loaded ones through the netlist until nothing changes. ``rst_n`` clears 1,892
registers and ``pclk_rst_n`` 67, and none is unknown.

The chains are traced from each ``scan_in`` pad through buffers and ``SCD``
pins to the matching ``scan_out`` pad with ``test_mode`` and ``scan_en`` at 1.
The trace stops with an error on a break, a fork, an inversion, a register
whose ``SCE`` or ``RESET_B`` is not high in shift, a closed clock gate, a
register of the other clock, and a register on no chain.

5 Pattern file
==============

``build/patterns/ribwort_rmsc.stil`` follows the project's pattern file
convention (STIL 1.0, 25 MHz, strobe at 15 ns, pulse from 20 to 30 ns). It
holds the chain test, the CORE_CLK patterns ``core_N``, the PCLK_IN patterns
``pclk_N`` and the two reset patterns, each load overlapping the previous
unload. ``check_stil.py`` reads the file back through its own ``ScanCells``
and compares every load, unload and capture with the simulation.
``build/patterns/summary.txt`` gives the run's figures, which the table
repeats.

====================  =========================================
Item                  Value
====================  =========================================
Chains                1,764, 1,765, 1,765, 1,765 (CORE_CLK) and
                      180 (PCLK_IN) registers
Shift cycles a load   1,765
Patterns              4,504: chain test, 4,425 CORE_CLK, 76
                      PCLK_IN, 2 reset
Test time, CORE_CLK   312.8 ms (1,767 cycles a pattern)
Test time, PCLK_IN    5.4 ms
Whole file            7,964,836 cycles, 318.6 ms at 25 MHz
File size             81.3 MB
Expected values       81.9 s
``make patterns``     2 min 40 s up to the coverage accounting
====================  =========================================

6 Limits
========

``quaigh`` targets stuck-at faults on the two-input gates that ``nl2bench``
makes of each cell, not on the cells' pins, and its own coverage figure is
not reported. The coverage of the netlist's pins is what the coverage
accounting gives. The SRAM macros are not tested through scan, and logic that
reaches only an SRAM input is observed only where a register loads it. The
parts are generated apart and their patterns are not merged, and a part
detects again what the others detect, so the file holds more patterns than
one compacted run over the whole domain would.
