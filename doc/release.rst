.. ============================================================================
.. release.rst : release notes of ribwort-rmsc
.. ============================================================================

=============================
ribwort-rmsc release notes
=============================

Each release is named by its commit. The repository holds no tags. The table
lists the releases with the outline of each and the run that was recorded
for it.

=========  ===========  ======================  ===============  ===========================
Release    Commit       Die                     Recorded run     Main change
=========  ===========  ======================  ===============  ===========================
1.0        ``9f2f8a3``  2845.8 x 2160 um        full run 7       first release
1.0.1      ``f5f7477``  2845.8 x 2160 um        full run 11      flow repeats exactly
1.1        ``1559ce6``  2845.8 x 2160 um        full run 15      clock network power
1.2        ``315cd59``  2662.1 x 2160 um        full run 18      outline fixed again at 52%
1.3        ``6c314f2``  2662.1 x 2160 um        full run 20      tape-out base
1.4        ``4b66001``  2662.1 x 2160 um        full run 22      flag in metal on 1.3
1.5        ``7001495``  2662.1 x 2160 um        full run 24      commit rule, main line
2.0        ``bea223a``  2662.1 x 2160 um        full run 27      speed grade 133
2.1        ``2b33f28``  2730.9 x 2160 um        full run 33      memory self-test
2.2        ``6c92d21``  2757.3 x 2160 um        full run 36      production test
=========  ===========  ======================  ===============  ===========================

1 Release 2.3
=============

1.1 Changes
-----------

Release 2.3 lowers the chip's power at speed grade 133 with no change of
function, pin, clock, mode or grade, and counts the power truly first. It is
a new die with every layer built from the main line, on release 2.2's pins,
pad edges and pad order, 24.0 um narrower, judged at speed grade 133 and at
117.6 MHz as release 2.2 is. Specification 13 gives the power account and
the measures, and ``runs/power-account-1.rst`` the account of release 2.2
that chose them.

* Power account: ``make macro-access`` counts every macro's accesses in the
  workload at the kit's Liberty energies and checks them against the row
  geometry, since the sign-off command gives the macros about a twelfth of
  their access energy (it takes the enables as independent, which
  ``tests/cases/macro_when`` shows). ``make power-windows`` runs the power
  check in six fixed row-class windows of the workload, and ``make
  power-account`` gives the core power (the command's chip power less its
  pads and its own access energy of the macros, plus the counted access
  energy) and the core energy per 1080p30 frame. ``make power-split``
  splits the command's power by group, kind, unit and clock gating. The
  sign-off configuration's ``[power] macro_mw`` entries carry the counted
  access power into the IR solve, and the clock power and power split
  scripts add them before their cross-checks. ``make signoff`` runs all of
  them, and the power and core power at 117.6 MHz.
* Scan outputs: each ``scan_out`` passes an ``sg13g2_and2_1`` with
  ``test_mode`` (``rmsc_scan_gate``) ahead of its pad buffer, so the pin
  holds 0 in operation. The stitch ends each chain on its gate, the
  placement check, the chain traces of the pattern flow and the simulations
  pass the gate only with ``test_mode`` on its other input, and the STIL
  read-back refuses a load that leaves ``test_mode`` low.
* RTL: each SRAM wrapper's read register loads only in the cycle after a
  read through either port, the observe registers only while
  ``test_mode`` is 1, and the compand stages only with a valid pixel, so
  their clocks are gated. The ungated CORE_CLK registers fall from 1,244 to
  428, 104 of them the spare registers.
* Clock tree: each clock gate's copies and the ungated registers' leaf
  groups are packed to at most eight registers within 100 um from the
  westmost register left, or halved as before where that gives fewer
  groups. One buffer stays behind every copy.
* Constraints: ``capture`` bounds the crossings to the grade's core period
  as ``func`` does, and ``func`` no longer bounds the scan outputs, which
  have no path there.
* Floorplan: the outline is fixed again at 52%, 2733.3 x 2160 um, on the
  cell area of a trial through the clock tree stage, with new supply
  sources.
* Bench: a new run, ``test=fill``, sets ``LINE_DELAY`` to 239 so that the
  output FIFO runs near full, and the reset runs of seeds 1 and 2 are one
  run of two passes, so the list keeps twelve runs. The locked bench and
  every vector pass as they are.

The plan was reviewed before the work (DR-138 to DR-142) and the new text
once more against the requirements alone (DR-143 to DR-153), each with its
fix and cover in the review table. DR-144 (the IR solve carries the
macros' mean current, not an interior line's) stays open.

1.2 Order of the work
---------------------

The account of release 2.2 came first, on full run 36's database with no
change (commit ``7dfc924``, ``runs/power-account-1.rst``). It found the
macros' access energy missing from the sign-off figure, the scan output pad
at 5.2 mW, 696 ungated registers in the SRAM wrappers and gate copies of
fewer than four registers on average, and it set release 2.2's core energy
at 1.9067 mJ a frame. Trials T-A to T-D (``runs/power-levers-1.rst``) then
read each lever at the clock tree stage: the RTL levers, the packing, the
builder offered ``sg13g2_buf_4`` alone (not taken: the skew reached
0.592 ns of 0.6 ns), and the packing on the outline fixed again at 52%. T-D
carried to a finished chip used 16.9% less core energy a frame. The review
of the new text then moved the read register's enable ahead of the
``test_mode`` gate and added the choice between packing and halving, and
the mutant draw of the new RTL led to the ``fill`` run.

1.3 Bench
---------

The locked bench and every locked vector pass as they are. The sign-off
list gains ``+test=fill +cases=tests/cases/release_2_3``, which
``model/gen_vectors.py`` writes: ``LINE_DELAY`` 239, the top of the window of
specification 4.4, so the output FIFO runs near full, which catches a write
decode mutant that no earlier run could show. The reset runs of seeds 1 and
2 are one run of two passes, as the latency runs are, so the list keeps its
twelve runs (``tb/README.md``, section 15). A probe of the same work found
that ``LINE_DELAY`` 201, the bottom of that window, underruns the FIFO in the
last flush row at some clock phases; it stays open.

1.4 Verdict
-----------

Full run 38 was stopped in its ECO stage, when CI on the new placement found
a functional bound on the scan outputs that matched no path. The recorded
run is full run 39, the same command on commit ``73dccb6`` from a clean
checkout and an empty build::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The rebuild of the release commit has not run yet, so release 2.3 is not
made. Full run 39 took 208 minutes (``runs/full-39.rst``), beside
trials and CI runs on the same machine. The sign-off command
(version 1.6d) on ``signoff/ribwort_rmsc_133.toml`` gave SIGNOFF OPEN with
26 checks passed and two items open, both ``tool:`` rows of
``signoff/pending``: ``routing:top_layer``, the 45 bond pads on TopMetal2,
and ``mutants:all`` at 25 of 30 (83.3%), whose five survivors no stimulus
within the specification can show. The control bar passes at 14 of 20, so
its row of release 2.2 is gone. Setup and hold passed in ``func``,
``shift`` and ``capture`` at every corner, the bench passed its twelve runs
at 7.5 ns and all 24 gate-level runs on the synthesized and final netlists,
and power, IR, DRC, LVS and the rest passed. The same database judged at
117.6 MHz with ``signoff/ribwort_rmsc.toml --only timing,power`` passed its
nine checks in all three modes at every corner, setup +1.044 ns at the slow
corner.

Two own checks of ``make signoff`` failed on the scripts, not on the design:
``make clock-power`` and ``make power-split`` counted the 54 gate cells whose
enable is ``test_mode``, new in this release, as clock cells, while the
sign-off command, for which ``func.sdc`` holds ``test_mode`` low, does not.
Commit ``a42a8fa`` makes both scripts leave such gates out, and both were run
again on the run's sign-off folder: the clock network draws 20.597 mW,
within 27.2 mW. Every other own check and simulation passed: ``make
checks`` (ten steps), the macro access count, the power account, the
pipeline figures, the scan shift of every chain, the reset simulation, the
memory test's fault simulation, the mutant proof, the pattern simulation
(all 4,626 patterns, no mismatch) and the pattern fault check (200 of 200 sampled faults detected).

Core energy per 1080p30 frame is 1.6685 mJ against release 2.2's 1.9067 mJ,
12.5% less, by ``make power-account`` on the run's own windows; core power
over the whole workload is 42.431 mW against 49.554 mW. The scan outputs
hold 0 in operation (``make reset-sim`` holds them low from power-up, and
their pads draw 0.000 mW in the workload).

1.5 Against release 2.2
-----------------------

The table gives release 2.3's figures (full run 39) against release 2.2's
(full run 36), slow / typical / fast where three are given.

==============================================  ======================  ======================
Figure                                          Release 2.2, run 36     Release 2.3, run 39
==============================================  ======================  ======================
Logic cells at synthesis, registers             26,876, 7,349           27,021, 7,359
Clock gates in RTL, gate cells after the split  292, 1,656              307, 1,383
Ungated CORE_CLK registers                      1,244                   428
Cells placed, cell area with spares             45,797, 861,684 um2     45,124, 848,027 um2
Die                                             2757.3 x 2160 um        2733.3 x 2160 um
Utilization, own cells / with spares            51.7% / 52.7%           52.0% / 53.0%
Setup, ``func``                                 +0.113 / +1.776 /       +0.088 / +1.731 /
                                                +2.349 ns               +2.379 ns
Hold, ``func``                                  +0.263 / +0.146 /       +0.257 / +0.139 /
                                                +0.051 ns               +0.068 ns
Setup / hold, ``shift``, slow / fast            +11.017 / +0.095 ns     +10.725 / +0.088 ns
Setup, ``capture``                              +13.781 / +16.204 /     +5.846 / +6.526 /
                                                +17.380 ns              +6.895 ns
Hold, ``capture``                               +0.294 / +0.173 /       +0.291 / +0.161 /
                                                +0.095 ns               +0.088 ns
117.6 MHz setup, ``func``, slow                 +1.114 ns               +1.044 ns
CORE_CLK skew, slow / fast                      0.557 / 0.229 ns        0.547 / 0.226 ns
CORE_CLK insertion, slow / fast                 2.858 / 1.229 ns        3.012 / 1.284 ns
Leaf trim buffers                               852                     1,256
OCLK fast falling edge, budget left             0.051 ns                0.040 ns
Chip power by the command, 133.33 MHz           58.045 mW               51.846 mW (45.682 mW
                                                                        without the entries)
Clock / sequential / combinational              24.160 / 15.231 /       20.597 / 11.630 /
                                                3.144 mW                3.185 mW
Macros by the command / counted                 0.858 / 6.747 mW        0.858 / 6.747 mW
Pads                                            14.652 mW               9.412 mW
Core power, whole workload                      49.554 mW               42.431 mW
Core power, interior row window                 60.117 mW               53.138 mW
Core energy per 1080p30 frame                   1.9067 mJ               1.6685 mJ (-12.5%)
Chip / pads / clock, 117.6 MHz                  51.202 / 12.924 /       40.298 / 8.303 /
                                                21.311 mW               18.168 mW
Core power, 117.6 MHz, whole workload           43.713 mW               37.431 mW
IR drop, VDD / VSS                              0.57 / 0.48%            0.56 / 0.46% (counted
                                                                        macros included)
Grid current density, workload                  20.0%                   19.7%
Grid under the memory test, 133.33 MHz          52.0%, 1.55 / 1.29%     38.3%, 1.44 / 1.21%
Test coverage / fault coverage                  96.99% / 94.19%         97.09% / 94.23%
Undetected and ATPG-untestable faults           7,862                   7,499
AU: macro / ``scan_en`` / ``test_mode`` /       4,332 / 2,340 / 291 /   3,994 / 2,239 / 497 /
several / resets                                340 / 7                 284 / 7
Patterns, test time at 25 MHz                   4,232, 304.1 ms         4,626, 332.8 ms
Macro input setup, worst, slow                  +2.520 ns               +3.107 ns
==============================================  ======================  ======================


2 Release 2.2
=============

2.1 Changes
-----------

Release 2.2 makes the part testable on a tester: stuck-at scan patterns in
STIL (IEEE 1450) with their coverage, the scan capture mode ``capture``
timed in sign-off at every corner, and observe registers on the ten macros'
functional inputs. It changes no function, so the bench and every vector of
earlier releases pass as they are. It is a new die with every layer built
from the main line, on release 2.1's pins, pad edges and pad order, 26.4 um
wider, judged at speed grade 133 and at 117.6 MHz as release 2.1 is.
Specification 12 and interface datasheet 10 describe the test, the ATPG
record (``doc/atpg.rst``) gives how the patterns are made and counted, and
the integration notes (section 5) say how a tester runs them.

* Constraints: ``constraints/capture.sdc`` times the single capture pulse
  with ``test_mode`` at 1 and ``scan_en`` at 0, arranged by clock and
  interface, each exception with its written reason. The locked limits give
  the mode no port budget, so the tester's pins are bounded to 20 ns by
  ``set_max_delay`` (specification 12.2), and the sensor pins have a
  ``capture`` crossing entry with the tester's reason in both sign-off
  configurations. Both configurations gain the ``[[mode]]`` ``capture``.
* RTL: each SRAM wrapper holds ``rmsc_observe``, observe-only scan
  registers fed by XOR trees of at most eight of its macro's functional
  address, data, enable and write signals, grouped by neighbouring pins:
  12 registers on a 512x64 macro and 7 on a 256x32 one, 110 in all with 558
  XOR cells (specification 5.1 and 12.6). They load the input nets only and
  stay off the SRAM read path.
* Flow: a buffer at every ``A_ADDR`` and ``A_DIN`` pin drives only that pin
  and its observer, on a net that no repair may touch, placed ahead of
  global placement (``flow/observe_taps.tcl``), so no cell stands between a
  tap and its pin; hold and the ECO put their cells in front of the tap.
  ``scan_en`` has a designed buffer tree at the clock tree stage in place
  of the repair chain (``flow/scan_enable_tree.tcl``, specification 10.4).
  Hold is repaired in ``capture`` beside ``func`` and ``shift``, and the ECO
  plans in all three modes. The divider trim stops at a lead of 0.34 ns, a
  third buffer, so both OCLK edges keep more than 0.04 ns of their budget.
* Floorplan: the outline is fixed again at 52% from the start, 2757.3 x
  2160 um (specification 6 and 12.6), on the same 26 north and south pad
  sites.
* Patterns: ``make patterns`` writes the ATPG view of the final netlist
  (every scan register cut, each macro a black box, a register behind a
  clock gate capturing ``(E | TE) ? D : Q``), traces the chains, generates
  per capture domain with ``quaigh`` 0.0.5 in parts of 20,000 gates, adds
  the chain test and the two reset patterns, simulates the expected values,
  writes the STIL file and accounts the coverage by class. ``make views``
  runs it and the STIL file joins the hand-off views.
* Own checks: ``make pattern-sim`` runs every pattern of the delivered file
  on the final netlist and holds every vector to the capture protocol, and
  ``make pattern-faults`` injects a fixed sample of 200 faults, each run
  with its credited pattern. ``scripts/check_taps.tcl`` joins ``make
  checks``. ``make mutant-proof`` stands in for the sign-off command's
  proof of mutant 93. ``make signoff`` runs all of them.

The plan was reviewed before the work (DR-122 to DR-125), and the new text
once more against the requirements alone (DR-126 to DR-137), each with its
fix and cover in the review table. DR-126 (no pattern expects ``oclk``
high) stays open.

2.2 Order of the work
---------------------

The specification and the datasheet's test section came first (commit
``534eff6``). The ``capture`` mode was then timed on release 2.1's final
database at every corner, before any RTL change reached a database
(``runs/capture-1.rst``): its setup and hold held with margin, so the flow
had nothing to repair in that mode, and the untimed ``scan_en`` repair
chain (33.2 ns at the slow corner) was found, which the designed tree
replaced. The observe RTL was written beside it and merged at
``4f35ada``. The pattern tools and checks were built and first run on
release 2.1's netlist. Trials T1 to T3 on the new outline
(``runs/production-1.rst``) read congestion at the macro pin edges, the
macro input slack and the divider trim, and the run with the taps at the
macro pins (``runs/observe-taps-1.rst``) gave the netlist of this release.

2.3 Bench
---------

The sign-off bench and every vector are unchanged from release 2.1, and
``tb/ribwort_rmsc_tb.sv`` and ``tests/cases/release_2_1`` are now locked
beside the earlier vectors. The new benches are not sign-off benches:
``tb/pattern_sim_tb.sv`` runs the pattern file on the final netlist for
``make pattern-sim`` and ``make pattern-faults`` (``tb/README.md``, section
14), with the bad inputs of both checks in ``tests/cases/``.

2.4 Verdict
-----------

Full run 35 was the first whole run of the release, one command on a clean
checkout of commit ``b9e379a``. It was cut off during the sign-off
command's DRC, after its patterns, when its machine was replaced, and its
build went with the machine. The recorded run is full run 36, the same
command again from nothing on the new machine::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

It took 136 minutes (``runs/full-36.rst``): 37 to the final database, 22
to the views and patterns, 46 for the sign-off command, 2 for the 117.6 MHz
timing and 29 for the own checks and simulations. Its final netlist equals
that of the observe taps run and of full run 35 byte for byte, and its
patterns and coverage equal full run 35's. The sign-off command (version 1.6d) on
``signoff/ribwort_rmsc_133.toml`` gave SIGNOFF OPEN with 26 checks passed
and three items open, all ``tool:`` rows of ``signoff/pending`` tried again
in this run: ``routing:top_layer``, which still flags the 45 bond pads on
TopMetal2; ``mutants:all`` at 25 of 30 (83.3%), release 2.1's survivor 1;
and ``mutants:control`` at 13 of 20 (65%), since the command's proof of
mutant 93 stops at its CPU limit, while ``make mutant-proof`` proves that
mutant equivalent. Setup and hold passed in ``func``, ``shift`` and
``capture`` at every corner. The twelve bench runs passed on the RTL at
7.5 ns, and all 24 gate-level runs on the synthesized and final netlists.
The same database judged at 117.6 MHz with ``signoff/ribwort_rmsc.toml
--only timing`` passed its eight checks in all three modes at every corner.
Every own check (ten, the observe taps and the grid under the memory test
among them), the clock power limit (24.16 mW against 27.2 mW), the pipeline
figures, the scan shift simulation (five chains, no mismatch), the
four-state reset simulation, the memory test's fault simulation (ten runs),
the proof of mutant 93, the pattern simulation (every pattern, 0
mismatches) and the pattern fault check (200 of 200 sampled faults
detected) passed. The 15 figures of ``runs/signoff.csv`` are this run's. The
chip is not signed off, and the ``--release`` run was not made, since it
admits no open item.

Release 2.2 is commit ``6c92d21``. Full run 37 rebuilt it and passed
``record`` against full run 36: SIGNOFF OPEN with 27 checks passed,
``record`` among them (17 of 17 items), the same three ``tool:`` rows open,
and every own check and simulation passed. Its build was a copy of full run
36's in a clean checkout of the release commit, whose build inputs equal
``b9e379a``'s, where ``make signoff NUM_CORES=8`` found every stage up to
the GDS current and ran the views, the patterns, the sign-off commands and
the own checks in 91 minutes. Of the sign-off command's 105 figures only the
RTL simulation's wall time differs, every hand-off view equals full run
36's but the STIL file's ``Date`` header, and the own check reports differ
only in run times.

The test coverage is 96.99% and the fault coverage 94.19%, against the
98% target, which stays in ``signoff/pending`` after three attempts
(``doc/atpg.rst``, section 6).

2.5 Figures
-----------

The table gives the figures of release 2.2 against release 2.1, each from
its recorded run. ``runs/full-36.rst`` gives the capture mode, the worst
path of each class, the macro inputs, the clock power, the reset tree and
the pictures. Release 2.1 has no ``capture`` mode in its configuration;
its ``capture`` figures were read on its final database in
``runs/capture-1.rst``.

==========================================  ====================  ====================  ==============
Figure                                      Release 2.1,          Release 2.2,          Limit or goal
                                            full run 33           full run 36
==========================================  ====================  ====================  ==============
Logic cells at synthesis                    26,541                26,876                64,000
Cells placed                                45,600                45,797
Registers                                   7,239                 7,349
Cell area, sign-off                         848,655 um2           861,684 um2
Die                                         2730.9 x 2160 um      2757.3 x 2160 um      6,147,000 um2
Utilization, own cells                      52.2%                 51.7%                 52% +-1
Setup, ``func``, slow / typical / fast      +0.118 / +1.637 /     +0.113 / +1.776 /     >= 0
                                            +2.321 ns             +2.349 ns
Hold, ``func``, slow / typical / fast       +0.209 / +0.122 /     +0.263 / +0.146 /     >= 0
                                            +0.069 ns             +0.051 ns
Setup, ``shift``, slow / typical / fast     +19.202 / +19.347 /   +11.017 / +14.392 /   >= 0
                                            +19.439 ns            +16.111 ns
Hold, ``shift``, slow / typical / fast      +0.284 / +0.157 /     +0.294 / +0.173 /     >= 0
                                            +0.090 ns             +0.095 ns
Setup, ``capture``, slow / typical / fast   +18.093 / +18.817 /   +13.781 / +16.204 /   >= 0
                                            +19.221 ns (read on   +17.380 ns
                                            its database)
Hold, ``capture``, slow / typical / fast    +0.284 / +0.157 /     +0.294 / +0.173 /     >= 0
                                            +0.090 ns (read on    +0.095 ns
                                            its database)
Setup slack at 117.6 MHz, slow              +0.972 ns             +1.114 ns             >= 0
CORE_CLK skew, slow / fast                  0.494 / 0.217 ns      0.557 / 0.229 ns      0.6 ns
CORE_CLK insertion, slow / fast             2.948 / 1.270 ns      2.858 / 1.229 ns      3.5 ns
Power, workload, typical                    54.20 mW              58.04 mW
Clock network power                         26.08 mW              24.16 mW              27.2 mW
Static IR drop, workload, VDD / VSS         0.56 / 0.48%          0.57 / 0.48%          3%
Grid current density, workload              17.5%                 20.0%                 100%
Grid current density, memory test           39.0%                 52.0%                 100%
IR drop, memory test, VDD / VSS             1.53 / 1.29%          1.55 / 1.29%          3%
OCLK duty, slow / fast, late edges          50.60 / 49.05%        50.78 / 49.12%        48.89 to 51.11%
OCLK fast falling edge, budget left         0.037 ns              0.051 ns              >= 0
Recovery, slow                              +1.694 ns             +1.799 ns             >= 0
Switching spread, falling bank, slow        0.850 ns              0.857 ns              1.0 ns
Macro input setup, worst, slow              +2.250 ns,            +2.520 ns,
                                            ``A_WEN``             ``A_WEN``
Chains                                      1,764 / 1,765 /       1,792 / 1,792 /
                                            1,765 / 1,765 / 180   1,792 / 1,793 / 180
Patterns, CORE_CLK / PCLK_IN                none                  4,154 / 75, with the
                                                                  chain test and 2
                                                                  reset patterns
Test time at 25 MHz                         none                  304.1 ms
Test coverage / fault coverage, stuck-at    none                  96.99% / 94.19%       98% test
Sign-off mutants, all / control             83.3 / 70%            83.3 / 65%            85 / 70%
Coverage, lines / branches                  100 / 99.4%           100 / 99.4%           90%
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

Release 2.1's macro input figures were read on its database built again
from ``2b33f28`` (``runs/full-36.rst``, section 4). The chip's workload power
rose by 3.84 mW, of which 5.21 mW is the pad of ``scan_out[4]``, which now
follows a bit of the capture FIFO's write pointer in functional operation
(section 1.6). The clock network draws 181 pJ a core cycle against 196 pJ
in release 2.1.

2.6 Open items
--------------

The items below are open in release 2.2, with full run 36's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 45,122 nets.
* ``mutants:all``, the ``tool:`` row: 83.3% against 85%, release 2.1's
  survivor 1 (the order of one collar's data backgrounds). ``make
  memtest-faults`` stands in for the collars' data path.
* ``mutants:control``, the ``tool:`` row: 13 of 20 (65%) against 70%,
  because the command's proof of mutant 93 stops at its CPU limit with the
  observe registers in its model. ``make mutant-proof`` proves the mutant
  equivalent and stands in.
* Test coverage 96.99% against the 98% target (``signoff/pending``, key
  ``test_coverage``), after three attempts. It is limited by 4,332
  ATPG-untestable faults blocked by the macros (the ``D`` and ``SCE`` pins
  of the 576 registers loaded from SRAM outputs, the buffers to the macros'
  test port, the enables that ``test_mode`` gates), 2,340 held by
  ``scan_en`` (the scan enable tree and the clock gates' test enables,
  which the chain test's three-valued simulation cannot credit soundly),
  340 blocked by several constraints, 291 by ``test_mode``, and 552
  undetected.
* No pattern expects ``oclk`` high, so a stuck-at 0 on its test-mode path
  passes the patterns (DR-126); the tester checks the forwarded clock
  apart.
* The macros' own pin branches are outside the fault list, and the enables
  gated by ``test_mode`` into ``A_MEN``, ``A_WEN`` and ``A_REN`` are
  observed by nothing.
* ``scan_out[4]`` follows ``u_core/u_capture/write_binary[0]_reg``, the last
  register of chain 4, in functional operation, and its pad draws 5.21 mW of
  the workload's 58.04 mW into a 10 pF load (release 2.1: 0.00 mW). The
  integration notes (section 5) advise a light board load on the scan
  outputs. Gating the scan outputs with ``test_mode``, or ending the chain
  on a register that is quiet in operation, would remove it; neither is in
  this release.
* Margins at speed grade 133: the SRAM read of ``u_raw3`` has +0.113 ns at
  the slow corner, and hold at the fast corner +0.051 ns on a macro data
  input beside a tap buffer (+0.023 ns by the flow's own report). OCLK's
  fast falling edge keeps 0.051 ns of its 0.25 ns budget, and the CORE_CLK
  skew at the slow corner 0.043 ns of its 0.6 ns.
* The memory test's power and the grid under it rest on the kit's typical
  Liberty for the macros at one access a cycle; the sign-off power run
  measures only the workload.
* The reference model's memory-test cases were written after the RTL
  (section 2.2).
* The SRAM read registers stay ``sg13g2_sdfrbpq_1``.
* The die at 133.33 MHz takes only an 84.18 MHz sensor clock (datasheet
  3.1).
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.


3 Release 2.1
=============

3.1 Changes
-----------

Release 2.1 adds a self-test of the ten SRAM macros, March C- over two data
backgrounds at one access per macro and cycle, requested by a configuration
packet (``MEM_TEST``, address 0x008) and reported in status words 9 and 10.
It is a new die with every layer built from the main line, on release 2.0's
pins, pad edges and pad order, judged at speed grade 133 and at 117.6 MHz as
release 2.0 is. Specification 11 and interface datasheet 9 describe it, and
the integration notes say how a tester and a host run it.

* RTL: ``rmsc_memtest`` sequences the test, and ``rmsc_memtest_collar`` in
  each SRAM wrapper drives the macro's test port from registers at its pins,
  counts the address, makes the pattern and compares the read data from the
  wrapper's read register. ``rmsc_config`` drops a frame whose start reaches
  the core while a test holds the macros, and takes the request at the
  commit. The row buffers report the end of the frame's last access. Every
  enable of both ports is 0 while ``test_mode`` is 1, and an assertion in
  each collar checks that no functional access reaches a macro whose test
  port is selected; it fired in 11 of the 12 bench runs with
  ``tests/cases/bad_memtest_port_selected.patch``.
* Constraints: ``A_BIST_EN`` is bounded by ``set_max_delay`` of half a
  CORE_CLK period from its collar register, with its reason.
* Synthesis keeps every collar's registers, which Yosys had merged into one
  register for all ten collars.
* Grid: the Metal1 rails end at the core edge, and the TopMetal2 stripes
  stand at half the pitch (specification 11.9), which lets the test run at
  the full rate.
* Floorplan: the outline is fixed again at 52% from the start, 2730.9 x
  2160 um (specification 11.8), spare groups stand in the unused part of the
  wider east strip, and both clock pins of a macro share one leaf buffer,
  placed 0.18 ns ahead of its read registers.
* Clock tree: the leaf buffers of the east strip's spare groups stay off the
  tree builder's nets and hang afterwards on the net of the nearest leaf of
  the logic, and the leaf trim takes the 80th percentile of the leaves with
  a tolerance of 0.10 ns instead of the 90th and 0.08 ns (specification 7,
  6.1 and 11.8, ``runs/clock-power-3.rst``). On the tap's net, those leaves
  had stretched the east tree and the clock network drew 28.92 mW (full run
  32).
* The core reset's release net is a designed tree from an
  ``sg13g2_buf_16`` (specification 10.4), and the divider's trim is two
  buffers, which keeps both OCLK edges inside their budget (10.6).
* Own checks: the ``memtest_grid`` step of ``make checks`` judges current
  density and IR drop under the test at both grades, and ``make
  memtest-faults`` runs the test on the final netlist with stuck-at and
  transition faults in three macros. ``make signoff`` runs both.
* Specification 10.4 gives the design reason for the release stage's
  removal in release 2.0: recovery met without it and it served no function.

The plan of the test was reviewed before the work (DR-105 to DR-109), and
the new text once more against the requirements alone (DR-110 to DR-121),
each with its fix in text or design.

3.2 Order of the work
---------------------

The specification came first (commit ``4e03905``), then the RTL
(``a5f1b40``), written from it. The reference model's cases of the test and
the bench's were written from the specification by another author, but
after the RTL had landed, so the model gave the status words of its cases
before the bench first ran them on the RTL, not before the RTL was written.
The grid was computed on release 2.0's database, with the test's activity,
before the RTL freeze, and the rate chosen from it. Trials T1 and T2 on the
new outline read congestion at the collars and the SRAM read path through
global route (``runs/memtest-1.rst``). The RTL is frozen from ``a5f1b40``.

3.3 Bench
---------

The sign-off bench keeps twelve runs. The two latency runs became one run of
two passes, ``+test=latency +ppm=200 +seed=1 +second_ppm=-200
+second_seed=2``, in which the second pass restarts the sensor clock at the
other offset and phase and replays the vectors from both resets, and keeps
every check of both old runs (pixels, framing, row offset, spread,
``LINE_DELAY``, OCLK, output window, end of stream and watchdog). The new
run is ``+test=memtest +cases=tests/cases/release_2_1``: thirty-three frames
with thirteen tests, two of them stopped by ``rst_n``, injection into every
macro, the request before a frame start at a blanking that drops none and
one that drops one, a bad packet and a request before a dropped frame,
requests while a test waits and runs, both resets alone in mid-test with a
request and a frame start on the first word after each, and the window's
length measured at the pins (``tb/README.md``, section 12). The table gives
the bench diff against release 2.0 (commit ``bea223a``) by file.

=============================================  =========================================
File                                           Change
=============================================  =========================================
``tb/ribwort_rmsc_tb.sv``                      408 lines added, 43 removed: the second
                                               pass of the latency run, the memtest
                                               run's checks of status words 9 and 10
                                               and its pin-level window measurement,
                                               ``FIGURE memtest_cycles``
``design_133.json``, ``design.json``           the run list, the latency runs folded
                                               and the memtest run added
``tests/cases/release_2_1``                    new: the memtest run's vectors and its
                                               bad expected file
``model/``                                     the memory test in the model and four
                                               model tests
``tb/README.md``                               section 12 (the run, the window at the
                                               pins, the failures seen) and 13 (the
                                               fault simulation)
``tb/memtest_faults_tb.sv``                    new: the fault simulation's bench, not
                                               a sign-off bench
=============================================  =========================================

The vectors of earlier releases, ``tb/scan_shift_tb.sv`` and
``tb/reset_x_tb.sv`` are unchanged. An earlier bench of this release counted
the test's cycles at the macros' pins through a simulation model of the
macros with a probe, after a ``bind`` into the macro models was refused by
the sign-off design check for reaching inside the design. The probe was the
same reach by another route and was removed, and the bench measures the
window at the chip's pins alone.

3.4 Verdict
-----------

Full run 32 was the first whole run of the release, one command on a clean
checkout of commit ``5884237``::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

It gave SIGNOFF OPEN with the two ``tool:`` rows below open and every other
check passed, but ``make clock-power`` failed: 28.92 mW against 27.2 mW
(``runs/full-32.rst``). The five spare groups in the wider east strip had
stretched the east tap's builder tree, and the leaf trim followed it with
2,384 buffers. Clock trials C1 to C4 at the tree stage on that run's
placement found the cause and the change (``runs/clock-power-3.rst``): the
strip's spare leaves stay off the builder's nets and hang afterwards on the
nearest leaf net of the logic, and the leaf trim takes the 80th percentile
with a tolerance of 0.10 ns. C1 alone, carried to a finished chip, drew
27.38 mW.

The recorded run is full run 33, the same command on a clean checkout of
``d321086``, in 106 minutes: 45 to the views, 48 for the sign-off command,
whose DRC took 48 of them, and 13 for the 117.6 MHz timing, the own checks
and the simulations. Its placement is full run 32's. The sign-off command
(version 1.6d) on ``signoff/ribwort_rmsc_133.toml`` gave SIGNOFF OPEN with 26
checks passed and two items open, both ``tool:`` rows of ``signoff/pending``
tried again in this run: ``routing:top_layer``, which still flags the 45
bond pads on TopMetal2, and ``mutants:all`` at 25 of 30 (83.3%), whose
survivor 1 only swaps the order of the two data backgrounds that
``u_weight0``'s collar writes and expects back. The twelve bench runs passed
on the RTL at 7.5 ns, and all 24 gate-level runs on the synthesized and
final netlists. The same database judged at 117.6 MHz with
``signoff/ribwort_rmsc.toml --only timing`` passed its eight checks in both
modes at every corner. Every own check (nine, the grid under the memory test
among them), the clock power limit (26.08 mW against 27.2 mW), the pipeline
figures, the scan shift simulation (five chains, no mismatch), the
four-state reset simulation and the memory test's fault simulation (ten
runs) passed. The 15 figures of ``runs/signoff.csv`` are this run's. The chip
is not signed off, and the ``--release`` run was not made, since it admits
no open item.

Release 2.1 is commit ``2b33f28``. Full run 34 rebuilt it and passed
``record`` against full run 33: SIGNOFF OPEN with 27 checks passed,
``record`` among them (17 of 17 items), the same two ``tool:`` rows open,
and every own check and simulation passed. Its build was a copy of full run
33's in a clean checkout of the release commit, whose build inputs equal
``d321086``'s, where ``make signoff NUM_CORES=8`` found every stage up to the
final database current. It wrote the GDS again, because the Makefile judged
that stage by the dates of its scripts; with the GDS's date fields set
aside, the new GDS equals full run 33's record for record. The GDS stage
counts its scripts by content since then.

3.5 Figures
-----------

The table gives the figures of release 2.1 against release 2.0, each from
its recorded run. ``runs/full-33.rst`` gives the worst path of each class,
the reset tree and the pictures.

==========================================  ====================  ====================  ==============
Figure                                      Release 2.0,          Release 2.1,          Limit or goal
                                            full run 27           full run 33
==========================================  ====================  ====================  ==============
Logic cells at synthesis                    24,266                26,541                64,000
Cells placed                                43,284                45,600
Registers                                   6,902                 7,239
Cell area, sign-off                         799,682 um2           848,655 um2
Die                                         2662.1 x 2160 um      2730.9 x 2160 um      6,147,000 um2
Utilization, own cells                      52.5%                 52.2%                 52% +-1
Setup slack, slow / typical / fast          +0.067 / +1.639 /     +0.118 / +1.637 /     >= 0
                                            +2.313 ns             +2.321 ns
Hold slack, slow / typical / fast           +0.207 / +0.121 /     +0.209 / +0.122 /     >= 0
                                            +0.057 ns             +0.069 ns
Setup slack at 117.6 MHz, slow              +1.003 ns             +0.972 ns             >= 0
CORE_CLK skew, slow / fast                  0.502 / 0.226 ns      0.494 / 0.217 ns      0.6 ns
CORE_CLK insertion, slow / fast             3.030 / 1.302 ns      2.948 / 1.270 ns      3.5 ns
Power, workload, typical                    53.43 mW              54.20 mW
Clock network power                         25.48 mW              26.08 mW              27.2 mW
Static IR drop, workload, VDD / VSS         0.70 / 0.55%          0.56 / 0.48%          3%
Grid current density, workload              62.8%                 17.5%                 100%
Grid current density, memory test           163.0% (computed on   39.0%                 100%
                                            2.0's grid)
IR drop, memory test, VDD / VSS             1.70 / 1.51%          1.53 / 1.29%          3%
                                            (computed)
Memory test power, 133.33 MHz               none                  87.35 mW in the
                                                                  macros, 131.0 mW
OCLK duty, slow / fast, late edges          51.05 / 49.24%        50.60 / 49.05%        48.89 to 51.11%
Reset release, latest clear pin             1.40 ns bypass and    2.259 ns after the    recovery >= 0
                                            a ``buf_1`` chain     mux, 258 buffers
Recovery, slow                              +0.530 ns             +1.694 ns             >= 0
Switching spread, falling bank, slow        0.901 ns              0.850 ns              1.0 ns
Worst row offset, -200 ppm                  11,215.6 ns           11,215.6 ns
                                            (1,495.4 cycles)      (1,495.4 cycles)
Offset spread, +200 / -200 ppm              14.95 / 14.41 ns      14.95 / 14.41 ns      one OCLK
Throughput, workload                        73.47 Mpixel/s        73.47 Mpixel/s        70.5
Sign-off mutants, all / control             86.7 / 100%           83.3 / 70%            85 / 70%
Coverage, lines / branches                  100 / 99.3%           100 / 99.4%           90%
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

Release 2.0's memory test figures are those computed on its database with
the test's activity (``runs/memtest-grid-1.rst``), since that release has no
test. The latency figures are equal, as the vectors and the pipeline are.
The clock network draws 196 pJ a core cycle against 191 pJ in release 2.0,
for 337 more registers and 2,275 more logic cells.

3.6 Open items
--------------

The items below are open in release 2.1, with full run 33's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 45,244 nets.
* ``mutants:all``, the ``tool:`` row: 83.3% against 85%. Survivor 1 swaps the
  order of the two data backgrounds of one collar, which no output shows
  while the macro returns what was written, and the sign-off command's proof
  cuts the macros out. ``make memtest-faults`` stands in for the collars'
  data path. The control bar passes at exactly 70%; ``tb/README.md``,
  section 12.7, reads its six survivors.
* The reference model's memory-test cases were written after the RTL
  (section 2.2).
* The memory test's power and the grid under it rest on the kit's typical
  Liberty for the macros at one access a cycle; the sign-off power run
  measures only the workload.
* The SRAM read of ``u_raw1`` has +0.118 ns at the slow corner and hold at
  the fast corner +0.069 ns. OCLK's falling edge keeps 0.037 ns of its
  budget at the fast corner.
* The SRAM read registers stay ``sg13g2_sdfrbpq_1``, since the ECO router
  could not reach the Metal2 D pin of ``sg13g2_sdfbbp_1``.
* The die at 133.33 MHz takes only an 84.18 MHz sensor clock (datasheet
  3.1).
* No test patterns are generated for the chains.
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.


4 Release 2.0
=============

4.1 Changes
-----------

Release 2.0 is speed grade 133, a new die with every layer built from the
main line, at 133.33 MHz (7.500 ns at the slow corner) with every other
functional clock scaled by the same 8.503 / 7.500: PCLK_IN at 84.18 MHz and
OCLK at 44.44 MHz. It keeps release 1.5's function, pins, pad edges, pad
order, die and floorplan, and the same die is also judged at 117.6 MHz.

* The grade has its own sign-off configuration,
  ``signoff/ribwort_rmsc_133.toml``, which includes the locked limits of the
  grade, and design file, ``design_133.json`` (7.500 and 11.880 ns).
  ``signoff/ribwort_rmsc.toml`` judges the same database at 117.6 MHz with
  the locked limits of that grade. ``constraints/func.sdc`` takes the grade
  from ``SPEED_GRADE``.
* The bench takes PCLK_IN and OCLK from ``+period_ns`` at release 1.5's
  ratios, and nothing else in it changed (section 3.3).
* One RTL change (specification 10.3): the configuration unit reads each
  commit write's code and value one cycle ahead, so that the shadows' clock
  gate enables decode a register. An assertion checks the read-ahead.
* Flow changes (specification 7 and 10): each SRAM clock pin stands 0.1 to
  0.19 ns ahead of its read registers, the copies of a split clock gate take
  their enable through a buffer at its driver, the divider's falling-edge
  clock leads its rising-edge clock to keep OCLK's duty within 0.25 ns, and
  the ECO stage's legalization moves only new and resized cells.
* The OCLK duty guarantee is derived again per grade, with one budget for
  either direction (datasheet 3.1), and ``scripts/port_checks.tcl`` takes it
  from the period. The datasheet pairs PCLK_IN with CORE_CLK.
* The pipeline figures of specification 4.4 are measured again at both
  grades by ``tb/pipeline_figures_tb.sv`` (``make pipeline-figures``), and
  ``make clock-power`` judges the grade's 27.2 mW.
* CI moved to the grade. The release 1.3 base sources, the release 1.4
  metal-only change and the checksum checks of releases 1.3 to 1.5 left the
  main line and are built at their release commits (specification 9.6).

The plan of the grade was reviewed before the work (DR-90 to DR-94), and its
new text once more against the requirements alone (DR-95 to DR-104).

4.2 Timing and the RTL
----------------------

The main line as released was first built at 7.5 ns through the clock tree
and global route (trial G1, ``runs/grade-133-1.rst``). The table gives the
classes that the read named and what was done for each.

=============================================  ===================  ================================
Class                                          Trial G1, global     Change
                                               route
=============================================  ===================  ================================
SRAM read, ``A_DOUT`` to the read registers    -0.150 ns            SRAM clock pins ahead of their
                                                                    read registers (flow)
Configuration commit to clock gate enables     -0.270 ns            read-ahead of the staged code
                                                                    and value (RTL)
Reset release, recovery                        +0.180 ns            none; judged after the tree and
                                                                    at sign-off
FIFO read valid to split gates' enables        +0.180 ns            enable buffer at the driver
                                                                    (flow, after trial G4)
=============================================  ===================  ================================

The RTL changes since release 1.5, with their reasons:

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
``rmsc_config``: ``write_code`` and        commit to the shadows' clock gate enables
``write_value`` read one cycle ahead       at -0.270 ns at global route in trial G1
(19 registers) and their assertion
=========================================  ===========================================

A release stage per unit for the reset was built and taken out again
(trial R1), because two of its mutants can be caught by no run at the pins,
which took the mutant check from 86.7% to 80%. The RTL freeze of the grade
is commit ``644d4ad``.

4.3 Bench
---------

The bench diff against release 1.5 (commit ``7001495``) by file:

=============================================  =========================================
File                                           Change
=============================================  =========================================
``tb/ribwort_rmsc_tb.sv``                      3 lines changed and 2 comment lines
                                               added: PCLK_IN's period is 13.468 x
                                               ``core_period`` / 8.503 (exactly 1.0 x at
                                               8.503 ns), and the initial values of
                                               ``pclk_period`` and ``oclk_period``, set
                                               before any clock starts, are 0.0
``tb/README.md``                               section 1 (PCLK_IN) and 9.4 (release 1.3's
                                               runs) reworded, section 11 added
``tb/pipeline_figures_tb.sv``                  new: the measurement bench of
                                               specification 10.7, not a sign-off bench
``tests/cases/*``, ``tb/reset_x_tb.sv``,       unchanged, byte for byte
``tb/scan_shift_tb.sv``
=============================================  =========================================

At 8.503 ns every run of the bench prints what full run 24's printed, line
for line apart from wall-clock times and the line number of ``$finish``. At
7.5 ns the twelve runs pass on the RTL and on both netlists.

4.4 Verdict
-----------

Full run 26 was the first whole run of the grade, one command on a clean
checkout of commit ``6a3b3dc``::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

Its database is byte for byte that of trial G5, built stage by stage in
another checkout. The sign-off command (version 1.6d) failed one check,
``crossings``, on the two FIFO pointer registers whose name synthesis took
from the binary count rather than the Gray pointer; every other check
passed, with ``routing:top_layer`` open (``runs/full-26.rst``). The
synchroniser entry of the sign-off configurations names them since commit
``f323999``, which changes no build input.

The recorded run is full run 27: ``make views NUM_CORES=8`` from a clean
checkout of ``6a3b3dc`` built the flow, whose final database equals full run
26's byte for byte, and the checkout was then moved to ``f323999``, where
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` found every stage current
and ran the views, the sign-off commands, the own checks and the simulations.
The sign-off command (version 1.6d) on ``signoff/ribwort_rmsc_133.toml``
gave SIGNOFF OPEN with 27 checks passed and one item open,
``routing:top_layer``, the ``tool:`` row of release 1.0, which was tried
again and still flags the 45 bond pads. Its DRC took 45 minutes. The twelve
bench runs passed on the RTL at 7.5 ns, and all 24 gate-level runs on the
synthesized and final netlists. The same database judged at 117.6 MHz with
``signoff/ribwort_rmsc.toml --only timing`` passed its eight checks in both
modes at every corner. Every own check (eight), the clock power limit
(25.48 mW against 27.2 mW), the pipeline figures at both grades, the scan
shift simulation (five chains, no mismatch) and the four-state reset
simulation passed. The 14 figures of ``runs/signoff.csv`` are this run's.
The chip is not signed off, and the ``--release`` run was not made, since
it admits no open item. The sign-off part took 50 minutes at
``NUM_CORES=8`` on a machine of 15 cores; the flow to the views takes 32
minutes, as in full run 26.

Release 2.0 is commit ``bea223a``. Full run 28 rebuilt it and passed
``record`` against full run 27: SIGNOFF OPEN with 28 checks passed,
``record`` among them (16 of 16 items), only ``routing:top_layer`` open,
and every own check and both simulations passed. Its build was full run
26's, from a clean checkout of ``6a3b3dc``, whose build inputs the release
commit keeps. There ``make signoff NUM_CORES=8`` found every flow stage
current and ran the views, the sign-off commands, the own checks and the
simulations in 51 minutes. The own check reports equal full run 27's, and
of the sign-off command's 90 figures only the RTL simulation's wall time
differs.


4.5 Figures
-----------

The table gives the figures of release 2.0 against release 1.5, each from
its recorded run.

==========================================  ====================  ====================  ==============
Figure                                      Release 1.5,          Release 2.0,          Limit or goal
                                            full run 24           full run 27
==========================================  ====================  ====================  ==============
CORE_CLK, slow corner                       8.503 ns              7.500 ns
Logic cells at synthesis                    24,232                24,266                64,000
Cells placed                                43,914                43,284
Registers                                   6,883                 6,902
Cell area, sign-off                         804,900 um2           799,682 um2
Die                                         2662.1 x 2160 um      2662.1 x 2160 um      6,147,000 um2
Utilization, own cells                      52.8%                 52.5%                 52% +-1
Setup slack, slow / typical / fast          +0.269 / +2.047 /     +0.067 / +1.639 /     >= 0
                                            +2.357 ns             +2.313 ns
Hold slack, slow / typical / fast           +0.214 / +0.126 /     +0.207 / +0.121 /     >= 0
                                            +0.063 ns             +0.057 ns
CORE_CLK skew, slow / fast                  0.502 / 0.219 ns      0.502 / 0.226 ns      0.6 ns
CORE_CLK insertion, slow / fast             3.164 / 1.353 ns      3.030 / 1.302 ns      3.5 ns
Power, workload, typical                    48.28 mW              53.43 mW
Clock network power                         23.69 mW              25.48 mW              27.2 mW at 2.0
Static IR drop, VDD / VSS                   0.56 / 0.50%          0.70 / 0.55%          3%
Grid current density, worst                 45.1%                 62.8%                 100%
OCLK duty, slow / fast, late edges          51.46 / 49.55%        51.05 / 49.24%        per grade
Switching spread, falling bank, slow        0.902 ns              0.901 ns              1.0 ns
Worst row offset, -200 ppm                  12,715.5 ns           11,215.6 ns
                                            (1,495.4 cycles)      (1,495.4 cycles)
Offset spread, +200 / -200 ppm              16.95 / 16.35 ns      14.95 / 14.41 ns      one OCLK
Throughput, workload                        64.80 Mpixel/s        73.47 Mpixel/s        62.2 / 70.5
Sign-off mutants, all / control             86.7 / 100%           86.7 / 100%           85 / 70%
Coverage, lines / branches                  100 / 99.3%           100 / 99.3%           90%
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

The cycles of the row offset are the same, as the equal clock ratios
require, so the latency in time falls with the period. The clock network
draws 191 pJ a core cycle against 201 pJ in release 1.5.


4.6 Open items
--------------

The items below are open in release 2.0, with full run 27's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 42,994 nets.
* The SRAM read of ``u_raw3`` has +0.067 ns at the slow corner and hold at
  the fast corner +0.057 ns. The falling bank's switching spread is
  0.901 ns against 1.0 ns.
* OCLK's falling edge is 0.236 ns late at the slow corner against 0.25 ns.
  One trim buffer fewer at the divider would balance both corners at about
  0.11 and 0.03 ns of margin; it was not built (specification 10.8).
* Reset release adds no stage: the stages of trial R1 left two mutants that
  no run of the locked bench can catch.
* The SRAM read registers stay ``sg13g2_sdfrbpq_1``, since the ECO router
  could not reach the Metal2 D pin of ``sg13g2_sdfbbp_1``.
* The die at 133.33 MHz takes only an 84.18 MHz sensor clock (datasheet
  3.1).
* No test patterns are generated for the chains.
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Four mutants survive the sign-off command's mutant run, as in release 1.5.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.


5 Release 1.5
=============

5.1 Changes
-----------

Release 1.5 changes the documents, the reference model, the bench and the
repository's layout, and keeps the masks of release 1.4. Its function is
release 1.4's.

* The main line holds the newest function. The RTL and bench changes of
  release 1.4 are folded into ``rtl/`` and ``tb/``, ``design.json`` names
  them with every run, and CI runs that bench, its mutants and coverage and
  synthesizes it.
* The base of the masks stays release 1.3's database. ``make base-sources``
  copies ``rtl/`` to ``build/base``, applies ``eco/commit_deferred_rtl.patch``
  in reverse and checks every file against ``runs/rtl-1.3.sha256``, the RTL
  at release commit ``6c314f2`` (specification 9.6). ``design_base.json``
  names those copies with release 1.3's runs, and ``make base-check`` holds
  the base to full run 21's checksums as before.
* ``runs/eco-1.4.sha256`` holds the checksums of release 1.4's change as full
  run 22 built it (69 entries: the synthesis of the main line, the changed
  checkpoint, the final database, DEF, netlists, LEF, SPEF, chain report and
  every GDS layer). ``make eco-check`` compares the change's build with it,
  and ``make signoff`` runs it.
* ``eco/`` keeps the change file and the RTL patch. The bench patch and the
  change's design file are gone, being folded into ``tb/`` and
  ``design.json``.
* Interface datasheet 6.3 states the frame-start commit rule as the chip
  applies it, with a table by where the last packet ends, and a new section
  6.4 tells host software how to use it. Sections 5.2 and 8.2 agree with it.
  Specification 9.5 gives the decision and its reasons, 9.6 the main line
  and the rebuild command of each release.
* The model follows the rule, and for a packet that ends 2 to 23 words
  before the frame start it gives both outcomes, which the bench tells
  apart by the status words in force and the pixels and then checks bit 3
  against. Two runs are new, ``pairs`` and ``band``, in
  ``tests/cases/release_1_5``.

The new text was read once against the requirements alone, and the
findings are DR-72 to DR-89 in the review table.

5.2 The commit rule
-------------------

A frame start loads the registers in force with the shadows as they stood
before its edge, unless a commit is part-way through, in which case the
frame keeps the set in force of the frame before and every waiting packet
goes in at a later frame start. A commit that begins on the frame-start word
has written nothing before the edge, so the frame uses every earlier packet
and the new one waits. Until this release the datasheet and the model kept
the whole set in force in that second case too, while the chip, in every
release from 1.0, loaded the earlier packets.

The rule was settled the way the chip behaves. Parts already built behave
this way and cannot change, which decides it. A packet sent in time is then
not held back by a later one that arrives on the frame-start word, and no
frame uses part of a packet either way. The cost is that bit 3 means only
that a packet missed the frame, so after several packets in one blanking the
host knows the frame's other registers only from status words 4 to 7. The
datasheet tells the host to end its last packet 24 words before the frame
start, where the readings agree. Changing the chip to the old text would have
needed another change in metal for new parts only and left parts of two
behaviours in the field. No erratum is raised, since the parts behave as
the corrected datasheet states.

The table gives the bench's change by file against release 1.4 (commit
``4b66001``, its bench being ``tb/`` with the patch of that release
applied).

=============================================  =========================================
File                                           Change
=============================================  =========================================
``tb/ribwort_rmsc_tb.sv``                      158 lines added and 5 removed against
                                               release 1.4's bench: the ``0x6`` entries of
                                               a frame with two outcomes, their reading
                                               and checks, the outcome choice and the
                                               bit-3 check against it, and the summary
``tb/README.md``                               sections 5, 9.4 to 9.6 and 10 (release
                                               1.5) rewritten or added
``model/rmsc_model.py``                        the rule at k = 1, both outcomes for k = 2
                                               to 23, the refusals
``model/gen_vectors.py``                       runs ``pairs`` and ``band``, the bad case
                                               ``band_bad``, the release 1.5 set
``model/test_model.py``                        tests of the rule, the two outcomes and the
                                               refusals, three more bad cases
``tests/cases/release_1_5/``                   new: ``pairs``, ``band`` and
                                               ``band_bad`` (5 files)
``tests/cases/*.hex``, ``release_1_4/*.hex``   unchanged, byte for byte
``tb/reset_x_tb.sv``, ``tb/scan_shift_tb.sv``  unchanged
=============================================  =========================================

5.3 Vectors and mutants
-----------------------

``pairs`` places both pairs of the rule: an earlier packet 40 words before
the frame start with a later one on the word before it, and a packet
deferred at one frame start followed by another on the word before the next,
at 1, 2, 4 and 8 writes, and both pairs again with the later packet 2 to 10
words before the frame start. Its frame 30 is the first frame after ``rst_n``
and reads bit 3 as 1 at 32x8, where the old rule would have kept the reset
window. ``band`` places a packet at every distance from 2 to 23 words at 1
to 8 writes. The bench checks status words 2 to 7 and every pixel of every
frame, and for each frame with two outcomes which one it took. In the
sign-off runs ``pairs`` (+200 ppm, seed 1) took outcome A 3 times and B 3
times, and ``band`` (-200 ppm, seed 2) A 22 times and B 5 times. Both also
passed at seeds 1 to 6, each at 0, +200 and -200 ppm, outside the sign-off
list, which takes twelve runs at most.

The hand mutants of the flag and the rule were run through the twelve
sign-off runs and four more phases (``tb/README.md`` section 9.5).

======  ==========================================================  ======================
Mutant  Change                                                      Caught by
======  ==========================================================  ======================
1       flag from ``commit_busy`` alone                             packets, deferred,
                                                                    pairs, band
2a, 2b  flag in bit 2 or bit 4                                      the same
3       flag taken every cycle                                      the same
5       flag from ``good_now`` alone                                pairs, band (survived
                                                                    in release 1.4)
6       flag stuck at 0                                             packets, deferred,
                                                                    pairs, band
R1      load unless ``write_enable``, the old text's rule           pairs, band
R2      load at every frame start                                   pairs, band
R3      load when only the last write is left                       pairs, band (phase
                                                                    dependent)
4a, 4b  reset value 1, no reset                                     none: not visible at
                                                                    the pins
======  ==========================================================  ======================

Mutants 4a and 4b change only the value the flag holds between a reset and
the next frame start, which loads it before any status line leaves, so no
run at the pins can see them.

5.4 Verdict
-----------

Release 1.5's recorded run, full run 24, was one command from a clean
checkout of commit ``b1110ab``, whose build inputs the release commit keeps
unchanged (it adds only documents)::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The base came out equal to full run 21 in all 80 entries of
``runs/base-1.3.sha256`` and the change equal to full run 22 in all 69
entries of ``runs/eco-1.4.sha256``, so the database, netlists, parasitics
and every GDS layer are release 1.4's. The sign-off command (version 1.6d)
on ``signoff/ribwort_rmsc_eco.toml`` gave SIGNOFF OPEN with 28 checks
passed, ``frozen``, ``equiv`` and ``rtl`` among them, and one item open,
``routing:top_layer``, the ``tool:`` row of release 1.0, which was tried
again and still flags the 45 bond pads. The twelve bench runs passed on the
RTL, and all 24 gate-level runs on the synthesized and final netlists,
``pairs`` and ``band`` among them, each from four initial states. Every own
check (eight), the scan shift simulation (five chains, chain 0 at 1,676
registers, no mismatch) and the four-state reset simulation passed. The 14
figures recorded equal full run 22's rows, and of the command's 95 figures
only the RTL simulation's wall time differs (3.23 s against 2.75 s, for two
more runs). The chip is not signed off, and the ``--release`` run was not
made, since it admits no open item. The run took 91 minutes at
``NUM_CORES=8`` on a machine of 15 cores, 42 of them in the sign-off
command (its DRC 42 minutes), beside the build of full run 25 for its first
40 minutes and a CI run.

Release 1.5 is commit ``7001495``. Full run 25 rebuilt it and passed
``record`` against full run 24: SIGNOFF OPEN with 29 checks passed,
``record`` among them (16 of 16 items), only ``routing:top_layer`` open,
and every own check and both simulations passed. Its build was made by
``make eco-views NUM_CORES=8`` from a clean checkout of commit ``3ac3556``,
the first commit of the main line, beside full run 24. Its build inputs
differ from the release commit's only in the per-file check of the base RTL,
which ``make base-sources`` ran again at the release commit. There ``make
signoff NUM_CORES=8`` found every flow stage current and ran the views, both
checksum checks (80 and 69 entries equal), the sign-off command, the own
checks and the simulations in 58 minutes. The own check reports equal full
run 24's, and of the sign-off command's 95 figures only the RTL
simulation's wall time differs.

Release 1.3's configuration (``signoff/ribwort_rmsc.toml``, with
``design_base.json`` and the bench of ``tb/``) was run from commit
``c3461e5`` on the base built for full run 25 with ``--only
function,logic,timing,layout,record``: 25 checks passed, ``record`` 15 of
15 against full run 20, with ``routing:top_layer`` open. Its DRC and LVS
were not run there.

5.5 Figures
-----------

Every figure of the changed chip equals release 1.4's (section 5.5), since
the database is the same file for file. The table gives the figures that
the release changes, from full runs 22 and 24.

==========================================  ====================  ====================  ==============
Figure                                      Release 1.4,          Release 1.5,          Limit or goal
                                            full run 22           full run 24
==========================================  ====================  ====================  ==============
Bench runs in the sign-off list             10                    12
Gate-level runs                             20 of 20              24 of 24
Outcomes A / B in ``pairs``                 --                    3 / 3
Outcomes A / B in ``band``                  --                    22 / 5
Hand mutants of flag and rule caught        5 of 8                9 of 11
Sign-off mutants, all / control             86.7 / 100%           86.7 / 100%           85 / 70%
Coverage, lines / branches                  100 / 99.3%           100 / 99.3%           90%
Base manifest, equal entries                80 of 80              80 of 80
Change manifest, equal entries              --                    69 of 69
Setup slack, slow / typical / fast          +0.269 / +2.047 /     the same              >= 0
                                            +2.357 ns
Hold slack, slow / typical / fast           +0.214 / +0.126 /     the same              >= 0
                                            +0.063 ns
Clock network power                         23.69 mW              23.69 mW              24.0 mW
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

5.6 Open items
--------------

The items below are open in release 1.5, with full run 24's figures.

* ``routing:top_layer``, the ``tool:`` row, for both sign-off
  configurations: the sign-off command counts the 45 bond pads on TopMetal2
  as signal wire. ``scripts/layer_check.tcl`` passes on 43,555 nets.
* The margins of release 1.3 stand: the clock network at 23.69 mW against
  24.0 mW, the falling bank's switching spread at 0.902 ns against 1.0 ns
  at the slow corner, and the slow recovery slack of +0.269 ns.
* Hand mutants 4a and 4b of the flag's reset value survive, since no run at
  the pins can see it. Rule mutant R3 is caught only where the phase gives
  outcome B at a commit's last write, in both sign-off runs and in two of
  four further phases.
* Outcome B of the band shows only from 2 to 6 words at the bench's
  clocks. The placements that the model refuses, a reset during a commit,
  ``pclk_rst_n`` while a packet waits, and a packet line cut by the frame
  start are not in the vectors (``tb/README.md`` 9.6).
* The sign-off command takes twelve bench runs, so ``pairs`` and ``band``
  are in its list at one phase each. Their other phases ran on the RTL
  only, outside it.
* The base's RTL comes from ``rtl/`` by a reverse patch, which fails by
  design once ``rtl/`` moves on (specification 9.6).
* No test patterns are generated for the chain lengths.
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Four mutants survive the sign-off command's mutant run, as in release 1.3.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.

6 Release 1.4
=============

6.1 Changes
-----------

Release 1.4 is the first change after masks. The status line gains the
commit-deferred flag, bit 3 of word 2 (interface datasheet 5.2 and 6.3),
which is 1 when a good configuration packet missed the frame that the line
reports. Nothing else in the function changes. The change is made in the
metal and via layers alone, on the base layers of release 1.3 (specification
9):

* ``rtl/`` and ``tb/`` stay release 1.3's, so that the flow rebuilds the
  release 1.3 database unchanged, and ``make base-check`` holds it to the
  checksums of full run 21 (``runs/base-1.3.sha256``),
* the RTL change (``eco/commit_deferred_rtl.patch``, a register in
  ``rmsc_config`` and the bit in ``rmsc_output``) and the bench change
  (``eco/commit_deferred_tb.patch``, additive) are patches that ``make``
  applies to copies in ``build/eco``, and ``eco/design.json`` names the
  copies for the change's own sign-off configuration
  (``signoff/ribwort_rmsc_eco.toml``, with ``[frozen]``),
* the change file ``eco/commit_deferred.tcl`` uses six spare cells of groups
  g29 and g35 and names the pins that they join, and ``flow/metal_eco.tcl``
  applies it to the routed, final database of release 1.3. It holds every
  other net as special wiring while the touched nets are routed, so that no
  other net moves, and mends antennas with jumpers, since a diode would be a
  new cell,
* the flag register joins scan chain 0 in metal, which grows to 1,676
  registers,
* ``scripts/gds_layers.py`` compares the GDS of the change with that of the
  base layer by layer and lists the masks that differ, as the hand-off view
  ``ribwort_rmsc_masks.txt``. It fails on any layer below Metal1, and on the
  case of a standard cell moved by one site,
* the reference model takes the release as a setting, and ``make vectors``
  writes the release 1.4 vectors into ``tests/cases/release_1_4`` beside the
  unchanged release 1.3 vectors,
* ``scripts/check_spares.tcl`` judges the used spares as used (off
  dont_touch, off their tie nets, driving a net) and the rest as before, and
  the spare list marks each cell used or free,
* ``make signoff`` builds and signs release 1.4, and ``make signoff-base``
  release 1.3 alone. CI runs the release 1.4 bench, mutants and coverage on
  the patched copies and synthesizes them.

The new text was read once against the requirements alone, and the
findings are DR-52 to DR-71 in the review table. The trials of the change
are in ``runs/metal-eco-1.rst``.

The bench's change, by file, against release 1.3 (commit ``6c314f2``):

=============================================  =========================================
File                                           Change
=============================================  =========================================
``tb/ribwort_rmsc_tb.sv``                      unchanged in ``tb/``; release 1.4 applies
                                               ``eco/commit_deferred_tb.patch`` (25 lines
                                               added, none removed): the bit-3 check on
                                               every status line and its summary
``tb/README.md``                               section 9 added (139 lines)
``tb/reset_x_tb.sv``, ``tb/scan_shift_tb.sv``  unchanged
``tests/cases/release_1_4/``                   new: the 1.4 vectors of every run and the
                                               ``deferred`` run (13 files)
``tests/cases/*.hex``                          unchanged
=============================================  =========================================

6.2 The change in metal
-----------------------

The table gives the six spare cells that release 1.4 uses, by group, master
and function (specification 9.1). The rest of each group stays as it was:
16 cells of g29, among them a register, an inverter and the delay cell, and
18 of g35.

=====  =====================  ====================  =====================================
Group  Cell                   Master                Function
=====  =====================  ====================  =====================================
g29    ``spare_g29_inv_0``    ``sg13g2_inv_2``      write enable from the NOR of
                                                    ``commit_busy`` and ``good_now``
g29    ``spare_g29_mux2_0``   ``sg13g2_mux2_1``     flag next state: write enable at a
                                                    frame start, else the flag
g29    ``spare_g29_reg_0``    ``sg13g2_sdfrbpq_1``  the flag, reset by the
                                                    ``rmsc_config`` reset, on chain 0
g29    ``spare_g29_buf_0``    ``sg13g2_buf_8``      drives the flag 1.2 mm east
g35    ``spare_g35_aoi21_0``  ``sg13g2_a21oi_1``    NOR of (select 2 AND flag) with the
                                                    old bit 3 of the status word
g35    ``spare_g35_inv_0``    ``sg13g2_inv_2``      new bit 3, into the old bit's buffer
=====  =====================  ====================  =====================================

The change joins the spares' pins to 19 nets: 6 new nets, 6 existing nets
that gain a load (the write enable's NOR, the frame start, select 2, the
``rmsc_config`` reset, a scan enable net and the scan input ahead of the
flag), the old bit 3, whose buffer moves to the new bit, and the 6 tie nets
that the spares leave. The flag register goes into scan chain 0 between
``noise_shadow[166]_reg`` and ``noise_shadow[118]_reg``, which grows the
chain from 1,675 to 1,676 registers, and the scan shift simulation runs on
the new length.

The sign-off command's ``frozen`` check, with the final database of release
1.3 as its start, gives the figures of the change.

==================  =====
Figure              Value
==================  =====
cells added         0
cells removed       0
cells resized       0
cells moved         0
nets rerouted       19
==================  =====

6.3 Masks
---------

``scripts/gds_layers.py`` compared the GDS of full run 22's change with
that of its base, layer by layer (``ribwort_rmsc_masks.txt`` of the views).
Every layer below Metal1 is equal, the front-end fill included. The table
gives the layers that differ, with the shapes of their XOR.

=================  ========  ======
Layer              GDS       XOR
=================  ========  ======
Metal1             8/0       11
Via1               19/0      88
Metal2             10/0      813
Metal2 fill        10/22     372
Via2               29/0      138
Metal3             30/0      295
Metal3 fill        30/22     87
Via3               49/0      18
Metal4             50/0      31
Metal4 fill        50/22     4
Via4               66/0      2
Metal5             67/0      5
Metal5 fill        67/22     77
=================  ========  ======

The change therefore needs nine new masks: Metal1 to Metal5 and Via1 to
Via4. TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and so is
every mask below Metal1.

6.4 Verdict
-----------

Release 1.4 is commit ``4b66001``. Its recorded run, full run 22, was one
command from a clean checkout of commit ``5cbea81``, whose build inputs the
release commit keeps unchanged (it adds the run's record, these documents
and a corrected bad case of the spare check)::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The base came out equal to full run 21 in all 80 entries of
``runs/base-1.3.sha256`` (``make base-check``): every checkpoint from
``1_synth.v`` to ``8_final.odb``, the DEF, netlists, LEF, SPEF and scan
chain report, and all 57 GDS layers. The sign-off command (version 1.6d) on
``signoff/ribwort_rmsc_eco.toml`` gave SIGNOFF OPEN with 28 checks passed. ``frozen``, ``equiv`` and
``rtl`` passed, and one item is open, ``routing:top_layer``, the ``tool:``
row of release 1.0, which was tried again and still flags the 45 bond pads.
Every own check (eight), the scan shift simulation (five chains, chain 0 at
1,676 registers, no mismatch) and the four-state reset simulation passed.
The chip is not signed off, and the ``--release`` run was not
made, since it admits no open item. The run took 105 minutes at ``NUM_CORES=8`` on a machine of 15 cores, 49
of them in the sign-off command (its DRC 48 minutes), beside the build of
full run 23 for its first 55 minutes.

Full run 23 rebuilt the release commit ``4b66001`` and passed ``record``
against full run 22: SIGNOFF OPEN with 29 checks passed, ``record`` among
them (16 of 16 items), only ``routing:top_layer`` open, and every own check
and both simulations passed. Its build was made by ``make eco-views
NUM_CORES=8`` from a clean checkout of commit ``5cbea81``, beside full run
22, because the release commit changes no build input. The checkout was
then moved to the release commit, where ``make signoff NUM_CORES=8`` found
every stage current and ran the views, the base check, the sign-off
command, the own checks and the simulations in 58 minutes. All 49
checkpoints, netlists, DEF, LEF and SPEF files of the base and the change
equal full run 22's (SPEF apart from its date line), both GDS files equal
it on every layer, the own check reports are identical, and of the sign-off
command's 95 figures only the RTL simulation's wall time differs.

Release 1.3 stays signable. From its release commit ``6c314f2``, ``make
signoff NUM_CORES=8`` rebuilds and signs it (full run 21). From this
repository, ``make signoff-base NUM_CORES=8`` builds the same base and runs
release 1.3's configuration on it. That configuration was run once on the
base of full run 23 with ``--only function,logic,timing,layout,record``: 25
checks passed, ``record`` among them (15 of 15 items against full run 20),
with ``routing:top_layer`` open. Its DRC and LVS were not run there, and
rest on full run 21, whose GDS layers the base equals.

6.5 Figures
-----------

The table compares full run 22 with release 1.3's full run 20, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) where two figures
are given. Timing is with extracted parasitics and 5% on-chip variation.
Every target of release 1.3 is kept, most of them to the last digit, since
the layout is release 1.3's but for 19 nets.

==========================================  ====================  ====================  ==============
Figure                                      Release 1.3,          Release 1.4,          Limit or goal
                                            full run 20           full run 22
==========================================  ====================  ====================  ==============
Die                                         2662.1 x 2160 um      2662.1 x 2160 um      6.147 mm2
Logic cells at synthesis                    24,341                24,232 (patched RTL)
Registers                                   6,882                 6,883
Utilization, the design's own cells         52.8%                 52.8%                 52% +- 1
Spare cells                                 960 free              954 free, 6 used
Cells added, removed, resized, moved        --                    0, 0, 0, 0
Nets routed again                           --                    19
Masks that differ from release 1.3          --                    9 (Metal1 to 5,
                                                                  Via1 to 4)
Scan chains                                 1,675 / 1,676 /       1,676 / 1,676 /
                                            1,675 / 1,676 / 180   1,675 / 1,676 / 180
Power, workload, typical                    48.28 mW              48.28 mW
Clock network power                         23.69 mW              23.69 mW              24.0 mW
Setup or recovery slack, slow / typical /   +0.269 / +2.046 /     +0.269 / +2.047 /     >= 0
fast                                        +2.357 ns             +2.357 ns
Hold slack, slow / typical / fast           +0.214 / +0.126 /     +0.214 / +0.126 /     >= 0
                                            +0.063 ns             +0.063 ns
CORE_CLK skew, slow / fast                  0.502 / 0.219 ns      0.502 / 0.219 ns      0.6 ns
CORE_CLK insertion, slow / fast             3.164 / 1.353 ns      3.164 / 1.353 ns      3.5 ns
PCLK_IN capture skew, slow / fast           0.044 / 0.020 ns      0.044 / 0.020 ns      0.15 ns slow
                                                                                        (goal), 0.5
Sensor spread at 1.0 ns, slow / fast        0.351 / 0.560 ns      0.351 / 0.560 ns      0.6 ns (goal),
                                                                                        0.8
Switching spread, rising bank, slow / fast  0.876 / 0.639 ns      0.876 / 0.639 ns      1.0 ns
Switching spread, falling bank              0.902 / 0.650 ns      0.902 / 0.650 ns      1.0 ns
Sensor and serializer windows, 28 pins      met at both corners   met at both corners   datasheet
OCLK duty at the pin, late edges, slow /    51.46 / 49.55%        51.46 / 49.55%        47.06 to
fast                                                                                    52.94%
Clock pin slew, typical                     103.4 ps              103.4 ps              140 ps (goal),
                                                                                        150
Static IR drop, VDD / VSS                   0.56 / 0.50%          0.56 / 0.50%          3%
Grid current density, worst                 45.1%                 45.1%                 100%
Routed wire                                 2,522,069 um          2,523,563 um
Vias                                        274,842               274,896
Bench runs, gate-level runs                 9, 18 of 18           10, 20 of 20
Mutants, all / control                      86.7 / 100%           86.7 / 100%           85 / 70%
Coverage, lines / branches                  100 / 99.3%           100 / 99.3%           90%
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

The change adds 1,494 um of routed wire and 54 vias. The flag register's
paths have wide margins in both modes at both corners (specification 9.4):
its data input +4.262 ns of setup at the slow corner and +0.275 ns of hold
at the fast corner, the new scan hops +0.176 and +0.171 ns of hold at the
fast corner, and the status word's bit 3 +4.291 ns of setup. The chip's
worst paths are those of release 1.3.

6.6 Open items
--------------

The items below are open in release 1.4, with full run 22's figures.

* ``routing:top_layer``, the ``tool:`` row, for both sign-off
  configurations: the sign-off command counts the 45 bond pads on TopMetal2
  as signal wire. ``scripts/layer_check.tcl`` passes on 43,555 nets.
* The margins of release 1.3 stand: the clock network at 23.69 mW against
  24.0 mW, the falling bank's switching spread at 0.902 ns against 1.0 ns
  at the slow corner, and the slow recovery slack of +0.269 ns.
* The flag is checked only where the datasheet fixes it. A packet that ends
  2 to 23 PCLK_IN cycles before the frame-start word, back-to-back packets
  and a first frame after reset that reads 1 are not in the vectors, and
  hand mutants of the flag's reset value and of ``good_now`` alone survive
  (``tb/README.md``, section 9).
* The model and the RTL differ on the registers in force when a frame start
  defers a packet while an earlier good packet still waits in the shadows.
  No vector places that case, and the logic is that of release 1.3.
* No test patterns are generated for the new chain length.
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Four mutants survive the sign-off command's mutant run, as in release 1.3.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.

7 Release 1.3
=============

7.1 Changes
-----------

Release 1.3 makes the chip a tape-out base. The RTL, the function, the
constraints, the testbench and the outline of release 1.2 are unchanged.
The changes are in the flow and the checks (specification 6.1, 6.2 and 7,
interface datasheet 3.1, ``runs/tapeout-base-1.rst``):

* 48 spare groups of 20 cells (gates, a delay cell, two scan registers of
  the design's kind, four tie-low cells and one tie-high cell) stand on a
  10 by 8 lattice over the logic regions, placed before global placement
  and kept by every later step. Every cell of the logic regions has a group
  within 200 um, every cell of the corridor and the east strip within
  360 um. ``scripts/check_spares.tcl`` judges them and
  ``scripts/spare_list.tcl`` lists them as a hand-off view,
* decap cells fill the free sites near every cell that drives register
  clock pins and in the densest quarter of the core, before detailed
  routing, and the ECO keeps them,
* the fourteen capture registers hang on a PCLK_IN tree of their own, a
  root and two matched arm taps, in place of the builder's tree with
  repeaters on the clock pins more than 300 um from their buffer,
* the divider's counter stands with the divider at the ``oclk`` pad, which
  takes the typical-corner clock pin slew from 148.6 ps to 103.4 ps,
* the OCLK duty cycle has a guaranteed range at the pin, 47.06% to 52.94%,
  which ``scripts/port_checks.tcl`` judges at both corners,
* ``scripts/utilization.tcl`` counts neither decap nor filler, judges the
  design's own cells at 52% within one point and reports the spares beside
  them.

The new text was read once against the requirements alone, and the findings
are DR-31 to DR-51 in the review table.

7.2 Verdict
-----------

Release 1.3 is commit ``6c314f2``. Its recorded run, full run 20, was one
command from a clean checkout of commit ``8664e9e``, whose build inputs the
release commit keeps unchanged (it adds the run's record, these notes and
the clock picture's marks for the spares and the capture tree)::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0,
which was tried again and still flags the 45 bond pads. Every own check
(eight, the new spare check among them), the scan shift simulation and the
four-state reset simulation passed. The chip is not signed off, and the
``--release`` run was not made, since it admits no open item. The run took
104 minutes at ``NUM_CORES=8`` on a machine of 15 cores, 58 of them in the
sign-off command's DRC, which the 16,370 decap cells lengthened from 42
minutes in full run 18.

Full run 21 rebuilt the release commit ``6c314f2`` from a clean checkout,
with ``make signoff NUM_CORES=8`` and ``record`` comparing it with full run
20's figures. It gave SIGNOFF OPEN with 28 checks passed, ``record`` among
them (16 of 16 items), and only ``routing:top_layer`` open, and every own
check and both simulations passed. Every checkpoint from ``1_synth.v`` to
``8_final.odb``, the netlist, DEF, LEF and SPEF files are equal to full run
20's, the GDS apart from the time stamps of its 334 date records, and the
own check reports too. Of the sign-off command's 90 figures only the RTL
simulation's wall time differs. It took 97 minutes.

7.3 Figures
-----------

The table compares full run 20 with release 1.2's full run 18, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) where two figures
are given. Timing is with extracted parasitics and 5% on-chip variation.

==========================================  ====================  ====================  ==============
Figure                                      Release 1.2,          Release 1.3,          Limit or goal
                                            full run 18           full run 20
==========================================  ====================  ====================  ==============
Die                                         2662.1 x 2160 um      2662.1 x 2160 um      6.147 mm2
Utilization, the design's own cells         52.5%                 52.8%                 52% +- 1
Standard cells, the design's own            42,472, 785,421 um2   42,954, 790,182 um2
Spare cells                                 none                  960 in 48 groups,
                                                                  14,718 um2
Utilization with the spares                 52.5%                 53.8%
Decap cells                                 none                  16,370, 186,025 um2,
                                                                  510 pF typical
Clock tree buffers and trims                48,085 um2            51,273 um2
Leaf trims                                  1,707                 2,053
Power, workload, typical                    46.76 mW              48.28 mW
Clock network power                         22.69 mW              23.69 mW              24.0 mW
Setup or recovery slack, slow / typical /   +0.533 / +2.003 /     +0.269 / +2.046 /     >= 0
fast                                        +2.282 ns             +2.357 ns
Hold slack, slow / typical / fast           +0.233 / +0.131 /     +0.214 / +0.126 /     >= 0
                                            +0.063 ns             +0.063 ns
CORE_CLK skew, slow / fast                  0.498 / 0.202 ns      0.502 / 0.219 ns      0.6 ns
CORE_CLK insertion, slow / fast             3.263 / 1.395 ns      3.164 / 1.353 ns      3.5 ns
PCLK_IN capture skew, slow / fast           0.388 / 0.180 ns      0.044 / 0.020 ns      0.15 ns slow
                                                                                        (goal), 0.5
Sensor spread at 1.0 ns, slow / fast        0.692 / 0.719 ns      0.351 / 0.560 ns      0.6 ns (goal),
                                                                                        0.8
Switching spread, rising bank, slow / fast  0.872 / 0.636 ns      0.876 / 0.639 ns      1.0 ns
Switching spread, falling bank              0.848 / 0.632 ns      0.902 / 0.650 ns      1.0 ns
Sensor and serializer windows, 28 pins      met at both corners   met at both corners   datasheet
OCLK duty at the pin, late edges, slow /    51.02 / 49.44%        51.46 / 49.55%        47.06 to
fast                                                                                    52.94%
Clock pin slew, typical                     148.6 ps              103.4 ps              140 ps (goal),
                                                                                        150
Static IR drop, VDD / VSS                   0.53 / 0.48%          0.56 / 0.50%          3%
Grid current density, worst                 41.5%                 45.1%                 100%
Routed wire                                 2,425,184 um          2,522,069 um
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

The design's own cells grew by 4,761 um2, most of it in clock tree buffers:
the leaf trims rose from 1,707 to 2,053 and the builder's buffers from 738
to 750, because the leaf cells' arrivals spread wider on the new placement
(2.854 to 3.036 ns against 2.831 to 2.966 ns at the clock tree stage). The
clock network power rose by 1.00 mW, of which 0.78 mW in the trims and
0.14 mW in the 42 leaf buffers of the spare registers. The slow corner's
worst setup-type slack is now a recovery check on the core reset tree
(+0.269 ns), and the worst register-to-register setup slack +0.478 ns. The
falling bank's switching spread is 0.054 ns wider at the slow corner.

7.4 Open items
--------------

The items below are open in release 1.3, with full run 20's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 43,549 nets.
* The clock network takes 23.69 mW against the goal of 24.0 mW, 0.31 mW of
  margin, with 2,053 leaf trims.
* The falling bank's switching spread is 0.902 ns at the slow corner against
  1.0 ns.
* Utilization of the design's own cells is 52.8%, 0.8 points above 52% and
  within the one point of the target.
* No corridor or east-strip cell has a spare group within 200 um; they are
  within 360 um (specification 6.1).
* A used spare register is not scanned, and the test patterns must be
  generated again after such a fix.
* Crosstalk, dynamic droop and the other effects of the integration notes,
  section 8, are not analysed.
* Four mutants survive the bench.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.

8 Release 1.2
=============

8.1 Changes
-----------

Release 1.2 fixes the outline again at 52% utilization of the area free of
macros and halos. The outline of RTL freeze rested on full run 3's cell
area, which still held the early flow's clock buffers below the gates and
its hold cells, so release 1.1 filled only 44.1% of it. The RTL, the
function, the constraints and the testbench are unchanged. The changes are
in the floorplan and the clock tree, decided by the floorplan trials of
``runs/floorplan-5.rst``:

* the die is 2662.1 um by 2160 um (5.75 mm2) in place of 2845.8 um by
  2160 um (6.15 mm2), with a core 1971.8 um wide,
* the two weight macros stand turned R270 one above the other east of the
  macro columns, with their pins west into a register gap of 112 um, in
  place of side by side in the north-east corner,
* the west band is 60 um wide in place of 100 um,
* the east clock branch runs along channel B through two repeaters in place
  of one 1.4 mm net from the root,
* the divider stays on the east tap and its inverter is trimmed on its own,
* a PCLK_IN clock pin more than 300 um from its builder buffer gets a
  buffer of its own (``runs/full-17.rst``),
* the divider's cells fill up to four rows at the ``oclk`` pad, and cells
  packed by script no longer creep a site east from rounding,
* ``scripts/utilization.tcl`` judges 52% within one point on the new
  outline, and the sign-off configuration's supply sources are those of the
  new pad ring (``scripts/supply_sources.tcl``).

Sections 6, 7 and 8.2 of the specification describe the floorplan, the
east branch and the outline. They were read once against the requirements
alone, and the findings are DR-24 to DR-30 in the review table.

8.2 Verdict
-----------

Release 1.2 is commit ``315cd59``. Its recorded run, full run 18, was one
command from a clean checkout of commit ``1a45bd6``, whose build inputs the
release commit keeps unchanged::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0.
Every own check, the scan shift simulation and the four-state reset
simulation passed. The chip is not signed off, and the ``--release`` run
was not made, since it admits no open item. The run took 78 minutes at
``NUM_CORES=8`` on a machine of 15 cores: 30 to the views, 45 for the
sign-off command, most of it DRC, and 3 for the own checks and simulations.

Full run 17, the same command on commit ``4622326``, failed the sign-off
command's clock pin slew at the typical corner on one capture register
(155 ps against 150 ps) and was stopped. ``runs/full-17.rst`` gives the
cause and the fix that full run 18 carries.

Full run 19 rebuilt the release commit ``315cd59`` from a clean checkout,
with ``make signoff NUM_CORES=8`` and ``record`` comparing it with full run
18's figures. It gave SIGNOFF OPEN with 28 checks passed, ``record`` among
them (16 of 16 items), and only ``routing:top_layer`` open, and every own
check and both simulations passed. Every checkpoint from ``1_synth.v`` to
``8_final.odb``, the netlist, DEF, LEF and SPEF files are equal to full run
18's, the GDS apart from the time stamps of its 332 date records, and the
own check reports too. Of the sign-off command's 90 figures only the
bench's wall time differs. It took 71 minutes.

8.3 Figures
-----------

The table compares full run 18 with release 1.1's full run 15, at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) where two
figures are given. Timing is with extracted parasitics and 5% on-chip
variation.

==========================================  ====================  ====================  ==============
Figure                                      Release 1.1,          Release 1.2,          Limit
                                            full run 15           full run 18
==========================================  ====================  ====================  ==============
Die                                         2845.8 x 2160 um      2662.1 x 2160 um      6.147 mm2
                                            (6.147 mm2)           (5.750 mm2)           at most
Core                                        2155.7 x 1466.6 um    1971.8 x 1466.6 um
Area free of macros and halos               1,767,246 um2         1,495,220 um2
Utilization of that area                    44.1%                 52.5%                 52% +- 1
Standard cells                              42,160, 779,780 um2   42,472, 785,421 um2
Registers                                   437,036 um2           437,036 um2
Logic and tie cells                         192,277 um2           192,272 um2
Clock gates and copies                      46,452 um2            49,444 um2
Clock tree buffers and inverters            45,073 um2            48,085 um2
Repair buffers                              33,349 um2            33,851 um2
Hold and ECO delay cells                    8,459 um2             7,789 um2
Other buffers, inverters, antenna diodes    17,133 um2            16,943 um2
Power, workload, typical                    45.58 mW              46.76 mW
Clock network power                         21.47 mW              22.69 mW              24.0 mW
Setup slack, slow / typical / fast          +0.568 / +2.163 /     +0.533 / +2.003 /     >= 0
                                            +2.305 ns             +2.282 ns
Hold slack, slow / typical / fast           +0.144 / +0.091 /     +0.233 / +0.131 /     >= 0
                                            +0.057 ns             +0.063 ns
CORE_CLK skew, slow / fast                  0.522 / 0.211 ns      0.498 / 0.202 ns      0.6 ns
CORE_CLK insertion, slow / fast             2.901 / 1.220 ns      3.263 / 1.395 ns      3.5 ns
PCLK_IN capture skew, slow / fast           0.096 / 0.041 ns      0.388 / 0.180 ns      0.5 ns
Sensor spread at 1.0 ns, slow / fast        0.401 / 0.580 ns      0.692 / 0.719 ns      0.8 ns
Switching spread, rising bank, slow / fast  0.886 / 0.645 ns      0.872 / 0.636 ns      1.0 ns
Switching spread, falling bank              0.852 / 0.630 ns      0.848 / 0.632 ns      1.0 ns
Sensor and serializer windows, 28 pins      met at both corners   met at both corners   datasheet
OCLK duty at the pin, slow / fast           49.47 / 48.66%        51.02 / 49.44%        reported
Clock pin slew, typical                     110.6 ps              148.6 ps              150 ps
Static IR drop, VDD / VSS                   0.58 / 0.52%          0.53 / 0.48%          3%
Grid current density, worst                 29.1%                 41.5%                 100%
Routed wire                                 2,337,395 um          2,425,184 um
DRC, LVS, antennas                          clean                 clean
==========================================  ====================  ====================  ==============

8.4 Open items
--------------

The items below are open in release 1.2, with full run 18's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 42,825 nets.
* Utilization is 52.5%, 0.5 points above 52% and within the one point of
  the target, because the core width was kept at the trial's own.
* Margins are thinner than in release 1.1 in three places: the clock pin
  slew at the typical corner (148.6 ps against 150 ps), the sensor spread
  (0.719 ns fast against 0.8 ns) and PCLK_IN capture skew (0.388 ns slow
  against 0.5 ns). The last two come from the capture repeaters of seven
  capture registers (``runs/full-17.rst``). A tree for the capture registers
  that keeps them balanced, such as one repeater for every capture register,
  was not tried.
* CORE_CLK insertion is 3.263 ns at the slow corner against 3.5 ns.
* The OCLK duty cycle at the pin is 51.02% at the slow corner.
* Four mutants survive the bench.
* The tree keeps 1,707 trims.
* Only ``NUM_CORES=8`` has been shown to repeat a whole run.

9 Release 1.1
=============

9.1 Changes
-----------

Release 1.1 lowers the power of the clock network. In release 1.0.1 the
CORE_CLK tree took 32.33 mW of the chip's 56.44 mW on the sign-off
workload, half of it in the tree builder's ``sg13g2_buf_16``
(``runs/full-11-clock-power.rst``). Three changes to the leaf level,
decided by trials at the clock tree stage on release 1.0.1's placement
(``runs/clock-power-1.rst``, ``runs/clock-power-2.rst``), take it to
21.47 mW:

* the builder's leaf trees use ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only,
* the builder adds no dummy loads,
* leaf trims are ``sg13g2_buf_1`` in place of ``sg13g2_buf_2``.

The specification's section 7 describes the leaf level and both balancing
steps. It was read once more against the requirements alone, and its
findings are DR-16 to DR-23 in the review table. They called for a clearer
statement of the rules and no change to the structure. The RTL, the
constraints, the floorplan, the trunk and taps and the gate copies are
those of release 1.0.1.

9.2 Verdict
-----------

Release 1.1 is commit ``1559ce6``. Its recorded run, full run 15, was one
command from a clean checkout of commit ``f56ec74``, whose build inputs the
release commit keeps unchanged::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0.
Every own check, the scan shift simulation and the four-state reset
simulation passed. The chip is not signed off, and the ``--release`` run
was not made, since it admits no open item. The run took 94 minutes at
``NUM_CORES=8`` on a machine of 15 cores.

Full run 16 rebuilt the release commit ``1559ce6`` from a clean checkout,
with ``make signoff NUM_CORES=8`` and ``record`` comparing it with full run
15's figures. It gave SIGNOFF OPEN with 28 checks passed, ``record`` among
them (16 of 16 items), and only ``routing:top_layer`` open, and every own
check and both simulations passed. Every checkpoint from ``1_synth.v`` to
``8_final.odb``, the netlist, DEF, LEF and SPEF files are equal to full run
15's, the GDS apart from the time stamps of its 332 date records, and the
own check reports too. Of the sign-off command's 90 figures only the
bench's wall time differs. It took 103 minutes, beside the project's CI run
for its first minutes.

9.3 Figures
-----------

The table gives the figures of full run 15 at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). Timing is with extracted
parasitics and 5% on-chip variation.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.568 ns        +2.305 ns        >= 0
Hold slack, worst mode                      +0.144 ns        +0.057 ns        >= 0
CORE_CLK skew                               0.522 ns         0.211 ns         0.6 ns
CORE_CLK insertion from the pad             2.901 ns         1.220 ns         3.5 ns
PCLK_IN skew, capture registers             0.096 ns         0.041 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.401 ns         0.580 ns         0.8 ns
Switching spread, rising / falling bank     0.886 / 0.852    0.645 / 0.630    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.47%           48.66%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.163 ns of setup slack, +0.091 ns
of hold slack and a worst clock pin slew of 0.111 ns against 0.15 ns. The
chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 15
==========================================  ==========================================
Clock network power, workload, typical      21.47 mW (release goal at most 24.0 mW)
Power on the workload run, typical          45.58 mW
Clock cells                                 5,710, 91,671 um2 (5,956 and 115,710 um2
                                            in release 1.0.1)
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Static IR drop, VDD / VSS                   0.58 / 0.52 % (3% per rail)
Grid current density, worst                 29.1% of the LEF limit
Utilization of the free area                44.1% on the outline fixed at freeze
Placed cells, cell area                     42,160, 779,780 um2
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

The clock cells by kind are in section 4 of ``runs/clock-power-2.rst``.
Setup at the slow corner gained 0.309 ns, because the worst path ends at a
clock gate copy's enable and the trims in front of the copies are lighter.
Skew at the slow corner rose by 0.035 ns and hold at the fast corner fell
by 0.011 ns.

9.4 Open items
--------------

The items below are open in release 1.1, with full run 15's figures.

* ``routing:top_layer``, the ``tool:`` row: the sign-off command counts the
  45 bond pads on TopMetal2 as signal wire. ``scripts/layer_check.tcl``
  passes on 42,468 nets.
* Utilization is 44.1% against the 52% that fixed the outline at freeze.
* The OCLK duty cycle at the pin is 48.66% at the fast corner.
* Four mutants survive the bench.
* The tree keeps 1,702 trims (3.78 mW). Three attempts at fewer trims are
  recorded, and a leaf cell for ungated registers with a gate copy's delay
  was not tried.
* Only ``NUM_CORES=8`` has been shown to repeat.

10 Release 1.0.1
================

10.1 Changes
------------

Release 1.0.1 makes the flow repeat exactly. Release 1.0 did not rebuild to
itself: its rebuilds differed from the placement database on, by up to
0.10 ns of setup slack, and two of three failed ``record``. The cause was
the flow's own removal of the tie cells that scan stitching frees. It walked
them in the hash order of their handles, which changes with the heap
addresses of each session, so the clock tree's new cells and nets took the
freed database ids in another order in every run. They are now removed in
name order, and make fixes the Python string hash for the layout scripts
(``runs/repeat-1.rst``). The RTL, the constraints, the floorplan and the
structure of the clock tree are those of release 1.0.

10.2 Verdict
------------

Release 1.0.1 is commit ``f5f7477``. Its recorded
run, full run 11, was one command from a clean checkout of commit
``74e866c``, whose build inputs the release commit keeps unchanged::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed, and
one item is open, ``routing:top_layer``, the ``tool:`` row of release 1.0.
Every own check, the scan shift simulation and the four-state reset
simulation passed. The chip is not signed off, and the ``--release`` run
was not made, since it admits no open item.

Full run 12, the same command without ``--record`` from a second clean
checkout of ``74e866c``, ran beside full run 11. The two runs wrote the same
file at every stage of the flow and the same views, the GDS equal apart from
its time stamps, and the sign-off command gave both the same 90 figures but
its own simulation time. Full run 12 passed ``record`` against release 1.0's
figures, within their tolerance.

Full run 13 rebuilt the release commit ``f5f7477`` itself from a clean
checkout, with ``make signoff NUM_CORES=8`` and ``record`` comparing it with
full run 11's figures. It gave SIGNOFF OPEN with 28 checks passed,
``record`` among them, and only ``routing:top_layer`` open, and every own
check and both simulations passed. Its checkpoints, views and reports are
equal to full run 11's as in section 5 of ``runs/repeat-1.rst``. It took 102
minutes at ``NUM_CORES=8`` on a machine of 15 cores, beside a trial run of
the clock tree.

10.3 Figures
------------

The table gives the figures of full run 11 (and of full run 12, which are
equal) at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C). Timing is with extracted parasitics and 5% on-chip variation.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.259 ns        +2.311 ns        >= 0
Hold slack, worst mode                      +0.199 ns        +0.068 ns        >= 0
CORE_CLK skew                               0.487 ns         0.202 ns         0.6 ns
CORE_CLK insertion from the pad             2.819 ns         1.217 ns         3.5 ns
PCLK_IN skew, capture registers             0.081 ns         0.047 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.386 ns         0.586 ns         0.8 ns
Switching spread, rising / falling bank     0.889 / 0.852    0.646 / 0.631    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.74%           48.71%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.165 ns of setup slack and +0.115 ns
of hold slack. The chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 11
==========================================  ==========================================
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Power on the workload run, typical          56.4 mW, of which clock tree 32.3 mW
Static IR drop, VDD / VSS                   0.78 / 0.68 % (3% per rail)
Grid current density, worst                 45.8% of the LEF limit
Utilization of the free area                45.5% on the outline fixed at freeze
Placed cells, cell area                     42,327, 803,219 um2
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

Setup slack at the slow corner is 0.148 ns less than in release 1.0's
recorded run, and hold at the fast corner 0.019 ns more. Both lie within the
range of release 1.0's rebuilds (setup +0.310 to +0.447 ns, hold +0.032 to
+0.070 ns), since the fixed order is one more of the orders that those runs
drew. The worst setup path ends at a clock gate copy's enable, as in
release 1.0.

10.4 Open items
---------------

The items below are open in release 1.0.1, with full run 11's figures.

==================================  ==========================================
Item                                Status
==================================  ==========================================
``routing:top_layer``               ``tool:`` row; the own layer check passes
                                    on 42,402 nets; keeps SIGNOFF PASS and
                                    the ``--release`` run out of reach
Utilization                         45.5% against the 52% that fixed the
                                    outline (``runs/area-breakdown.rst``)
OCLK duty cycle                     48.71% at the fast corner, reported and
                                    not judged
Margins                             rising-bank switching spread 0.889 ns
                                    against 1.0 ns at the slow corner; 1,653
                                    trim buffers in the clock tree
Surviving mutants                   four of 30, listed with their reasons in
                                    ``tb/README.md``
Thread count                        the flow repeats at a fixed
                                    ``NUM_CORES``; another count may place
                                    and route differently, and the release
                                    figures are those of 8
==================================  ==========================================

11 Release 1.0
==============

11.1 The chip
-------------

ribwort-rmsc is a Quad-Bayer HDR fusion and remosaic companion chip in IHP
SG13G2. It takes the two exposures of a 1920x1080 Quad-Bayer sensor at
30 frames/s on a 12-bit parallel port clocked by the sensor (PCLK_IN,
74.25 MHz), fuses them into a 16-bit linear image with motion-ghost
suppression, remosaics it to standard Bayer, compands it to 12 bits and sends
it to a serializer on a double-data-rate port with a forwarded clock (OCLK,
39.2 MHz, 14 lines into 10 pF). The core runs at 117.6 MHz and takes one
pixel per cycle, with a fixed latency of five input line times plus 250 core
cycles at most. Configuration packets arrive in the sensor stream's
blanking, and each output frame starts with a status line.

The chip is one flat level, ``ribwort_rmsc``, on a die of 2845.8 x 2160 um
with 67 pads, ten SRAM macros and 42,283 placed standard cells. Every
register is on one of five scan chains.

11.2 Verdict
------------

Release 1.0 was built and judged by one command from a clean checkout of
commit ``62044e9``, full run 7 (``runs/full-7.rst``)::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

The sign-off command (version 1.6d) gave SIGNOFF OPEN: 27 checks passed and
one item is open, ``routing:top_layer``. Every own check, the scan shift
simulation and the four-state reset simulation passed. The open item flags
the 45 chip ports because they are the kit's bond pads on TopMetal2. It
stands in ``signoff/pending`` as a ``tool:`` row, and the own layer check
finds no signal or clock wire above Metal5. Because of that row the chip is
not signed off. SIGNOFF PASS was not reached, and the sign-off command's
``--release`` run was not made, since it admits no open item.

Release 1.0 is commit ``9f2f8a3``, which adds these notes. The commits after
``62044e9`` change only documents and records, and no build input.

11.3 Figures
------------

The table gives the figures of full run 7 at the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C). Timing is with extracted
parasitics and 5% on-chip variation. Sign-off figures are the command's, the
others those of ``make checks``.

==========================================  ===============  ===============  ==========
Figure                                      Slow             Fast             Limit
==========================================  ===============  ===============  ==========
Setup slack, worst mode                     +0.407 ns        +2.311 ns        >= 0
Hold slack, worst mode                      +0.145 ns        +0.049 ns        >= 0
CORE_CLK skew                               0.484 ns         0.202 ns         0.6 ns
CORE_CLK insertion from the pad             2.816 ns         1.216 ns         3.5 ns
PCLK_IN skew, capture registers             0.081 ns         0.047 ns         0.5 ns
Sensor data-minus-clock spread, 1.0 ns      0.386 ns         0.586 ns         0.8 ns
Switching spread, rising / falling bank     0.884 / 0.847    0.644 / 0.629    1.0 ns
                                            ns               ns
Sensor and serializer windows               met, 28 pins     met, 28 pins     datasheet
OCLK duty cycle at the pin, late edges      49.73%           48.71%           reported
==========================================  ===============  ===============  ==========

The typical corner (1.20 V, 25 C) has +2.165 ns of setup slack and +0.086 ns
of hold slack. The chip-wide figures are listed below.

==========================================  ==========================================
Figure                                      Full run 7
==========================================  ==========================================
Throughput, workload run                    64.80 Mpixel/s (at least 62.2)
Worst row offset, bench and final netlist   12,715.5 ns against 15,596.4 ns
Offset spread, +-200 ppm                    16.95 ns against one OCLK period, 25.51 ns
Power on the workload run, typical          56.4 mW, of which clock tree 32.3 mW
Static IR drop, VDD / VSS                   0.78 / 0.68 % (3% per rail)
Grid current density, worst                 45.9% of the LEF limit
Utilization of the free area                45.4% on the outline fixed at freeze
Die area                                    6,146,928 um2 (goal 6,147,000 um2)
DRC, LVS, antennas                          clean, no waiver
Gate-level bench, both netlists             18 of 18 runs pass
Mutants, all / control                      86.7% / 100% (85% / 70%)
Coverage, lines / branches                  100% / 99.3%
Scan shift, five chains                     0 mismatches
==========================================  ==========================================

11.4 Hand-off views
-------------------

``make views`` builds the views from a clean checkout into
``build/flow/views/``: the sealed and filled GDS, the abstract LEF, Liberty
timing models for the slow, typical and fast corners, the final netlist,
SPEF for each corner, and the SDC of the functional and scan shift modes.
The README lists each view with the stage that makes it. The pinout
(``doc/pinout.rst``), the interface timing data sheet
(``doc/interface.rst``, with section 3.5 generated from full run 7's
reports) and the integration notes (``doc/integration.rst``) go with them.

11.5 Open items
---------------

The items below are open in release 1.0.

==================================  ==========================================
Item                                Status
==================================  ==========================================
``routing:top_layer``               ``tool:`` row; the own layer check passes
                                    on 42,382 nets; keeps SIGNOFF PASS and
                                    the ``--release`` run out of reach
Utilization                         45.4% against the 52% that fixed the
                                    outline; the difference is clock buffers
                                    and hold cells of full run 3
                                    (``runs/area-breakdown.rst``)
OCLK duty cycle                     48.71% at the fast corner, reported and
                                    not judged
Surviving mutants                   four of 30, listed with their reasons in
                                    ``tb/README.md``
Repeatability                       rebuilds of the same commit differ from
                                    the clock tree on; three rebuilds passed
                                    every check, two failed ``record`` on the
                                    excepted-endpoint count
                                    (``runs/full-8.rst``)
==================================  ==========================================
