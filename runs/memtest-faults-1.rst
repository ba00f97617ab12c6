.. ============================================================================
.. memtest-faults-1.rst : memory self-test against SRAM cell faults
.. ============================================================================

==========================================
Memory self-test against SRAM cell faults
==========================================

1 Runs
======

The memory self-test of release 2.1 (design specification, section 11) was
run from the pins with a fault in one cell of a raw, a fused and a weight
macro, and once without a fault. Each run releases both resets, runs
CORE_CLK at 7.500 ns and PCLK_IN at 11.880 ns with ``test_mode`` and
``scan_en`` at 0, sends a 32x8 window and ``MEM_TEST`` = 0x0F1 in the
blanking before frame 0, and starts frame 1 7,234 words after the start of
frame 0's last line, 64 words above the least blanking of section 11.5. It
reads status word 9 in the status line of frame 1.

The fault sits in a copy of the kit's behavioural SRAM core that the script
writes into the build folder at each run. A stuck cell reads its value
whatever was written, and a transition fault keeps the old value on a rise
(0 to 1) or a fall (1 to 0). March C- writes both values into every cell
under both backgrounds, so any cell serves. The table gives the cells. The
raw cell is one of the four unused bits of the raw words, the fused cell an
odd bit, which the alternate background inverts, in the last word, and the
weight cell the top bit of the last word of a 256x32 macro, whose fail bit is
bit 9.

===========  ====  ===  =============================
Macro        Word  Bit  Faults
===========  ====  ===  =============================
u_raw2       300   62   stuck-at 0, stuck-at 1, rise
u_fused1     511   1    stuck-at 0, stuck-at 1, fall
u_weight1    255   31   stuck-at 0, stuck-at 1, rise
===========  ====  ===  =============================

Three designs of the main line ran the same ten runs at commit 8e26a0d, on
a machine shared with other jobs. The time is that of all ten runs, four at a
time.

==========================  ============================  =========  ========  =======
Design                      Built by                      Simulator  Passed    Time, s
==========================  ============================  =========  ========  =======
Final netlist, 8_final.v    ``make final NUM_CORES=4``    Icarus     10 of 10  282.8
Synthesized, 1_synth.v      the same, first stage         Icarus     10 of 10  77.2
RTL, design_133.json        --                            Verilator  10 of 10  0.4
==========================  ============================  =========  ========  =======

Both netlists were built for this record at 8e26a0d, whose synthesis keeps
each collar's registers. The netlists were prepared as for the scan shift
simulation, with flop and latch outputs delayed by 0.1 ns. The final netlist
ran as ``make memtest-faults``, the synthesized one with
``SIM_NETLIST=build/flow/1_synth.v`` and the RTL with ``FAULTS_RTL=1``, whose
Verilator build of about 7 s was already made. An earlier final netlist,
built at 5af9fee from the RTL of a5f1b40, which is the RTL of 8e26a0d but
synthesized with the ten collars' equal registers merged, passed the same
ten runs in 233.5 s with the same words.

2 Results
=========

The table gives the final netlist's runs. Every run also read marker 0x5A5,
two good packets, the 32x8 window and 0 in words 9 and 10 of frame 0's
status line, and frame number 1 in frame 1's. The synthesized netlist and
the RTL gave the same word 9 and word 10 in every run.

=============  ===========  =====  ====  ===  ======  ========  =======  =======  ======
Run            Macro        Fault  Word  Bit  Word 9  Expected  Word 10  Time, s  Result
=============  ===========  =====  ====  ===  ======  ========  =======  =======  ======
fault_free     --           none   --    --   0xC00   0xC00     0        60.9     PASS
raw2_sa0       u_raw2       sa0    300   62   0xC04   0xC04     0        102.6    PASS
raw2_sa1       u_raw2       sa1    300   62   0xC04   0xC04     0        111.4    PASS
raw2_rise      u_raw2       rise   300   62   0xC04   0xC04     0        91.8     PASS
fused1_sa0     u_fused1     sa0    511   1    0xC20   0xC20     0        79.4     PASS
fused1_sa1     u_fused1     sa1    511   1    0xC20   0xC20     0        140.2    PASS
fused1_fall    u_fused1     fall   511   1    0xC20   0xC20     0        82.2     PASS
weight1_sa0    u_weight1    sa0    255   31   0xE00   0xE00     0        103.8    PASS
weight1_sa1    u_weight1    sa1    255   31   0xE00   0xE00     0        81.0     PASS
weight1_rise   u_weight1    rise   255   31   0xE00   0xE00     0        92.5     PASS
=============  ===========  =====  ====  ===  ======  ========  =======  =======  ======

Bits 11 and 10 are set in every run, as section 11.6 gives for the first
status line after a test, and bits 9:0 hold exactly the faulty macro's bit,
or none. Frame 1's status line left at 108,753.85 ns in every netlist run
and at 108,753.75 ns in every RTL run. Each run simulates about 109 us,
14,500 CORE_CLK cycles, of which 10,245 are the test window.

3 Failure seen
==============

``tests/cases/bad_memtest_faults_none.txt`` holds one fault-free run that
expects the fail bit of ``u_raw2``. The run
``make memtest-faults FAULTS_CASE=tests/cases/bad_memtest_faults_none.txt``
failed on the final netlist of 8e26a0d with exit code 2 and these lines::

   Run              Macro      Fault Word Bit  Word 9  Expected Word 10    Time  Result
   none_raw2        -          none     -   -  0xc00   0xc04    0x000   106.1 s  FAIL
   none_raw2: frame 1 status word 9 0xc00, expected 0xc04

   build 3.6 s, all 109.8 s
   memtest_faults: FAIL

It failed in the same way with ``SIM_ODB=build/flow/8_final.odb``, whose
netlist OpenROAD wrote first, and with ``FAULTS_RTL=1``. A missing netlist
fails the target with ``memtest_faults: FAIL: build/flow/none.v is missing``.

4 Limits
========

* The final netlist was built for this record and judged by no sign-off.
  ``make signoff`` runs the target from a84c261 on, on its own final
  netlist. The floorplan and grid changes of d8a53bc, which leave the RTL and
  synthesis alone, came after this build and were not run here.
* The netlists run at zero delay apart from the 0.1 ns flop outputs, without
  parasitics or the SRAM's own timing.
* One cell in three of the ten macros is faulted, with ``INJECT`` at 15. The
  other seven macros carry no fault here.
* Each fault is found in the solid background. A collar that ran the solid
  background twice would still set its bit for all nine faults, and one that
  wrote and expected 0 in every element for the stuck-at 1 faults alone. The
  bench's surviving collar mutants were not run against faulty macros.
* Frame 1 never meets the test window, so the dropped-frame count is seen
  only at 0.
