.. ============================================================================
.. repeat-1.rst : first divergence of rebuilds, cause and fix
.. ============================================================================

===========================
Repeatability of the flow
===========================

1 Problem
=========

Release 1.0 did not rebuild to itself. Full runs 8, 9 and 10 rebuilt the
build inputs of full run 7 from clean checkouts with ``make signoff
NUM_CORES=8`` and differed from it in setup by up to 0.10 ns, in hold at the
fast corner by up to 0.017 ns and in CORE_CLK skew by up to 0.039 ns, and two
of them failed ``record`` on the count of excepted endpoints
(``runs/full-8.rst``). The record of full run 8 had placed the divergence in
the clock tree stage, because the tree builder reported its leaf nets
(``CTS-0095``) in another order in each run.

2 First divergence
==================

The four build folders of full runs 7 to 10 were compared stage by stage by
the content of each checkpoint (md5 of the file; SPEF without its
``*DATE`` line). The table gives the first eight hex digits.

=====================  ========  ========  ========  ========
Output                 Full 7    Full 8    Full 9    Full 10
=====================  ========  ========  ========  ========
``1_synth.v``          ebd7ba80  ebd7ba80  ebd7ba80  ebd7ba80
``2_floorplan.odb``    fc5f8bfe  fc5f8bfe  fc5f8bfe  fc5f8bfe
``3_macro.odb``        3d1103d7  3d1103d7  3d1103d7  3d1103d7
``4_pdn.odb``          0ff33579  0ff33579  0ff33579  0ff33579
``5_place.odb``        8d288d82  48907060  6c8b76aa  e15ab2a7
``6_cts.odb``          586b5227  4e049ca5  b729b241  41dbd6f2
``6_hold.odb``         93eab399  6f67431c  70677623  789798a7
``7_groute.odb``       6a8883eb  3686a52c  d4c1f272  bc0b2247
``7_route.odb``        74688061  33069765  abc2c2c9  52917b95
``7_eco.odb``          11eecfc6  8bc7a27a  e5b8833b  0d03a28f
``8_final.v``          118e3a1b  e118b605  c3b0ee89  7b2b9d7a
``8_final.def``        9457f5ab  5f4ce04c  65365f18  29836169
``8_final_slow.spef``  2a334f83  3014f16d  96c86859  bf792542
``8_final.gds``        352c6bd5  dfcf8e73  bb38e860  f0dbf06f
=====================  ========  ========  ========  ========

The first stage whose output differs is placement, not the clock tree. Its
logs are equal line for line apart from times, and a DEF written from each
``5_place.odb`` is equal too, so every cell stands in the same place with the
same orientation and connections. A comparison of every getter without arguments of the database's Python
interface, on each instance, instance pin, net, port and row, found no
difference either. The two files differ only in 105,921 bytes of the
instance and net tables.

The clock tree stage itself repeats: two sessions on full run 7's
placement wrote byte-identical ``6_cts.odb`` files (``586b5227``, equal to
full run 7's), and a session on full run 8's placement wrote full run 8's
(``4e049ca5``). So the clock tree's result follows a part of the placement
database that neither the DEF nor the attributes show.

To find the command, the placement script was run twice from full run 7's
``4_pdn.odb``, side by side at 8 threads, with a checkpoint after each
step.

================================================  ========  ========
Step of ``flow/5_place.tcl``                      Run A     Run B
================================================  ========  ========
capture, output and read registers placed         5766da4e  5766da4e
``global_placement``                              f0ab395c  f0ab395c
tie cells moved to macro pins                     500e16ee  500e16ee
scan chains stitched                              f1b4c55d  f1b4c55d
``test_mode`` buffered                            35ba884c  35ba884c
``repair_design``                                 5f709e5d  5f709e5d
``remove_released_ties``, ``detailed_placement``  db400f89  4ced584e
``optimize_mirroring``, ``check_placement``       91e8220f  f17c099e
================================================  ========  ========

Global placement and ``repair_design`` repeat at 8 threads. The first result
that differs comes from the project's own ``remove_released_ties``, which
ran just before ``detailed_placement``: ``detailed_placement`` alone, run
four times on the ``repair_design`` checkpoint at 1 and 8 threads, wrote the
same file each time (``fce93995``).

3 Cause
=======

Scan stitching disconnects the tie cell of every scan input it joins to a
chain, and collects the freed nets in a Tcl array keyed by the net's handle.
``remove_released_ties`` then walks ``array names`` and destroys 6,883 tie
cells and their nets. A handle's text holds the object's heap address, which
address randomization moves in every session, so the walk followed another
hash order in each run. The database keeps destroyed rows on a free list and
gives them to the next objects created, so the 6,099 instances and 5,804 nets
that the clock tree stage creates took the freed ids in another order in
each run. The
tree builder and the later repairs walk nets and instances in id order,
which is the order of the ``CTS-0095`` lines:

::

   full run 7: [INFO CTS-0095] Net "clock_tap_b_east_net" found.
   full run 8: [INFO CTS-0095] Net "clock_tap_a_east_net" found.

The ids of the clock tree's objects confirm it. At ``5_place.odb`` the two
runs hold the same 35,703 instances with the same ids and 7,812 free rows
below the highest id. At ``6_cts.odb`` 11,898 of the 83,744 instance and
net ids name other objects in the two runs: id 19349, free after placement,
is ``clkbuf_leaf_62_clock_tap_east_net`` in one run and ``clock_trim_807``
in the other.

The previous record's trial with address randomization off (``setarch -R``)
repeated the clock tree stage on one placement, since that stage takes the
ids from the file, but not whole runs. With randomization off the handles of
the placement session still differed between runs; the threads of global
placement taking memory in a varying order would explain it, but this was
not examined further, since the fix removes the dependence on handles.

4 Fix
=====

``flow/scan_stitch.tcl`` keys the freed nets by name and removes them in
sorted name order. Nothing else in the design or the flow changed. The flow
was searched for the other usual causes:

* Every other Tcl array in the flow is keyed by a row, an index, a side or
  a name, and every dictionary keyed by a handle is filled in database order
  and used for look-up or walked in insertion order, which is fixed.
* ``lsort`` is used only on numbers or names, with stable ties.
* The only ``glob`` (``flow/7_eco.tcl``) is sorted.
* The Python steps that write layout (``flow/gds_pins.py``,
  ``flow/gds_fill.py``) walk sets of names. make now exports
  ``PYTHONHASHSEED=0`` so that their order is fixed too.
* Every OpenROAD session runs with ``-threads $(NUM_CORES)`` (8 by default).
  Global placement, ``repair_design``, detailed placement and detailed
  routing gave equal results at a fixed thread count in the runs below, so
  no step had to be run with one thread. A different ``NUM_CORES`` may give
  another, equally valid, result; the release figures are those of 8.

5 Evidence after the fix
========================

Two placement sessions of the fixed script from full run 7's
``4_pdn.odb``, side by side at 8 threads, wrote the same ``5_place.odb``
(``dd2e0cbd``), and the clock tree stage on each the same ``6_cts.odb``
(``ccbf56b0``).

Full runs 11 and 12 then built commit ``74e866c`` from two clean checkouts,
started side by side on one machine of 15 cores with an empty ``HOME``, full
run 11 with ``--record``::

   make signoff NUM_CORES=8 SIGNOFF_ARGS=--record     (full run 11)
   make signoff NUM_CORES=8                           (full run 12)

The table gives each stage's output in both pairs of runs, before the fix
(full runs 7 and 8) and after it (full runs 11 and 12). SPEF files are
compared without their ``*DATE`` line.

=====================  ========  ========  ========  ========
Output                 Full 7    Full 8    Full 11   Full 12
=====================  ========  ========  ========  ========
``1_synth.v``          ebd7ba80  ebd7ba80  ebd7ba80  ebd7ba80
``2_floorplan.odb``    fc5f8bfe  fc5f8bfe  fc5f8bfe  fc5f8bfe
``3_macro.odb``        3d1103d7  3d1103d7  3d1103d7  3d1103d7
``4_pdn.odb``          0ff33579  0ff33579  0ff33579  0ff33579
``5_place.odb``        8d288d82  48907060  dd2e0cbd  dd2e0cbd
``6_cts.odb``          586b5227  4e049ca5  ccbf56b0  ccbf56b0
``6_hold_fast.odb``    035710ff  17d212a5  879ac4c6  879ac4c6
``6_hold.odb``         93eab399  6f67431c  b6ca0b82  b6ca0b82
``7_groute.odb``       6a8883eb  3686a52c  f0d7c192  f0d7c192
``7_route.odb``        74688061  33069765  987d6eeb  987d6eeb
``7_eco_1.odb``        f6904f6d  4bbb5cbd  58865354  58865354
``7_eco.odb``          11eecfc6  8bc7a27a  7022d815  7022d815
``8_final.v``          118e3a1b  e118b605  4c8d8eb3  4c8d8eb3
``8_final.def``        9457f5ab  5f4ce04c  4bf5f709  4bf5f709
``8_final.lef``        ec3395ba  ec3395ba  ec3395ba  ec3395ba
``8_final_slow.spef``  2a334f83  3014f16d  e5aaa5fa  e5aaa5fa
``8_final_typ.spef``   635571f1  a5e51e40  a1090600  a1090600
``8_final_fast.spef``  a01bfd01  634305ed  d643f9d2  d643f9d2
``8_final.gds``        352c6bd5  dfcf8e73  2becb4bd  93db4975
=====================  ========  ========  ========  ========

The three Liberty views of ``make views`` are equal byte for byte too. The
GDS files of full runs 11 and 12 differ in 666 bytes, all of them in the
time stamps of the library and structure headers (``BGNLIB``, ``BGNSTR``)
that KLayout writes. With those 333 records' dates blanked the two files
are equal, and KLayout's ``strmcmp`` reports no difference between them.

The sign-off command gave both runs the verdict SIGNOFF OPEN with
``routing:top_layer`` open (27 checks passed in full run 11, which records,
and 28 in full run 12, where ``record`` runs). Of the 90 figures in its
report, all are equal but ``rtl_simulation_s``, the bench's wall time. Its
276 check items read the same but for the folder names in three of them.
The own checks wrote equal reports, and the scan shift and reset
simulations passed in both. The main figures:

============================================  ==================  ==================
Figure                                        Full run 11         Full run 12
============================================  ==================  ==================
Setup slack, slow / typical / fast            +0.259 / +2.165 /   +0.259 / +2.165 /
                                              +2.311 ns           +2.311 ns
Hold slack, slow / typical / fast             +0.199 / +0.115 /   +0.199 / +0.115 /
                                              +0.068 ns           +0.068 ns
CORE_CLK skew, slow / fast                    0.487 / 0.202 ns    0.487 / 0.202 ns
CORE_CLK insertion, slow / fast               2.819 / 1.217 ns    2.819 / 1.217 ns
Switching spread, rising bank, slow / fast    0.889 / 0.646 ns    0.889 / 0.646 ns
Placed cells, cell area                       42,327,             42,327,
                                              803,219 um2         803,219 um2
Timed / excepted endpoints                    35,111 / 3,779      35,111 / 3,779
Power, typical, clock tree                    56.44 mW, 32.33 mW  56.44 mW, 32.33 mW
============================================  ==================  ==================

Full run 12 compared its figures with release 1.0's ``runs/signoff.csv``
(full run 7) and passed ``record``: setup slack 0.259 ns against 0.407 ns
within 0.17 ns, and 3,779 excepted endpoints as recorded. Full run 11's
record replaced that file for release 1.0.1.

Each run took 110 to 111 minutes, the two sharing the machine's 15 cores:
4 minutes to placement, 38 more to the GDS, 1 for the views, 64 for the
sign-off command (its DRC 64 minutes beside the other checks) and 6 for the
own checks and simulations.

6 Rebuild of the release
========================

Full run 13 built the release commit ``f5f7477`` (release 1.0.1, which adds
full run 11's ``runs/signoff.csv`` and documents to ``74e866c``) from a clean
checkout with an empty ``HOME``::

   make signoff NUM_CORES=8

Every checkpoint and view was equal to full run 11's (the GDS after its time
stamps), the sign-off command's 90 figures were equal but the bench's wall
time, and the own check reports were equal. The verdict was SIGNOFF OPEN
with 28 checks passed, ``routing:top_layer`` open, and ``record`` passing on
all 16 items against full run 11. The run took 102 minutes, beside a trial
run of the clock tree on the same machine.

7 Not checked
=============

Only a thread count of 8 was checked. Global placement, detailed placement
and the detailed router were seen to repeat at that count; a different
``NUM_CORES`` is expected to give a different, equally valid, layout, and was
not tried. The runs were made on one machine; a different build of the tools
may also give other results.

