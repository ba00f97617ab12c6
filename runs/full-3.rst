.. ============================================================================
.. full-3.rst : third build to GDS, with the hold ECO
.. ============================================================================

=====================
Full run 3
=====================

1 Runs
======

The chip was built from a clean flow folder at commit ``d9e21f7`` with the
GDS report fix of ``769dce8`` and the fill of ``126fc81``, and checked with
every check of the sign-off command but ``drc``, ``coverage``, ``mutants``
and ``record``::

   make gds FLOW_DIR=build/flow3 NUM_CORES=10
   signoff run CONFIG -j 8 --only lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions --out build/signoff/full3
   make checks CHECK_ODB=build/flow3/8_final.odb CHECK_SPEF=build/flow3/8_final.spef CHECK_IR=build/signoff/full3/ir
   make scan-sim SIM_NETLIST=build/flow3/8_final.v SIM_CHAINS=build/flow3/reports/5_scan_chains.txt
   make reset-sim SIM_NETLIST=build/flow3/8_final.v

CONFIG is a copy of ``signoff/ribwort_rmsc.toml`` with its files in
``build/flow3``. DRC was left out because it took 63 of the 64 minutes of
full run 2, and coverage and mutants because the RTL and bench checks did not
change. The flow differs from full run 2 in four steps: gate copies of at
most eight registers, each with its own ``sg13g2_buf_8``; hold repair at the
slow corner after the fast one; the hold ECO on the routed database; and the
bench's fix for gate-level runs.

The first ECO placed each delay cell at its instance's origin, which for an
SRAM pin is the macro's corner, up to 780 um away, and setup failed by
10.3 ns at ``u_raw3/u_mem/A_DIN[56]``. Each cell now stands at its pin.

2 Results
=========

The table compares the two runs. Sign-off figures come from the command,
the others from the project's own checks at the slow corner.

============================================  ================  ================
Figure                                        Full run 2        Full run 3
============================================  ================  ================
gatesim                                       0 of 18           18 of 18
Setup, slow                                   -0.544 ns         -0.951 ns
Hold, slow / typical / fast                   -0.879 / -0.518   -0.226 / -0.226
                                              / -0.327 ns       / -0.220 ns
Hold endpoints missing, fast                  27                14
Antenna nets                                  15                4
Clock pin slew, typical                       504 ps, 45 pins   534 ps, 45 pins
CORE_CLK skew, registers and SRAMs alone      2.256 ns          1.648 ns
CORE_CLK insertion, CORE_CLK sinks            4.148 ns          3.966 ns
PCLK_IN capture skew                          0.076 ns          0.076 ns
Sensor spread, slow / fast                    0.922 / 0.390 ns  0.923 / 0.390 ns
Serializer switching spread, slow / fast      2.371 / 1.311 ns  2.378 / 1.322 ns
Sensor and serializer windows                 met               met
Power, workload run                           48.8 mW           58.5 mW
Clock tree power                              24.7 mW           34.2 mW
IR drop, VDD                                  0.74 %            0.87 %
Grid current density, worst                   59.3 %            73.3 %
LVS                                           pass              pass
Cell area                                     816,895 um2       920,070 um2
Utilization of the free area                  40.9 %            46.1 %
Scan shift, reset check                       pass              pass
============================================  ================  ================

The verdict of this run, with the pending list of full run 2, was ``SIGNOFF
FAIL ribwort_rmsc (not signed off): 19 passed; failed: gatesim; open:
routing, antenna, slack, clocks, electrical``. Gate simulation failed only on
its pending row, under which nothing failed any more; the row is removed.

The gate copies and their buffers cost 9.5 mW of clock power and 103,000 um2
of cell area with the ECO cells.

The ECO added 416 delay cells and routed 1,663 nets again, with no router
violation. A second ECO round, tried on a copy of the ECO database, found 3
endpoints below the 0.05 ns margin, all SRAM address pins, while sign-off
reads 14 endpoints below zero at the fast corner: the plan's own timing
misses some of sign-off's hold paths, such as ``last_quad[4]_reg`` to
``_37765_/SCD``, and was not looked into further.

Setup was met at global route (+0.080 ns with the routes' estimated
parasitics) and misses by 0.951 ns after extraction on ``end_offset[2]_reg``
to ``u_raw0/enable_reg``. The cause was not looked into: the ECO's
legalization, or extraction against global-route estimates on that path.

The picture ``full-3-clock.png`` (``make final-images``) colours each
CORE_CLK register by its arrival at the slow corner, in steps of 0.15 ns
from 2.55 ns: blue earliest, red latest, clock buffers black and gate copies
purple. Channel A, next to the north clock pad, is early; channel B and the
east band, which the trunk reaches through the corridor between the macro
rows, arrive 0.3 to 0.6 ns later. The tree builder balances neither channel
against the other, and that difference is now most of the skew.

3 Open after this run
=====================

* The 45 clock pins over 150 ps at the typical corner are not on gate copies:
  they hang on leaf nets of the ungated tree, such as
  ``clknet_5_17_0_core_clk_p2c_regs`` (seven sinks, ``sg13g2_buf_16``) with
  long leaf wires.
* ``u_pad_test_mode/p2c`` has a slew of 1.87 ns (1.2): the test-mode net is
  held by case analysis in both modes, as the scan enable was, and is not
  buffered.
* The four antenna nets are inputs of ECO delay cells, routed after the
  antenna repair.

The kit's density deck alone (``run_drc.py --density_only``), run by hand on
this run's GDS in 648 s, found no marker: the Metal2 and Metal3 fill that
``flow/gds_fill.py`` now adds brought Metal2 to 37.7% and Metal3 to 50.1% of
the die, and no 800 um window fell under 25%.

The kit's whole deck then ran on this GDS as a run of its own (``signoff run
CONFIG -j 6 --only drc --out build/signoff/full3_drc``, 58 minutes) and found
nothing: 3 of 4 items passed, the fourth being the pending row of full run 2,
under which nothing failed any more and which is removed. The 916 Pad.fR
markers inside the pad cells are not counted, as in full run 2.

4 Not checked
=============

Coverage and mutants were not run on this database, and no runs row was
recorded (``runs/signoff.csv``).
