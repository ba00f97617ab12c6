.. ============================================================================
.. full-29.rst : release 2.1, first full runs
.. ============================================================================

============================================
Release 2.1: full runs 29, 30 and 31
============================================

1 Full run 29
=============

Full run 29 built the memory self-test from commit ``f25e860`` in
``build/`` with ``make signoff NUM_CORES=8``, on the outline of 2730.9 x
2160 um, the grid with 6.0 um TopMetal2 stripes, the reset tree and the
divider trim. The sign-off command ran from a later checkout
(``0a9c1db``, the pin-level bench, the pending row of the mutant bar), and
gave SIGNOFF FAIL with 25 checks passed:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 79 s
           fail synchroniser/u_core.u_capture.read_gray[*]_reg: u_core.u_capture.read_binary[3]_reg,
           u_core.u_capture.write_binary[3]_reg: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 4 items passed, 3154 s
           fail rule/TM2.bR: 1 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line
           is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (2173.12, 1386.98)
   OPEN  mutants      1 of 2 items passed, 1288 s
   OPEN  routing      5 of 6 items passed, 426 s
   FAIL  record       5 of 16 items passed, 0 s

Timing met at every corner in both modes: setup +0.110 ns slow, +1.735 ns
typical and +2.350 ns fast, hold +0.198 / +0.117 / +0.065 ns. The bench
passed its twelve runs on the RTL and 24 of 24 on both netlists, with
``FIGURE memtest_cycles 10244``. ``record`` failed because the outline and
cell area changed with the release and the new figure has no record yet.

Three faults followed:

- Synthesis named the FIFO pointers' top bits after the Gray pointers this
  time, so the crossing entry's two binary names matched nothing. The entry
  now names ``read_*[3]`` and ``write_*[3]``, which match either name.
- The weight macros' grid puts a 2.2 um TopMetal2 strap in the gap between
  the two macros, 4.04 um from a 6.0 um mesh stripe over a 229 um run. The
  mesh stripes went back to 2.2 um, at half TopMetal1's pitch, the grid
  trial T7 of ``memtest-grid-1.rst`` (40.2% of the limit under the test on
  release 2.0's database).
- ``scripts/check_spares.tcl`` failed ``reach_blocked``: 17 of 232 cells
  in the corridor and the east strip stood over 360 um from a spare group,
  the worst ``ser_data_8_pad_drive`` at 385.0 um. The wider outline had
  gone into the east strip, a soft blockage kept for the output stage,
  which grew from 50.1 to 118.7 um and held neither logic nor spares.

Every other own check passed on the same database: CORE_CLK skew 0.530 ns
slow and 0.234 ns fast, insertion 3.009 / 1.306 ns, OCLK duty 50.65% slow
and 49.08% fast, utilization 52.3%, current density 19.3% in the workload,
and under the test 23.0% at 133.33 MHz and 20.3% at 117.6 MHz with IR drops
of 1.31% / 1.06%. ``make memtest-faults`` passed its ten runs on the final
netlist in 4 min 38 s.

2 Full run 30
=============

Full run 30 (``a84c261``, a clean checkout, ``SIGNOFF_ARGS=--record``)
kept the strip at its designed 50.1 um by moving the weight column east,
so the register gap grew from 112 to 180.6 um. At global route the fusion's
result register had -0.148 ns, and after routing the memory test's start
logic, from the weight rows' end count through ``access_done`` to the
sequencer's clock gates, had -0.184 ns (seven endpoints, TNS -1.15 ns),
with the hold margin short at 68 SRAM inputs. The ECO's sizing brought the
estimate to +0.04 ns, but full run 29's DRC result arrived before the run
ended and needed a new grid, so the run was stopped in its first ECO
round.

3 Full run 31
=============

Full run 31 (``d8a53bc``, a clean checkout, ``SIGNOFF_ARGS=--record``) put
the register gap back at 112 um and kept only the east 50.1 um of the strip
as a soft blockage, so the other 68.6 um were logic area. The spares passed
at placement (331 um worst in the strip), and the TopMetal2 strap between
the weight macros stood 5.84 um from the nearest 2.2 um stripe. After the
clock tree the memory test's start logic had -0.606 ns: the weight rows'
enable register drove ``access_done`` through a ``sg13g2_nand4_1`` and a
``sg13g2_nor4_2`` into 0.085 pF each, over the new logic band, before any
repair buffer. Global routing then stopped:

.. code-block:: text

   Metal5          758717         96684           12.74%             1 /  0 /  7
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

4 Fix
=====

The floorplan is full run 29's again, the whole strip a soft blockage.
Only the spare plan changed: a spare group may stand in the strip beyond
``east_strip_width`` (50.1 um) from the core edge, where no logic is placed.
On full run 32's placement 52 groups stand, four of them in the strip, the
worst cell of the corridor and strip is 331.4 um from a group and the worst
logic cell 189.6 um. The TopMetal2 mesh stays 2.2 um wide at 37.8 um.
