.. ============================================================================
.. clock-power-3.rst : release 2.1 clock network power, trials at the tree
.. ============================================================================

==============================================
Release 2.1 clock network power at the tree
==============================================

1 The miss
==========

Full run 32 (``runs/full-32.rst``) drew 28.92 mW in the clock network
against the 27.2 mW of specification 10.1. Full run 29, whose east strip
held no spare groups, drew 26.65 mW. The tree stage's log of full run 32
gives the cause. Five spare groups stand in the part of the east strip
beyond the output stage, in a column 190 to 205 um from the nearest leaf
cell of the logic and mostly far north of the east tap's region. Each has a
leaf buffer of its own for its two registers, and all five were sinks of
the east tap's builder net. The builder balances every sink of a net, so the
whole east tree grew to reach them: the east tap's mean arrival rose from
2.784 ns (full run 29) to 3.006 ns, the other four taps were balanced up to
it with ten ``sg13g2_buf_4`` instead of three, and the leaf trim followed
with 2,384 buffers instead of 1,683. The earliest CORE_CLK sink of the
finished chip was one of those spare registers (``spare_g48_reg_0``, skew
0.596 ns).

2 Trials
========

Each trial ran ``flow/6_cts.tcl`` on full run 32's ``5_place.odb``. Skew is
``scripts/clock_checks.tcl`` on the stage's database at the slow corner with
placement parasitics, so it reads lower than on the finished chip. The
estimate of clock power is OpenSTA's ``report_power`` over the clock cells
by name (builder buffers, tap delay buffers, leaf buffers, gate copies and
their buffers, trims) at the slow corner with placement parasitics and the
timer's default activity; it ranks trials and is not the sign-off figure.
Full runs 29 and 32 give it 22.15 and 24.34 mW, against 26.65 and 28.92 mW
by ``make clock-power`` on their finished chips.

======  ==========================================  =========  =====  ======  ===============  ======  =======  ========
Trial   Change                                      Tap        Tap    Leaf    Leaves after     Skew    Setup    Estimate
                                                    target ns  bufs   trims   trim, ns         ns      ns       mW
======  ==========================================  =========  =====  ======  ===============  ======  =======  ========
run 29  no spare groups in the strip (threads 8)    2.802      3      1,683   2.808 to 2.945   0.492   +0.001   22.15
run 32  strip groups on the east tap (threads 8)    3.006      10     2,384   3.055 to 3.202   0.552   +0.094   24.34
C1      strip leaves off the builder (threads 8)    2.782      4      1,776   2.825 to 2.956   0.528   +0.102   23.09
C2      C1, trim at 80th percentile, 0.08 ns        2.782      4      1,394   2.805 to 2.946   0.494   +0.080   22.39
C3      C1, trim at 80th percentile, 0.10 ns        2.782      4      1,206   2.781 to 2.946   0.498   +0.080   22.04
C4      C1, ``sg13g2_buf_1`` as tap delay buffer    2.782      4      2,056   2.884 to 3.017   n/a     -0.050   n/a
======  ==========================================  =========  =====  ======  ===============  ======  =======  ========

C2 to C4 ran at 3 or 4 threads, C1 at 8. Setup is the worst slack at the
end of the tree stage (after its repair), from ``6_cts_timing.txt``.

* C1 holds the strip's spare leaves off the builder's nets and hangs each,
  after the builder, on the net of the nearest leaf buffer or clock gate of
  the logic (``flow/clock_tree.tcl``). The five taps then measure as in full
  run 29, and the east tap is again the latest. Two earlier forms of it
  failed: one found the nearest sink among all the pad net's sinks and hung
  a spare leaf on the divider's clock mux net, and one left the held leaves
  on the pad net through the builder, which drew a repair buffer there and
  made every tap 0.26 ns later. The flow now takes only leaf buffers and
  clock gates as neighbours, SRAM leaves excepted, and disconnects the held
  leaves until the builder is done.
* Against full run 29's estimate, C1 is 0.94 mW higher, mostly in the
  builder (802 buffers against 762, 10.51 against 10.04 mW) and the gate
  copies, which follow release 2.1's placement, not the strip. C1 was
  carried through the rest of the flow in its own checkout (``make views
  NUM_CORES=8``, 38 minutes) and measured with ``signoff run
  signoff/ribwort_rmsc_133.toml --only power`` and ``make clock-power``:
  27.383 mW of 55.505 mW, still over the limit.
* The leaf trim raises each leaf that arrives early against a percentile of
  all leaves. C2 takes the 80th percentile: 382 fewer trims for 0.01 ns
  more spread of the leaves, and a lower skew, since the SRAM clock pins,
  the earliest sinks by design, follow their read registers down. C3 also
  trims a leaf only when it leads by more than 0.10 ns, about one trim
  buffer's delay (0.094 ns in the first round), instead of 0.08 ns: 188
  fewer trims again, leaves spread over 0.165 ns against 0.131 ns in C1.
* C4 tried a weaker tap delay buffer for a finer balance step. An
  ``sg13g2_buf_1`` in front of an ``sg13g2_buf_16`` tap adds 0.208 ns, more
  than the ``sg13g2_buf_4``'s 0.15 ns, so the four taps ended 0.07 to
  0.13 ns after the east tap and the leaf trim took 2,056 buffers.

The flow takes C3 (commit ``d321086``). Scaled from C1's finished chip by
the estimates' difference, C3 would end near 26.3 mW. The release run
measures the figure; this record does not claim it.
