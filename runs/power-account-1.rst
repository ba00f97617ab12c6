.. ============================================================================
.. power-account-1.rst : power account of release 2.2
.. ============================================================================

=============================
Power account of release 2.2
=============================

Release 2.2 (commit ``6c92d21``) draws 58.045 mW in the sign-off power
check of full run 36 (typical corner, the locked workload, 133.33 MHz). This
record splits that figure, counts the macros' accesses that it misses, and
gives the core energy per 1080p30 frame that release 2.3 is judged against.
Every figure comes from full run 36's sign-off folder and final database,
with no change to either. The generated reports beside this record hold the
full tables: ``runs/power-split-2.2.rst`` (``make power-split``),
``runs/macro-access-2.2.rst`` (``make macro-access``) and
``runs/power-account-2.2.rst`` with its table ``runs/power-account-2.2.tsv``
(``make power-windows power-account``).

1 Groups and units
==================

The groups are the sign-off command's, and the sums of its per-instance
table agree with its figures to 0.0001 mW. The table gives them in mW.

=============  ======  ========  =========  =======  ======
Group           Cells  Internal  Switching  Leakage   Total
=============  ======  ========  =========  =======  ======
clock            5300    15.454      8.704    0.002  24.160
sequential       7453    14.581      0.645    0.005  15.231
combinational  117854     0.814      2.315    0.015   3.144
macro              10     0.853      0.002    0.003   0.858
pad               137     3.573     11.079    0.000  14.652
chip           130754    35.275     22.745    0.025  58.045
=============  ======  ========  =========  =======  ======

The largest single items, from the power split and the clock power report
of full run 36, are listed below with their cause.

===========================================  =======  ==============================================
Item                                         mW       Cause
===========================================  =======  ==============================================
builder buffers above the gates, CORE_CLK    11.834   690 ``sg13g2_buf_8``, clocked every cycle
``oclk`` pad                                  7.034   the forwarded clock into 10 pF
``scan_out[4]`` pad                           5.205   follows ``u_capture/write_binary[0]_reg``
clock gate copies, CORE_CLK                   4.623   1,323 copies, each clock pin on every edge
SRAM wrappers' ungated registers             ~6.8     696 registers, 3.49 mW: 576 read registers,
                                                      110 observe registers and 10 more; and their
                                                      leaf buffers and trims, ~3.3 mW
``u_output/u_fifo``                           5.181   1,746 gated registers, 4.50 mW of it clock
``u_config``                                  3.756   1,122 gated registers, 3.13 mW of it clock
leaf trim buffers                             1.882   852 ``sg13g2_buf_1``
repair buffers                                1.493   2,662 cells, the largest 16 uW
spare registers                               0.994   104 registers, clocked every cycle
``u_output/u_compand``                        1.318   139 ungated registers
===========================================  =======  ==============================================

Of the 7,243 CORE_CLK registers, 5,999 sit behind a clock gate and draw
1.32 uW each on average, and 1,244 sit behind a plain leaf buffer and draw
5.52 uW each. Of the ungated ones, 696 are in the SRAM wrappers (576 read
registers, 110 observe registers of release 2.2 and 10 more), 139 are the
compand stages and 104 the spare registers. 925 of the 1,244 change their output in fewer than 1%
of the cycles.

2 Macros
========

``scripts/macro_access.py`` runs the sign-off's workload on the RTL with a
monitor bound to both macro kinds (``tb/macro_access.sv``), counts every
rising edge of ``A_CLK`` at which the Liberty's access conditions hold, and
multiplies the counts by the kit's typical energies, read from its Liberty:
68.897 pJ a read and 80.016 pJ a write of the 512x64 macro, 26.006 pJ and
33.450 pJ of the 256x32. Its counts equal the sign-off activity's cycles with
``A_REN`` and ``A_WEN`` high on all ten macros.

The table gives each kind's counts per macro beside those that the passes
of specification 4.1 give.

=======  =====  ======  ==============  ===============  =======
Macros   Reads  Writes  Reads expected  Writes expected  mW each
=======  =====  ======  ==============  ===============  =======
raw       6918    1536            6918             1536    0.738
fused     7680    1920            7680             1920    0.840
weight    4320    1920            4320             1920    0.217
=======  =====  ======  ==============  ===============  =======

The expected counts follow the passes of specification 4.1: the raw window
runs in passes 1 to H+1, so the raw macros read one row more than the four
reads a row of the row rule, and the weights likewise. The first run of the
script found six reads more on each raw macro than those passes give. They
are word 0, which the raw rows read at every row start whether or not the
pass runs a window, so three a frame that no window uses. They cost 1.65 nJ
over the workload, so they are no lever; specification 5 now states them, and
the script's model counts them.

The ten macros draw 6.747 mW over the workload and 12.541 mW in an interior
line period, where the command gives 0.858 mW and 2.477 mW. The cause is the
evaluation of the Liberty's ``when`` conditions. The access energy sits on
``A_CLK`` under ``A_MEN & !A_WEN & A_REN`` and ``A_MEN & A_WEN & !A_REN``,
and the timer takes each pin's static probability as independent, so a read
costs its energy times the product of the duties of ``A_MEN`` (0.078) and
``A_REN`` (0.064), where ``A_REN`` is only ever high with ``A_MEN``. The
small case ``tests/cases/macro_when`` confirms it on one instance, with the
rates and duties of ``u_raw0`` from full run 36's activity.

=============================================  ==========
``u_core/u_linebuf/u_raw0/u_mem``              uW
=============================================  ==========
timer, ``A_CLK`` alone                             60.913
product of the duties, by hand                     60.913
counted accesses at their energies                737.854
timer, every pin, as in the sign-off table        119.805
=============================================  ==========

The timer's figure equals the product of the duties to 5e-7 and is 12.1
times below the counted accesses (1/P(``A_MEN``) is 12.8). About 3.5 uW of
it comes from the conditions with ``A_MEN`` low and ``A_REN`` or ``A_WEN``
high (0.354 pJ and 0.554 pJ), which the product of the duties gives a
probability although the design never makes them. ``u_fused0`` gives
78.030 uW against 840.281 uW.

3 Core power per frame
======================

Core power is the command's chip power less its pad group, less its own
access energy of the macros (each ``A_CLK`` condition at the product of the
pins' duties, from the run's activity) and any ``[power] macro_mw`` entries,
plus each macro's counted access energy over the same span. The macros'
other pins and leakage stay in it. The workload is two frames of eight rows
in about 31 line periods, so flush rows and blanking weigh far more than at
1080p30. Six fixed windows of one sensor line period each
(``signoff/windows``, the same times for every release) give the core power
of each kind of line. A 1080p30 frame has 1,125 lines of 29.630 us: 1,074
interior rows, 2 border rows, 4 extra lines before the first output row, 4
flush rows (2 interior, 2 border) and 41 lines of idle blanking. A window
lasts the workload's line period of 26.135 us, so each line is priced as its
window plus 3.495 us of blanking at the idle window's power. The table gives
release 2.2's figures in mW.

==============  ==========  ==========  ======  ======  ======  ============  =======  ======  ======
Span               From ns       To ns    Chip    Pads  Macros  Access, tool  Counted   Clock    Core
==============  ==========  ==========  ======  ======  ======  ============  =======  ======  ======
whole workload       0.000  812534.895  58.045  14.652   0.858         0.586    6.747  24.160  49.554
interior        471785.865  497920.405  67.614  17.850   2.477         2.188   12.541  25.489  60.117
border          419516.783  445651.324  69.014  19.152   2.463         2.188   12.541  25.489  60.214
extra           341113.161  367247.702  55.431  12.295   1.153         0.921    6.010  23.974  48.225
flush           524054.946  550189.487  67.826  17.630   2.300         1.831   11.365  25.492  59.730
flush_border    576324.028  602458.568  67.637  21.176   1.108         0.720    5.072  24.109  50.813
idle            700000.000  726134.541  53.318  12.286   0.372         0.000    0.000  22.529  41.032
==============  ==========  ==========  ======  ======  ======  ============  =======  ======  ======

Core energy per 1080p30 frame is 1.9067 mJ (57.20 mW on average), 96.6% of
it in the interior rows. The interior line's counted macro energy,
12.541 mW over 26.135 us, is 327.75 nJ, the accesses of one line at their
energies. The target of release 2.3 is therefore at most 1.7160 mJ. If only
the interior rows improved, they would need about 6.8 mW less in their
window.

4 Levers
========

The account points to the following changes, each with its reason. Release
1.1 redesigned the leaf level (one leaf cell of at most eight registers,
gate copies with a buffer behind each); the grouping of copies below and the
gating of the read, observe and compand registers are new.

==============================================  ===================================================
Lever                                           Reason from the account
==============================================  ===================================================
``scan_out`` gated by ``test_mode``             5.21 mW in the ``scan_out[4]`` pad; the pad power
                                                is not core power, but the pin must be quiet
SRAM read registers load only after a read      696 ungated registers, 3.49 mW, and ~3.3 mW of
                                                leaves and trims; ``A_DOUT`` changes only on a read
observe registers load only in test mode        110 ungated registers, about 0.55 mW, which
                                                observe nothing in operation
compand stages load only with a valid pixel     139 ungated registers, 0.74 mW, 99 of them quiet
gate copies packed to eight registers           1,656 gate cells for 6,150 gated registers, 3.7 on
                                                average: 451 copies hold one or two registers
                                                because the split halves a group that spans more
                                                than 100 um; each copy is a sink of the builder
==============================================  ===================================================

Not taken: the builder's buffers as ``sg13g2_buf_4`` alone, the spare
registers' clocks, and sizing in the ECO. The first is judged in the trials
of release 2.3 (``runs/power-levers-1.rst``). The spare registers must keep
their clock so that a metal-only change can use them (specification 6.1).
The repair buffers hold 1.49 mW in all and 16 uW at most each, so sizing
them down would save a small part of one percent, and it was not tried.
