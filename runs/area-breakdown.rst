.. ============================================================================
.. area-breakdown.rst : cell area of full runs 3 and 6 by kind
.. ============================================================================

=====================
Cell area breakdown
=====================

1 Run
=====

The outline was fixed at RTL freeze from 52% of the free area with the cell
area of full run 3, 920,070 um2. Full run 6 has 802,798 um2. The final
databases of both runs were split by kind of cell with
``scripts/cell_area.tcl``, run once on each database::

   make cell-area CHECK_THREADS=4 CHECK_ODB=ODB CHECK_DIR=DIR

ODB was the final database of full run 3, then that of full run 6, and DIR a
scratch folder. The script counts the cells that ``scripts/utilization.tcl``
counts, so pads, bond pads, macros and fill and decap cells are left out, and
tie cells and antenna diodes are in. Its sum of kinds equals that count on both databases, 43,266
cells and 920,069.5 um2 on full run 3, 42,281 cells and 802,797.6 um2 on full
run 6. ``scripts/utilization.tcl`` was run on both databases as well and
printed the same cell areas, 920,070 and 802,798 um2. On full run 3 it fails
its outline check, because that database has the 3.0 mm die.

Full run 3's database reads with the current views. Every standard-cell
master in it, ``sg13g2_dfrbpq_1`` included, has the name and size of the
kit's LEF.

2 Results
=========

The table gives each kind of cell in both runs, with the change in area from
full run 3 to full run 6.

================================  =======  ==========  =======  ==========  ==========
Kind                              Full 3   Full 3      Full 6   Full 6      Difference
                                  cells    um2         cells    um2         um2
================================  =======  ==========  =======  ==========  ==========
Registers                         6,882    436,822     6,882    437,036     +214
Clock gates                       977      30,135      1,506    46,452      +16,317
Clock tree buffers and inverters  4,850    184,820     4,440    69,094      -115,726
Hold and ECO delay cells          1,764    28,805      480      7,838       -20,967
Repair buffers                    4,203    31,959      4,294    33,467      +1,508
Other buffers and inverters       2,586    14,192      2,703    15,626      +1,433
Tie cells                         7,208    52,313      7,208    52,313      0
Antenna diodes                    250      1,361       185      1,007       -354
Logic                             14,546   139,662     14,583   139,965     +303
Total                             43,266   920,070     42,281   802,798     -117,272
================================  =======  ==========  =======  ==========  ==========

3 Cause
=======

The difference is the clock tree below the clock gates. In full run 3 each of
the 977 gate copies drove its own ``sg13g2_buf_8``, and the tree builder made
trees below the copies. The clock tree cells fed by a clock gate were 4,147
cells of 157,296 um2, 2,931 of them ``sg13g2_buf_16``. In full run 6 each of
the 1,506 gates drives its registers through one ``sg13g2_buf_2``, 13,662 um2
in all, which saves 143,633 um2.

Part of that comes back above the gates. There the designed trunk and taps,
the builder's trees, 303 leaf buffers and 1,651 trim buffers take 55,432 um2,
against 27,524 um2 in full run 3, and the 529 further clock gates take
16,317 um2. The hold and ECO delay cells fell from 1,764 to 480, which saves
20,967 um2. Registers, logic and tie cells are within 520 um2 of each other
in the two runs, so the design itself did not shrink.

Full run 3's cell area, from which the outline was fixed, was thus some
117,000 um2 larger than full run 6's flow makes, almost all of it clock
buffers below the gates and hold cells. The outline stays as fixed, and full
run 6 fills 45.4% of the free area.

4 Counted by name
=================

Registers, clock gates and tie cells are counted by master, antenna diodes by
LEF class, and the clock tree from the netlist. A buffer, inverter or delay
cell is on the clock tree when its input is on a net that reaches a clock pin
of a register, clock gate or SRAM through buffers, inverters and the data
inputs of 2:1 muxes. Every cell found so carries a clock tree name but two
inverters of the netlist in each run, which the report lists.

The hold and ECO delay cells and the repair buffers are counted by name alone
and could be misfiled. The first kind takes the cells named ``hold*`` and
``eco_hold_*``. The second takes ``place*``, ``fanout*``, ``wire*``,
``load_slew*``, ``max_cap*``, ``max_length*``, ``split*``, ``rebuffer*``,
``clone*`` and ``eco_drive_*``. A buffer made under another name counts as an
other buffer. The other buffers and inverters are mostly the synthesized
netlist's own inverters (2,566 and 2,591 ``sg13g2_inv_1``), with the scan and
output pad buffers and, in full run 6, the 42 rise delay cells.

The clock walk stops at logic other than a mux, which in both runs is one
``sg13g2_or2_2`` on a divided clock. A buffer in front of it would count as an
other buffer, as the buffers on the forwarded OCLK path do, because that path
ends at a pad and not at a clock pin.

The script was seen to fail on bad inputs. A missing database gave ``FAIL
inputs`` and exit 1. On full run 6's database, the case
``bad_area_fill_class.tcl`` gave ``FAIL categories`` (56,244 cells counted
the utilization way against 42,281 by kind), and ``bad_area_master_size.tcl``
gave ``FAIL masters`` on ``sg13g2_buf_16``. Both exited 1.

5 Not checked
=============

The stage that made the ``place*`` buffers, 3,785 in full run 3 and 3,734 in
full run 6, was not traced. Why full run 6 needs fewer hold delay cells was
not looked into. No run was made to see how far the outline could shrink with
full run 6's cell area.
