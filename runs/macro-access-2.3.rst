.. ============================================================================
.. macro-access-2.3.rst : SRAM macro accesses and energy over the workload
.. ============================================================================

=====================================
SRAM macro accesses over the workload
=====================================

Checkout at 73dccb6 with local changes, workload +test=workload
+cases=tests/cases/release_1_4 +period_ns=7.5, events events.txt. The run
spans 0 to 812534.895 ns and the sign-off's workload_ns is 812534.895 ns.

Energies
--------

Rise energy of A_CLK under the access conditions of the kit's typical Liberty
(typ_1p20V_25C); its fall energies are 0 and so is its energy with every
enable low.

===============================  =======  ========  =================
cell                             read pJ  write pJ  write and read pJ
===============================  =======  ========  =================
RM_IHPSG13_1P_256x32_c2_bm_bist  26.0060   33.4496            37.7280
RM_IHPSG13_1P_512x64_c2_bm_bist  68.8967   80.0160            91.4230
===============================  =======  ========  =================

Per instance
------------

Accesses on A_CLK at their Liberty energies and their mean power over the run.
Other counts edges with an enable high that are neither a read nor a write.

================================  =====  ======  =====  =========  ======
instance                          reads  writes  other  energy nJ  mW
================================  =====  ======  =====  =========  ======
u_core/u_linebuf/u_fused0/u_mem    7680    1920      0      682.8  0.8403
u_core/u_linebuf/u_fused1/u_mem    7680    1920      0      682.8  0.8403
u_core/u_linebuf/u_fused2/u_mem    7680    1920      0      682.8  0.8403
u_core/u_linebuf/u_fused3/u_mem    7680    1920      0      682.8  0.8403
u_core/u_linebuf/u_raw0/u_mem      6918    1536      0      599.5  0.7379
u_core/u_linebuf/u_raw1/u_mem      6918    1536      0      599.5  0.7379
u_core/u_linebuf/u_raw2/u_mem      6918    1536      0      599.5  0.7379
u_core/u_linebuf/u_raw3/u_mem      6918    1536      0      599.5  0.7379
u_core/u_linebuf/u_weight0/u_mem   4320    1920      0      176.6  0.2173
u_core/u_linebuf/u_weight1/u_mem   4320    1920      0      176.6  0.2173
total                             67032   17664      0     5482.3  6.7472
================================  =====  ======  =====  =========  ======

Against the sign-off
--------------------

The sign-off's enable duties, as cycles high over the run, beside the counted
accesses; the A_CLK power that the power check's evaluation gives from those
duties (each condition's energy times the clock's rate times the product of
the pins' duties, taken as independent); and the sign-off's total power of
each macro, every pin and leakage included.

================================  =====  ==========  ======  ==========  =========  ===============  ===========
instance                          reads  A_REN high  writes  A_WEN high  access mW  duty product mW  sign-off mW
================================  =====  ==========  ======  ==========  =========  ===============  ===========
u_core/u_linebuf/u_fused0/u_mem    7680      7680.0    1920      1920.0     0.8403           0.0780       0.0860
u_core/u_linebuf/u_fused1/u_mem    7680      7680.0    1920      1920.0     0.8403           0.0780       0.0860
u_core/u_linebuf/u_fused2/u_mem    7680      7680.0    1920      1920.0     0.8403           0.0780       0.0859
u_core/u_linebuf/u_fused3/u_mem    7680      7680.0    1920      1920.0     0.8403           0.0780       0.0859
u_core/u_linebuf/u_raw0/u_mem      6918      6918.0    1536      1536.0     0.7379           0.0609       0.1205
u_core/u_linebuf/u_raw1/u_mem      6918      6918.0    1536      1536.0     0.7379           0.0609       0.1204
u_core/u_linebuf/u_raw2/u_mem      6918      6918.0    1536      1536.0     0.7379           0.0609       0.1204
u_core/u_linebuf/u_raw3/u_mem      6918      6918.0    1536      1536.0     0.7379           0.0609       0.1204
u_core/u_linebuf/u_weight0/u_mem   4320      4320.0    1920      1920.0     0.2173           0.0151       0.0162
u_core/u_linebuf/u_weight1/u_mem   4320      4320.0    1920      1920.0     0.2173           0.0151       0.0162
total                                                                       6.7472           0.5859       0.8578
================================  =====  ==========  ======  ==========  =========  ===============  ===========

The accesses draw 6.747 mW, where the duty product gives 0.586 mW of A_CLK
power, 11.5 times less, and the sign-off's macro_power_mw is 7.022 mW with
every other pin and leakage. With the accesses in place of the duty product
the macros draw 7.019 mW.

Expected against counted
------------------------

Frames of the stimulus: 1920 x 8 in 8 lines (timer flush rows), 1920 x 8 in 12
lines (sensor flush rows). The row rule writes each row once and reads it four
times (weight rows twice). The passes follow section 4.1 of the specification:
in pass r the raw window is centred on row r-2 and runs in passes 1 to H+1,
where it serves the ghost weights of row r-1 or the blend of row r-2. Each
such pass reads all four raw macros and both weight macros, so pass 1 also
reads rows -3 to -1 and pass H+1 the filled row H, while rows H-2 and H-1 are
read three and two times: one raw row more per raw macro and one weight row
more per weight macro than the row rule. The fused window runs in passes 4 to
H+3 and keeps to the row rule.

======  ===========  =============  =====  ============  ==============  ======
macros  reads, rule  reads, passes  reads  writes, rule  writes, passes  writes
======  ===========  =============  =====  ============  ==============  ======
raw           24576          27672  27672          6144            6144    6144
fused         30720          30720  30720          7680            7680    7680
weight         7680           8640   8640          3840            3840    3840
======  ===========  =============  =====  ============  ==============  ======

Every macro's reads and writes equal the passes' counts, frame by frame.

Timeline
--------

Sensor line starts are rising edges of sen_lv at the pin. A frame without
further lines gets its flush rows from the chip's timer, one to four measured
line periods after its last line start. Output line starts are rising edges of
ser_lv, the status line first.

========  ==============  ==========
stream    line            start ns
========  ==============  ==========
packet                       496.940
sensor 0  row 0             1364.131
sensor 0  row 1            27498.672
sensor 0  row 2            53633.213
sensor 0  row 3            79767.753
sensor 0  row 4           105902.294
sensor 0  row 5           132036.835
sensor 0  row 6           158171.376
sensor 0  row 7           184305.916
sensor 0  flush 1, timer  210440.457
sensor 0  flush 2, timer  236574.998
sensor 0  flush 3, timer  262709.539
sensor 0  flush 4, timer  288844.080
sensor 1  row 0           314978.620
sensor 1  row 1           341113.161
sensor 1  row 2           367247.702
sensor 1  row 3           393382.242
sensor 1  row 4           419516.783
sensor 1  row 5           445651.324
sensor 1  row 6           471785.865
sensor 1  row 7           497920.405
sensor 1  flush 1         524054.946
sensor 1  flush 2         550189.487
sensor 1  flush 3         576324.028
sensor 1  flush 4         602458.568
output 0  status           81465.000
output 0  row 0           107610.000
output 0  row 1           133732.500
output 0  row 2           159877.500
output 0  row 3           186000.000
output 0  row 4           212145.000
output 0  row 5           238278.750
output 0  row 6           264412.500
output 0  row 7           290546.250
output 1  status          395081.250
output 1  row 0           421215.000
output 1  row 1           447360.000
output 1  row 2           473482.500
output 1  row 3           499627.500
output 1  row 4           525750.000
output 1  row 5           551895.000
output 1  row 6           578028.750
output 1  row 7           604162.500
========  ==============  ==========

Small case
----------

tests/cases/macro_when/macro_when.tcl puts the sign-off activities of
u_core/u_linebuf/u_raw0/u_mem on a lone macro. The tool gives its A_CLK 60.913
uW, the product of independent duties predicts 60.913 uW and the counted
accesses draw 737.854 uW. CONFIRMED: the tool's A_CLK power is the duty
product within 5.2e-07, 12.1 times below the counted accesses.

::

  macro_when: instance                 u_core/u_linebuf/u_raw0/u_mem
  macro_when: A_CLK                    2.66665e+08 /s, duty 0.5000
  macro_when: A_MEN                    2.00213e+07 /s, duty 0.0780336, high 8454.0 cycles
  macro_when: A_REN                    1.70282e+07 /s, duty 0.0638557, high 6918.0 cycles
  macro_when: A_WEN                    3.78076e+06 /s, duty 0.0141779, high 1536.0 cycles
  macro_when: counted                  6918 reads, 1536 writes over 812534.895 ns
  macro_when: tool, A_CLK alone            60.913 uW
  macro_when: (a) duty product             60.913 uW
  macro_when: (b) counted accesses        737.854 uW (table 737.854 uW)
  macro_when: tool, four pins              62.795 uW
  macro_when: tool, every pin             119.805 uW
  macro_when: sign-off row internal       119.805 uW
  macro_when: pins without activity     0
  macro_when: (b) over the tool             12.11
  macro_when: 1 / P(A_MEN)                  12.81
  macro_when: verdict CONFIRMED: the tool's A_CLK power is the duty product within 5.2e-07, 12.1 times below the counted accesses
  macro_when: every pin against the sign-off row -0.000%
