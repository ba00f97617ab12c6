.. ============================================================================
.. spec.rst : design specification of ribwort-rmsc
.. ============================================================================

===================================
ribwort-rmsc design specification
===================================

1 Design
========

ribwort-rmsc is a companion chip in IHP SG13G2 between a 1920x1080 Quad-Bayer
sensor running two-exposure HDR at 30 frames/s and a parallel-input
serializer. It fuses the two exposures into a 16-bit linear image, suppresses
motion ghosts, remosaics the result to standard Bayer and compands it to
12 bits. The core accepts one pixel per core cycle. Speed grade 133 runs it
at 133.33 MHz, against 70.5 Mpixel/s of active video and 84.18 Mpixel/s
including blanking, and the same die is also sold at 117.6 MHz, against
62.2 and 74.25 Mpixel/s. Every clock of the chip scales with the grade
(section 10).

The chip is implemented flat as one level, ``ribwort_rmsc``, which holds the
pad ring, ten single-port SRAM macros and all logic. There is no hardened
partition, so flat timing is the sign-off timing and the IR-drop limit of 3%
is not shared out. What is visible at the pins and registers is given in the
interface datasheet.

The RTL top ``ribwort_rmsc`` instantiates the pads and ``rmsc_core``. The
table lists the units in data-flow order.

=================  ===========  ==============================================
Module             Clock        Function
=================  ===========  ==============================================
``rmsc_capture``   PCLK_IN      capture registers at the west pads, line
                                period counter, flush line timer, 8-entry
                                asynchronous FIFO
``rmsc_config``    CORE_CLK     packet parser, CRC-16, staging, shadow and
                                in-force registers
``rmsc_linebuf``   CORE_CLK     raw, fused and weight row rotation, word
                                packing, reads, border fill, windows
``rmsc_fusion``    CORE_CLK     exposure interpolation, ratio scaling,
                                saturation, motion, blend
``rmsc_weight``    CORE_CLK     3x3 maximum of ghost weights
``rmsc_remosaic``  CORE_CLK     directional interpolation to Bayer
``rmsc_output``    CORE_CLK,    companding, status line, 136-entry output
                   OCLK_Q       FIFO, row scheduler, DDR stage, OCLK divider
=================  ===========  ==============================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

CORE_CLK comes from the north pad and clocks everything after the input FIFO.
PCLK_IN comes from the west pad and clocks only the capture unit and the
FIFO's write side. The two are asynchronous. The only crossings are the FIFO
(Gray pointers through two-register synchronizers, data words read only
behind the synchronized pointer) and the reset cross-clears. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one CORE_CLK period.

The divider in ``rmsc_output`` counts CORE_CLK cycles modulo 3. Three
registers decode the count: ``div_rise_a`` is high in cycle 0, ``div_fall_a``
copies it on the falling edge, and ``div_rise_b`` is high in cycle 1. The OR
of ``div_rise_a`` and ``div_fall_a`` is OCLK_DIV, high for 1.5 cycles from a
rising edge (CORE_CLK edges 1, 4, 7). The OR of ``div_fall_a`` and
``div_rise_b`` is OCLK_Q, the same clock half a cycle later (edges 2, 5, 8).
Both ORs are glitch-free because their inputs overlap. OCLK_DIV drives the
``oclk`` pad, where it becomes OCLK. The output registers run on OCLK_Q, a
rising bank and a falling bank whose XOR drives each pad, so every output bit
changes 4.25 ns after the OCLK edge that ends its slot. The serializer accepts
a change between 2.0 ns and 9.255 ns after each OCLK edge at the pins, which
leaves 2.25 ns of hold margin and 5.0 ns of setup margin for the mismatch
between the data and OCLK paths. These registers are the only ones on CORE_CLK
falling edges, so the ``core_clk`` pad's duty distortion (0.6 ns slow,
0.25 ns fast) reaches only the divider's half-cycle paths, and skew is
measured among sinks of the same edge. The figures in this paragraph are
those of the 117.6 MHz grade. In speed grade 133 the half cycle is 3.75 ns,
the window ends 7.75 ns after each edge, and the margins are 1.75 ns and
4.0 ns (section 10.6).

In test mode a clock mux, selected by ``test_mode``, replaces OCLK_DIV and
OCLK_Q by CORE_CLK, so the output registers shift with the core chains.

2.2 Resets
----------

``rst_n`` asserts at once in both domains and releases through the core
synchronizer (``rmsc_reset_sync``), bypassed by ``test_mode``.
``pclk_rst_n`` is taken as data by two synchronizers
(``rmsc_reset_sync_edge``) that ``rst_n`` clears, so it asserts as well as
releases on clock edges. The one in the CORE_CLK domain clears the input
FIFO's read side and is ``input_ok`` to every CORE_CLK unit, most of which
take it as synchronous data, so a ``pclk_rst_n`` at any moment reaches them
all on the same edge, 1 to 3 CORE_CLK cycles after the pin falls. The one in
the PCLK_IN domain resets the FIFO's write side and the capture state. It
keeps a third register, whose output holds the reset off one edge longer, so
the write side resets on the third or fourth PCLK_IN edge, at least 23.76 ns
after the pin, after the read side has stopped at most 22.5 ns after it
(26.94 and 25.5 ns at 117.6 MHz). The read side therefore never sees the
write pointer return to 0 or an unread entry rewritten. Both release on the
second edge of their own clock after the pin rises. The output banks on
OCLK_Q release their reset through a synchronizer of ``rst_n`` of their own,
clocked by OCLK_Q, because a release from the core synchronizer would have
only the half core cycle up to the next OCLK_Q edge. The minimum reset
length of 110 ns covers the four PCLK_IN periods in which ``pclk_rst_n``
reaches the write side, three PCLK_IN periods of the other domain's
synchronizer and the FIFO pointers' own two stages, with margin.

2.3 Modes
---------

The sign-off modes are ``func`` (``test_mode`` and ``scan_en`` at 0),
``shift`` (both at 1, both clock pins at 25 MHz) and ``capture``
(``test_mode`` at 1, ``scan_en`` at 0, one 25 MHz pulse on one clock pin,
section 12.1). Every register is a scan
register. The kit has no falling-edge scan flop, so the 15 registers that
capture on a falling edge (``div_fall_a`` and ``fall_bank``) are rising-edge
scan registers behind a clock inverter and a test-mode clock mux, which gives
them the true clock in test mode. Chains 0 to 3 hold CORE_CLK registers, the
OCLK_Q registers included, and chain 4 the PCLK_IN registers. No chain ends
on the first stage of a synchronizer. Clock gates are ``sg13g2_slgcp_1``
cells inserted by synthesis, with the test enable on ``scan_en``.

3 Processing
============

This section defines the arithmetic exactly. The reference model
(``model/rmsc_model.py``) implements it frame by frame, and the RTL must
match it bit for bit. Every division is a right shift, which rounds toward
minus infinity. W and H stand for ``WIN_WIDTH`` and ``WIN_HEIGHT``.

3.1 Border fill
---------------

Windows reach two rows and columns beyond the frame. A position outside the
frame is mapped to a pixel that has already been received and has the same
colour and exposure. Columns map first:

* column -2 is column 2 and column -1 is column 3,
* column W is column W-4 and column W+1 is column W-3.

Rows then map, using the column just found:

* row -2, column x is row 2, column x,
* row -1, column x is row 2, column x XOR 1 (the two pixels of each cell
  swapped),
* row H is row H-4 and row H+1 is row H-3.

The two maps commute. Raw and fused windows use the same rules. Ghost weights
outside the frame are 0.

The top rows use only row 2, which arrives while the window for row 0 is
formed, so no row is needed ahead of its arrival. The left columns use
columns 2 and 3 of the same row, which lengthens the column lag at the start
of a row by one pixel.

3.2 Exposure interpolation and scaling
--------------------------------------

For pixel (y, x), the cell mates are h = x XOR 1 and v = y XOR 1. Both lie in
the frame because W and H are even.

* own = P(y, x)
* other = (P(y, h) + P(v, x) + 1) >> 1
* long = own and short = other when y + x is even, and the reverse otherwise
* scaled = (short * ``HDR_RATIO``) >> 4, at most 65264

3.3 Saturation
--------------

sat_max is the largest raw value in the 5x5 window around (y, x), after border
fill. The saturation weight is

* w_sat = 0 when sat_max < ``SAT_KNEE``,
* w_sat = min(16, (sat_max - ``SAT_KNEE``) >> ``SAT_SHIFT``) otherwise.

3.4 Ghost weight
----------------

The noise level of a long value L comes from the 33-entry table by linear
interpolation, with i = L >> 7 and f = L & 127:

* noise = N[i] + (((N[i+1] - N[i]) * f) >> 7), with a signed difference.

The ghost weight G(y, x), four bits, is

* G = 0 when long >= ``SAT_KNEE``,
* G = 0 when d = abs(long - scaled) <= noise,
* G = min(15, (d - noise) >> ``MOTION_SHIFT``) otherwise.

G depends only on rows y and y XOR 1, so weight row 0 uses input rows 0 and 1
alone and never a filled row.

3.5 Weight filter and blend
---------------------------

The filtered weight Gf(y, x) is the largest G over rows y-1 to y+1 and
columns x-1 to x+1, where positions outside the frame count as 0. In row 0
the filter therefore uses weight rows 0 and 1 only. The motion weight is
w_mot = 16 when Gf = 15 and Gf otherwise, and the blend weight is
w = max(w_sat, w_mot). The fused value is

* F(y, x) = (long * (16 - w) + scaled * w + 8) >> 4, 16 bits.

3.6 Remosaic
------------

The output at (y, x) has the Bayer colour T given by (y & 1, x & 1): R for
(0, 0), B for (1, 1), G otherwise. The fused pixel there has the Quad-Bayer
colour Q given by ((y >> 1) & 1, (x >> 1) & 1). Where T = Q the output is
F(y, x).

Elsewhere the output is interpolated along one of the directions H (0, 1),
V (1, 0), M (1, 1) and A (1, -1), of which the first REMOSAIC_DIRS are built.
For direction (dy, dx) the sample on the plus side is the fused pixel at
(y + k dy, x + k dx) for the smallest k in 1 and 2 whose Quad-Bayer colour is
T, and likewise on the minus side. Colours are those of the positions before
border fill. A direction is valid when both samples exist. It gives the
estimate (a + b + 1) >> 1 and the gradient abs(a - b). The output is the
estimate of the valid built direction with the smallest gradient, the first
in the order H, V, M, A on a tie. Where no built direction is valid (only
with REMOSAIC_DIRS = 2, at the two B and R positions) direction M is used.

The table lists the sample distances (plus side, minus side) for the ten
position classes that need interpolation, by (y mod 4, x mod 4).

==========  =====  ======  ======  ======  ======
Position    Q, T   H       V       M       A
==========  =====  ======  ======  ======  ======
(0, 1)      R, G   1, 2    2, 1    1, 1
(0, 2)      G, R   2, 1
(1, 0)      R, G   2, 1    1, 2    1, 1
(1, 1)      R, B                   1, 2    2, 2
(1, 3)      G, B           1, 2
(2, 0)      G, R           2, 1
(2, 2)      B, R                   2, 1    2, 2
(2, 3)      B, G   1, 2    2, 1    1, 1
(3, 1)      G, B   1, 2
(3, 2)      B, G   2, 1    1, 2    1, 1
==========  =====  ======  ======  ======  ======

3.7 Companding
--------------

The 16-bit Bayer value v is companded by eight linear segments whose input
breakpoints are B = 0, 512, 1024, 2048, 4096, 8192, 16384, 32768 and 65536.
Segment s covers B[s] <= v < B[s+1] and has the shift S = 9, 9, 10, 11, 12,
13, 14, 15. The knees K[0] to K[7] are the ``COMPAND`` registers and K[8] is
4096. With delta = max(0, K[s+1] - K[s]), the output is

* out = min(4095, K[s] + (((v - B[s]) * delta) >> S[s])).

4 Pipeline
==========

4.1 Row geometry
----------------

While input row r arrives, the raw buffers hold rows r-4 to r-1 and the raw
window is centred on row c = r-2. In the same pass the ghost weights of row
c+1 are computed from rows c to c+2, the filter gives row c the maximum over
weight rows c-1 (stored), c (stored) and c+1 (just computed), and row c is
blended and written to the fused buffers. The fused buffers hold rows c-4 to
c-1, so the fused window is centred on row c-2 = r-4, and output row r-4 is
produced during input row r. Output row y is therefore complete one line
period after its last input row, y+2, has arrived. After the last row, four
flush rows complete output rows H-4 to H-1. Rows of the rotating buffers are
kept in macro r mod 4 (raw and fused) and r mod 2 (weights), and rows past the
frame are never written, so the filled rows H and H+1 are still in the
buffers.

4.2 Column timing
-----------------

Every word that leaves the input FIFO is a tick, whether it carries a pixel,
blanking or a packet word. Within a row, tick j brings pixel j. The raw window
centred on column x is complete at tick x+3, because column -1 of row 0's
window is column 3. The fused window likewise lags three fused columns, so
output pixel x is produced at tick x+6 plus the pipeline depth in core cycles.
Ticks continue in the horizontal blanking (at least 16 words), which covers
the column lag at the end of the row, and in the vertical blanking, where they
pace the flush rows at the sensor's rate (about 495 pixels in 784 core
cycles) so that the output FIFO fills as on a real row.

4.3 Output scheduling
---------------------

Output row r starts ``LINE_DELAY`` core cycles after the schedule pulse that
the line start of input row r+4 gives, and is aligned to the next OCLK edge.
The line start leaves the input FIFO 4.6 to 5.6 core cycles after the sensor's
edge, so the synchronizer adds up to one core cycle of spread and the
alignment up to one more. Pixels leave at 78.4 Mpixel/s and are produced at 74.25 Mpixel/s, one
every 1.584 core cycles. Let t0 be the delay from the line start to the first
pixel written into the output FIFO. For a row of 1920 pixels the FIFO must
hold at least 1920 (1 - 74.25/78.4) = 102 pixels when output starts, which
needs about ``LINE_DELAY`` >= t0 + 161, and may hold at most 136, which
needs about ``LINE_DELAY`` <= t0 + 215. The output unit's own pipeline moves
this window by a few cycles (section 4.4). The latency rule of the interface needs
``LINE_DELAY`` <= 241 at any line period. The range open to the host is 201
to 239, with the reset value 220 in its middle, and the FIFO window must hold
it at every phase between the clocks and every clock ratio within 400 ppm of
nominal, which moves the lower end by up to 1.2 cycles at 1920 pixels.

A row's pixel leaves the FIFO in the cycle that loads it into the DDR
stage, and a pixel written into an empty FIFO in that cycle passes straight
through, so the last pixel of a row may arrive one cycle before it leaves the
pins' register. The read is split as in a two-stage read: the cycle before,
every group of eight entries gives the entry at the next read position, and
the read cycle selects one of the 17 groups. A pixel written in that cycle
before is kept beside the groups, and one written in the read cycle passes
straight through.

The output side comes back in step at every frame, whatever the frame before
it left. A status line is queued at its frame's fourth line start, after the
previous frame's last pixel was written into the FIFO and before the first
of its own, so the FIFO's write position at that moment is where the frame's
row 0 begins. The status line's start sets the FIFO's read pointer to that
position and recounts the occupancy from it. A line still running six cycles
before the next queued start is due is cut, ``ser_fv`` falls after whatever
line comes before a status line, and a start that finds the queue full is
not queued. In a frame that keeps the sensor rules none of these acts: the
read pointer is already at that position, every line ends at least 0.084
``WIN_WIDTH`` + 20 cycles before the next start is due, the previous frame's
last row is marked and ends its framing, and the queue never holds more than
five starts. A start that comes less than 48 cycles after the previous
queued one is not queued at all. Starts of a frame that keeps the rules are
at least 49 cycles apart, so only a frame that breaks the line period rule
loses starts this way, and the queue never fills, so such a frame cannot
push out the last rows of the frame before it.

4.4 Measured pipeline figures
-----------------------------

The figures below are measured in the RTL by the unit benches and the chip
testbench, and fix the reset value of ``LINE_DELAY``.

==============================================  ===========================
Figure                                          Value, CORE_CLK cycles
==============================================  ===========================
sensor word at its PCLK_IN edge to its tick     4.6 to 5.6
line-start tick to schedule pulse               2 (configuration stage and
                                                line buffer)
line-start tick to first fused window           28 to 29
fused window to remosaic output                 4
remosaic output to output FIFO write            4
t0, schedule pulse to first FIFO write          35
FIFO bounds at 1920 pixels (unit bench)         t0 + 164 <= ``LINE_DELAY``
                                                <= t0 + 215
pin to first output pixel, less ``LINE_DELAY``  6.1 to 8.1 (chip testbench)
==============================================  ===========================

With t0 = 35 the FIFO allows ``LINE_DELAY`` from 199 to 250 at every phase,
so it holds the range of 201 to 239 with 2 cycles to spare below and 11
above. The chip testbench runs 1920-pixel rows at 220 with the FIFO's
overflow and underrun assertions armed, and the recovery bench runs 201 and
239 at random phases and at 0, 200 and 400 ppm either way.

5 Memories
==========

All ten macros are single-port IHP macros behind ``rmsc_sram_512x64`` and
``rmsc_sram_256x32``. Each wrapper drives the test port from its collar
(section 11.1), ties ``A_DLY`` to 1 and registers ``A_DOUT`` in the cycle after the read, so read data is
available two cycles after the request. ``A_DOUT`` changes only on an edge
that reads, through either port, so the read register loads only in the
cycle after such an edge and holds otherwise, and its clock is gated.

============================  ================  =====================  ==========================
Instances                     Contents          Packing                Accesses
============================  ================  =====================  ==========================
``u_raw0`` to ``u_raw3``      raw rows          5 pixels, 60 of 64 b   1 read, 1 write / 5 ticks
``u_fused0`` to ``u_fused3``  fused rows        4 pixels, 64 b         1 read, 1 write / 4 ticks
``u_weight0``, ``u_weight1``  ghost weights     8 weights, 32 b        1 read, 1 write / 8 ticks
============================  ================  =====================  ==========================

A row of 1920 pixels takes 384 raw words, 480 fused words and 240 weight
words. The raw rows read word 0 of all four raw macros at every row start,
one cycle before the row's first tick, because the raw window has no lag.
In the passes that run no raw window (the first row of a frame and the last
two flush rows) that read is the only raw access, so each raw macro makes
three reads a frame that no window uses. A word is read ahead of its first use and written after its last
pixel has been packed, so the single port never serves a read and a write in
one cycle. The 512x64 macro's clock to ``A_DOUT`` is 6.42 to 6.73 ns at the
slow corner, which with 5% derate and 0.25 ns uncertainty leaves about
1.2 ns at 8.503 ns and about 0.18 ns at speed grade 133's 7.5 ns, less the
read register's setup. Each read register therefore stands within about
30 um of its pin with no other load, unpacking happens after it, and at
speed grade 133 the macro's clock pin stands ahead of its read registers
(section 10.5).

5.1 Input observers
-------------------

Scan cannot reach the functional inputs of the macros, which are black boxes
to test generation and are disabled in test mode, and the memory self-test
drives the test port instead. Each wrapper therefore carries observe-only
registers on the address, the write data and its own ``enable`` and
``write`` inputs. The enables are taken ahead of the gating with
``test_mode``, because ``A_MEN``, ``A_WEN`` and ``A_REN`` are held low in
test mode. ``A_BM`` is tied high and is not observed. Each register takes
the parity of one XOR tree of at most eight inputs. Bit i of a group goes to
tree i / 8 (tree i for the enable group), so the bits of one tree come from
neighbouring macro pins and a leaf XOR can stand beside the two pins it
takes. The table lists the groups of ``rmsc_observe`` in each wrapper.

===========  =====================  =================  =================
Group        Nets                   rmsc_sram_512x64   rmsc_sram_256x32
===========  =====================  =================  =================
address      ``addr``               2 trees (8, 1)     1 tree (8)
data         ``wdata``              8 trees (8)        4 trees (8)
enable       ``enable``, ``write``  2 trees (1, 1)     2 trees (1, 1)
registers                           12                 7
===========  =====================  =================  =================

``enable`` and ``write`` come from the same row logic, so they sit in
separate trees where an even number of flips cannot cancel. The registers
run on the wrapper's clock with no reset and no clock gate, load nothing
and are named ``u_observe_<group>/observe_q[k]_reg``. They load only the
input nets and stay off the read path from ``A_DOUT``. Bits tied to a
constant drop out in synthesis (the upper four data bits of the raw rows).
Synthesis maps each observer as a module of its own, since wrappers on one
broadcast would otherwise share a tree. The synthesis of this change
(``make synth``) holds 110 observe registers and 558 XOR and XNOR cells.

The taps stand at the macro pins. Placement gives every ``A_ADDR`` and
``A_DIN`` pin whose net feeds the wrapper's observer a buffer of its own
beside the pin (``observe_tap_<n>``), which drives only that pin and the
observer's inputs on the net. That net is dont_touch, so no repair, hold or
ECO cell can stand between the tap and the pin, and such cells go in front
of the buffer instead, where the observer sees their faults. The leaf XOR
cells stand at their buffers and the rest of each tree and its register
beside them.

6 Floorplan
===========

The die is 2762.1 um by 2160 um on the main line. The output recovery of
sections 4.3 and 4.4 added about 21,700 um2 of cells, and full run 42 filled
53.4% of the free area of release 2.3's 2733.3 um die (853,793 um2 of
standard cells), so the outline is fixed again at 52% by the rule of section
8.2: the core grows by 28.8 um (60 sites), on release 2.1's pins, pad edges
and pad order. Earlier outlines were fixed the same way, at 2730.9 um for
the memory self-test (release 2.1), 2757.3 um for the observe registers of
section 5.1 (release 2.2) and 2733.3 um for the power recovery (release
2.3). The core is 2071.68 um wide (4316 sites of 0.48 um) and 1466.64 um
high (388 rows of 3.78 um), with
its lower left corner at (345.12, 347.76) um. Data flows from west to east
along channel A, down the east end and along channel B to the east pads. The
macros block Metal1 to Metal4 and only Metal5 crosses them, so each pin edge
faces a logic channel. The table lists the regions from north to south and
then from west to east.

======================  ==========================================  ===========
Region                  Contents                                    Orientation
======================  ==========================================  ===========
row N, north core edge  ``u_raw0``, ``u_raw1``                      R0
channel A               raw packing and read registers, raw
                        window, fusion
row A2                  ``u_raw2``, ``u_raw3``                      MX
row B1                  ``u_fused0``, ``u_fused1``                  R0
channel B               fused packing and read registers, fused
                        window, remosaic, output FIFO, companding
row S, south core edge  ``u_fused2``, ``u_fused3``                  MX
west band               capture stage at each sensor pad, PCLK_IN
                        tree
weight column, east of  ``u_weight0`` at the north core edge and    R270, R270
rows N to B1            ``u_weight1`` below it, pin edges west
register gap            weight read registers and filter, fused
                        write path past the A2/B1 stack
east region, below the  east ends of channel B and of the fused
weight column           write path, output FIFO
east strip              output banks and XOR at each serializer
                        pad, divider at the ``oclk`` pad
======================  ==========================================  ===========

The 512x64 macros are 784.48 um wide and 191.34 um high, with their pins on
a long edge, and the 256x32 macros 416.64 um by 118.78 um. Four macro rows
and the 10 um back gap of rows A2 and B1 leave two channels of 345.6 um. The
back edges of rows A2 and B1 carry no pins, so their halos overlap in the
back gap, which holds no cells. The weight column reaches 857.3 um down from
the north core edge, 119 um below the top of row B1.

The next table gives the regions of a row through the weight column, from
west to east, each gap between macros counted with its halos inside it
(4 um on a pin edge, 12 um elsewhere). Each minimum follows from what the
region must hold.

=======================================  ========  ========  ==============================================
Region                                   Minimum   Built     Sized by
=======================================  ========  ========  ==============================================
west band, core edge to ``u_raw0``       60 um     60.0 um   capture stage at the pad (31.2 um), PCLK_IN
                                                             tree, 12 um halo
two 512x64 macros                        1569.0    1569.0    2 x 784.48 um
corridor between the macro columns       50 um     50.0 um   two 12 um halos, 26 um for the trunk
                                                             buffers (12 um wide) and the reset buffers
                                                             beside them
register gap, east column to the         72 um     112.0 um  12 um and 4 um halos, one column of read
weight pin edges                                             registers (16.8 um) within 30 um of the
                                                             pins, the weight filter
turned 256x32 macro                      118.8 um  118.8 um  macro height
halo east of the weight macros           12 um     12.0 um
east strip beside the weight macros      40 um     149.9 um  bank pair, XOR and pad buffer at each pad
=======================================  ========  ========  ==============================================

The minimums add up to a core of 1921.7 um. The 52% outline is 150.0 um
wider. 40 um of that goes to the register gap, because the east end of
channel A holds the fusion, the weight filter and the fused write path and
is the most crowded part of the core (runs/floorplan-5.rst), and the rest
to the east strip and the east region. The strip beside the weight macros stays a soft blockage. The
output stage takes its east 50.1 um, and spare groups stand in the rest
(section 6.1). Given to logic instead, that part overflowed Metal5 at
global route in full run 31 (runs/full-29.rst). The other regions follow
from these.

=======================================  ========  ========  ==============================================
Region                                   Minimum   Built     Sized by
=======================================  ========  ========  ==============================================
gap between the two weight macros        24 um     24.0 um   two 12 um halos
east region, A2/B1 halo to core edge     230 um    380.7 um  the weight column and east strip beside it
=======================================  ========  ========  ==============================================

``flow/3_macro.tcl`` computes every region from the core box and the macro
sizes and stops if one comes out below its minimum.

Both 256x32 macros are turned R270, so their pins face west across the
register gap, which opens north-west into channel A's east end where the
fusion stands. ``u_weight0`` is placed against the north core edge and
``u_weight1`` 24 um below it, so the pair reaches down into row B1's height
and leaves the east region below it free for channel B's east end. Their
Metal4 supply strips lie horizontal, and their macro grid uses upright
TopMetal1 stripes 2.2 um wide at a pitch of 50 um, VDD and VSS 25 um apart,
with stacked vias down to Metal4. The power grid generator removes the core
mesh's TopMetal1 stripes over each macro and its 2 um grid halo, so the two
grids do not overlap. At that pitch a VDD stripe crosses both the VDD! range
within 38.8 um of the pin edge and the VDDARRAY! range beyond 45.5 um of each
turned macro, as sign-off's grid and IR checks show. The strip along the east
pads beside the weight column is a soft blockage, so global placement leaves
it empty. The output banks of the pads there and the divider are placed into
it by script before global placement, the divider in up to four rows at the
``oclk`` pad.

Earlier outlines placed the weight macros side by side with their pin edges
facing each other in the north-east corner (2845.8 um die). That row needs
2088 um of core, so at 52% of the current cell area the pair has to stand in
one column. A column in the corridor would cut channel A, and one in the west
band would push the capture stages away from their pads, so the column stands
east of the macro columns, next to the fusion that writes and reads it.

The corridor carries the CORE_CLK trunk and the resets. The ``core_clk`` pad
stands on the north pad site nearest the corridor, whose centre is 33.6 um
from the corridor's centre on this outline, and the pad's wire jogs to
the first trunk buffer at the corridor's centre outside the macro rows.

A short edge holds 640 um of corners and pad-row offset plus 80 um a pad
site. The east edge needs 15 serializer pads and two IOVDD/IOVSS pairs, so
19 sites give a die 2.16 mm high.

Each sensor input passes a rise delay (``rmsc_rise_delay``) right after its
pad, the AND of the pad output and a copy of it delayed by two
``sg13g2_dlygate4sd1_1`` and one ``sg13g2_dlygate4sd3_1``. A rising edge is
delayed by about 1.1 ns at the slow corner and 0.47 ns at the fast corner and
a falling edge is not, which matches the pad's later falling edge for input
edges up to 1.0 ns (interface datasheet, section 3.2). The delay cells, the
AND and the capture register stand in a row at their own pad, all at the same
distance from it.

Each serializer pad is driven by an ``sg13g2_buf_8`` of its own, with the
XOR of the two banks and the two bank registers beside it. The ``oclk`` pad
gets the same buffer behind its clock mux.

Power enters from the north and south supply pads into a core ring and a
TopMetal1/TopMetal2 mesh, with Metal1 rails under the cells. The TopMetal1
stripes are 2.2 um wide at a pitch of 75.6 um, and the TopMetal2 stripes
6 um wide at 37.8 um, since TopMetal2 costs no signal tracks. The rails end
at the core edge and take their current from the TopMetal1 stripes' via
stacks alone. Joined to the ring, as up to release 2.0, the rails of the
west and east bands carried the ring's current into the mesh, and with the
memory self-test running all ten macros at one access a cycle they reached
163% of Metal1's DC current limit. Metal5 stripes
in a macro grid cross the VDD! pins of each 512x64 macro within the 38.8 um
next to its pin edge and its VDDARRAY! pins beyond 45.5 um, and VDDARRAY!
joins VDD. The turned macros have the TopMetal1 grid described above.

6.1 Spare cells
---------------

Spare gates and registers stand on the base layers, so that a functional fix
after masks needs new metal and vias only. A spare group holds the cells in
the table, chosen for the fixes that this logic would need: a condition
inverted or widened by a term, a product term added to an enable, a value
selected, a compare or parity bit, a pipeline or state bit, a hold fix, and
a net driven across a channel.

=====================  ========================  =====  ==========================================
Cell                   Master                    Count  Typical use
=====================  ========================  =====  ==========================================
inverter               ``sg13g2_inv_2``          2      invert a condition or an enable
NAND2, NOR2            ``sg13g2_nand2_1``,       2, 2   add or remove a term
                       ``sg13g2_nor2_1``
NAND3                  ``sg13g2_nand3_1``        1      three-term decode
AOI21, OAI21           ``sg13g2_a21oi_1``,       1, 1   a term into an AND-OR enable
                       ``sg13g2_o21ai_1``
mux                    ``sg13g2_mux2_1``         1      select between two values
XOR                    ``sg13g2_xor2_1``         1      compare, parity, an increment bit
buffer                 ``sg13g2_buf_8``          1      a net across a 345.6 um channel
delay cell             ``sg13g2_dlygate4sd3_1``  1      hold on a new or changed path
register               ``sg13g2_sdfrbpq_1``      2      the design's own scan register with
                                                        asynchronous reset
tie low, tie high      ``sg13g2_tielo``,         4, 1   the group's inputs and the registers'
                       ``sg13g2_tiehi``                 resets
=====================  ========================  =====  ==========================================

A group is 20 cells and 306.6 um2 in three rows 27.4 um long. The 32
inputs of the gates and the registers' ``D``, ``SCD`` and ``SCE`` are tied
low in metal through the group's four ``sg13g2_tielo``, eight inputs on
each, because Liberty's fanout limit of eight holds on these nets too. The
registers' ``RESET_B`` is tied high through the ``sg13g2_tiehi``, and every
output is open. An ECO moves an input from its tie net to the new signal in
metal. A spare clock gate is not part of the group, because a new gated
branch is a change to the clock tree.

The groups stand on a lattice of 10 by 8 cells over the core (197.2 um by
183.3 um, ``flow/spare_plan.tcl``). Each lattice cell gets one group in every
piece of it that lies in the logic regions (both channels, the west band,
the register gap and the east region) and is at least 20 um wide and high,
at the free point nearest the piece's centroid. The corridor, between the
macro columns outside the channels, and the east 50.1 um of the east strip
get none. They hold the CORE_CLK trunk, the reset and repair buffers and
the scripted output stage and divider. In trial S1
(``runs/tapeout-base-1.rst``), which put groups there, the spare registers
stretched the leaf trees of the CORE_CLK taps, and the latest leaf arrived
0.26 ns later at the clock tree stage. Release 2.1's strip is 118.7 um
wide, and the part of it beyond 50.1 um from the core edge, which holds no
logic, takes groups, since without them its pad drives stood up to 385 um
from a group (full run 29). The layout gives 52 groups of 1,040 cells, four
of them in the strip (full run 32), against 48 groups of 960 cells and
14,718 um2, 1.0% of the free core, on release 2.0's outline. Distance is measured from a cell's centre to the centre of the
nearest group, along x plus y. Every cell of the logic regions has a group
within 200 um, and every cell of the corridor and the east strip within
360 um.

The spare registers run on CORE_CLK. They join the ``core_clk`` pad net at
placement, so the tree stage assigns them to their region's tap and gives
them a leaf buffer like any ungated register, and an ECO that uses one needs
no change to the clock tree. The groups in the east strip are the exception
in how the tree reaches them: their leaf buffers stand up to 205 um from the
nearest leaf cell of the logic, so they stay off the builder's nets, and
the tree stage hangs each afterwards on the builder net of the nearest leaf
cell of the logic, where the leaf trim treats it as any other leaf (section
11.8). An ECO joins ``RESET_B`` to the reset net of
the logic that it fixes, in its own domain, and the reset and timing checks
run again. The unused spare registers stay off the scan chains with ``SCE``
and ``SCD`` tied low. A spare register put to use joins a chain in metal
(section 9.2): its ``SCD`` takes the scan input of a chain register nearby,
its ``SCE`` that register's scan enable net, and its output feeds that
register's ``SCD``. The chain grows by one, and the test patterns are
generated again after the fix. A
fix in the PCLK_IN domain uses the spare gates, or moves a spare register's
clock pin to a leaf net of the input FIFO's builder tree. No load may be
added to the capture tree of section 7, whose balance rests on its two arms
of seven registers.

The groups enter the netlist at placement, after synthesis, and are placed
before global placement as FIRM cells, so no legalisation moves them. Their
gates, tie cells and tie nets are dont_touch from placement on, and the
registers from the clock tree stage on, once the builder has moved their
clock pins. No repair, hold or ECO step sizes, buffers or removes them. An
ECO clears ``dont_touch`` on the cells that it puts to use and names them
in ``spare_used`` in its change file (section 9). The unused spare cells
drive nothing, so the equivalence of the final netlist with the synthesized
one has no point on them. ``scripts/check_spares.tcl`` fails when a group or one of its cells
is missing, a master differs, a cell left its group, a connection, a tie
net's fanout or the dont_touch flag is wrong, or a reach above is exceeded.
``scripts/spare_list.tcl`` writes the list of spare cells (instance, master,
place, orientation, group) as a hand-off view of ``make views``.

6.2 Decoupling and fill
-----------------------

After global routing and antenna repair, decap cells (``sg13g2_decap_8``,
then ``sg13g2_decap_4`` where that does not fit) fill the free sites within
10 um of every cell that drives register clock pins, and the free sites of
the 20 um bins whose cell area is at or above the 75th percentile of the
bins that hold cells (``flow/decaps.tcl``). The first rule follows the
leaf level, where the clock's current peaks are drawn, and the second the
densest logic. The trunk and tap buffers, about twenty cells, are left to
the general supply. The rest of the free sites get plain filler. The decaps
are placed before detailed routing, so the router sees their Metal1, and
they are FIRM. The ECO stage removes only plain filler to make room for its
cells, so the decaps stay where detailed routing saw them, and a fix in the
base layers would remove decaps to make room. The macro keep-outs hold no
decap. Neither decap nor filler counts toward the 52% utilization of
section 8.2, and neither do the spare cells. The integration notes give the
count, area and capacitance, and the total against the capacitance that
the logic switches each cycle. Dynamic supply droop is not analysed.

7 Clock trees
=============

CORE_CLK runs from the ``core_clk`` pad down a trunk of ``sg13g2_buf_16``
placed by script in the corridor: one below the pad, one on the centre line
of channel A and the root on the centre line of the A2/B1 stack, which lies
midway between the channels. From the root, matched branch buffers stand at
mirrored points on the centre lines of channels A and B. A third branch
buffer stands one row below channel B's and drives two repeaters along
channel B's centre line, a third and two thirds of the way to the east
region, and the second repeater drives the east tap in the middle of the
east region below the weight macros. Each channel branch drives two taps
mirrored about the corridor, a quarter of the macro rows' width to either
side. The repeaters keep every trunk net below about 700 um: the placement
estimate takes clock wire at the average resistance of the leaf nets, about
three times that of the Metal4 and Metal5 wire that a long trunk net is
routed on, and a single 1.4 mm net from the root to the east tap was timed
0.21 ns slower before routing than after extraction. Every CORE_CLK sink is assigned to the tap of its
region, and the tree builder makes only the leaf trees below the five taps
(``flow/clock_tree.tcl``).

The builder's leaf trees use ``sg13g2_buf_4`` and ``sg13g2_buf_8`` in
clusters of at most eight sinks within 60 um, with buffers at most 100 um
apart, and no dummy loads. The builder always takes the strongest buffer that
it is offered, and an ``sg13g2_buf_16`` on a cluster of eight nearby sinks
only adds power. Its dummy loads balance the builder's own nets, which the
leaf trim below does by measured arrival instead.

Below the leaf trees every register sits behind one leaf cell, which clocks
at most eight registers within 100 um, except the divider's registers,
which the end of this section describes. Liberty's fanout limit of eight holds
on clock nets, so no leaf cell drives more. The table lists the cells of the
leaf level.

=======================  ======================  ================================
Cell                     Master                  Drives
=======================  ======================  ================================
clock-gate copy          ``sg13g2_slgcp_1``      its buffer behind the gate
buffer behind the gate   ``sg13g2_buf_2``        up to eight gated registers
leaf buffer              ``sg13g2_buf_2``        up to eight ungated registers
SRAM leaf buffer         ``sg13g2_buf_2``        one SRAM clock pin
leaf trim                ``sg13g2_buf_1``        a leaf cell's clock input
=======================  ======================  ================================

Each RTL clock gate is split into copies of at most eight registers, placed
at the centre of their registers, because a gate over registers spread
across the die grows a subtree that the builder does not balance
(``flow/clock_gates.tcl``). The copy and its buffer are the leaf cell, so
the balance of a gated group is settled at the copy's clock input. The
gate's own output would give 0.17 ns of slew at the typical corner into
eight registers, more than the 0.15 ns that a clock pin may see, hence the
buffer. A copy for sixteen registers with an ``sg13g2_buf_4`` behind it
needs more trim buffers than it saves in copies. The copies share the
gate's enable, whose net then spans their registers, so their enable pins
sit behind an ``sg13g2_buf_4`` beside the enable's driver; timing repair
leaves clock gate enables alone, and one such net driven by a small logic
gate took 1.95 ns at 7.5 ns (``runs/grade-133-1.rst``, trial G4). Each SRAM
clock pin has a leaf buffer of its own, so that its arrival can be set
against its read registers.

Balancing is done in two steps, by the mean arrival of registers and SRAM
clock pins, measured at the slow corner with placement parasitics. First,
the taps are balanced to the latest tap's mean. An ``sg13g2_buf_4`` at a
time goes in front of a tap while its mean is more than 0.03 ns before that
target, so a tap ends within one buffer's delay of it (about 0.15 ns at the
slow corner), on either side, and the leaf trim takes up what is early. A
tap that ends late is kept, since the latest leaf sets the skew that the
finished chip is judged on. Then, in two rounds, each leaf cell
whose registers arrive more than 0.10 ns before the 80th percentile of all
leaf cells gets ``sg13g2_buf_1`` in front of its clock input, as many as
its lead divided by the delay of one such buffer, rounded to the nearest
and at most four in a round. The delay of one buffer is measured on the
earliest leaf cell, and the percentile is measured again for the second
round. The trim
compensates the builder's imbalance between leaf inputs and the gate's
delay in gated leaves. Leaf cells later than the percentile are left as
they are, so the latest leaf cell sets the skew, which is measured on the
finished chip at both corners. An ``sg13g2_buf_1`` adds about the delay of
an ``sg13g2_buf_2`` there for 57% of its internal energy.

The SRAM leaf buffers are left out of the two rounds. After them, each SRAM
clock pin stands about ``sram_clock_advance`` (0.18 ns, section 11.8) before
the mean arrival of its read registers. Without trim buffers it stands about
0.3 ns before them, so ``sg13g2_buf_1`` trims go in front of its leaf buffer
one at a time, each measured, until it is at most 0.23 ns ahead (the advance
and half of the leaf trim's 0.10 ns), which left it 0.15 to 0.23 ns ahead
after the tree in clock trial C3 (``runs/clock-power-3.rst``). The trim of the rounds used to pull it about 0.1 ns
behind its registers (section 10.5). The SRAM clock pins are then the
earliest CORE_CLK sinks, by up to about 0.1 ns, and the skew of section 8
counts them.

The output banks hang on two spines along the east strip
(``flow/oclk_spine.tcl``), driven by OCLK_Q after its test-mode clock mux
(section 2.1), so in scan shift they run on CORE_CLK. They are not CORE_CLK
sinks of the taps and are balanced by construction, not by the two steps
above. For each bank, an ``sg13g2_buf_8`` at the ``oclk`` pad drives two
taps 400 um above and below it, at the middle of the seven pads on each
side, and each tap drives the seven bank registers of its half. Each bank
register feeds its scan chain through a buffer of its own, since a chain hop
to a distant register or scan-out pad slowed one output by up to 0.5 ns.
PCLK_IN reaches the fourteen capture registers through a tree of its own,
built by script from the ``pclk_in`` pad. The capture registers stand at
their pads along the west edge (section 6), seven south of the ``pclk_in``
pad and seven north of it, at the sensor pads' pitch of 80 um, so each arm
mirrors the other. The table lists the cells, all ``sg13g2_buf_8`` in the
west band, 20 um east of the capture registers.

=======================  ==========================================  ==============================
Cell                     Place                                       Drives
=======================  ==========================================  ==============================
``clock_capture_root``   midway between the two arms' centroids,     the two arm taps, 320 um away
                         beside the ``pclk_in`` pad                  on either side
``clock_capture_south``  centroid of the seven southern registers    ``sen_data[5:0]``, ``sen_lv``
``clock_capture_north``  centroid of the seven northern registers    ``sen_fv``, ``sen_data[11:6]``
=======================  ==========================================  ==============================

The two root-to-tap wires are equal, and each tap drives seven registers
spread over 480 um about itself, so the arrival at a register depends only
on its offset from its tap, which the other arm repeats. Each arm net
carries about 500 um of wire and seven clock pins, within the drive of an
``sg13g2_buf_8`` at the slew limit. The capture tree adds two buffer delays
after the pad and no builder level, so the data-minus-clock spread of the
interface datasheet (section 3.2) is set by the pads and the rise delays,
not by the tree. The input FIFO's write-side registers keep a builder tree
of their own on the pad net, beside the root buffer. The capture registers
feed only the FIFO's write side, and any hold shortfall between the two
trees is repaired with the rest.

The builder's tree used to cluster the capture registers with the FIFO's
registers at channel A's west end, and a buffer of it drove a capture
register 791 um away (full run 17). A repeater on every clock pin more than
300 um from its builder buffer kept the slew limit but gave 0.388 ns of
capture skew at the slow corner (full run 18). On the finished chip of full
run 20 the designed tree gives 0.044 ns at the slow corner and 0.020 ns at
the fast corner. There the capture registers' clock arrives between 1.534
and 1.556 ns after the ``pclk_in`` edge at the slow corner, and that of the
input FIFO's write-side registers between 1.352 and 2.807 ns.

The divider's falling-edge register and the falling bank are rising-edge scan
registers behind a clock inverter and a test-mode clock mux
(``rmsc_clock_inv``, ``rmsc_clock_mux``). The divider's rising-edge registers
pass a matching mux with both inputs on CORE_CLK, so that both OCLK edges
leave the divider through the same mux. The falling path keeps the
inverter's delay, which the OCLK duty cycle reported at the pin includes.
The divider's rising registers sit on a builder leaf with no leaf cell, so
``sg13g2_buf_1`` buffers go in front of both inputs of their mux, up to the
earliest trimmed leaf cell. The builder can put the inverter on another net
than the rising mux, so the inverter gets its own buffers, one at a time
and each measured, while it stays at least ``divider_fall_lead`` (0.38 ns)
before the arrival at the rising mux's inputs, which takes back part of the
``core_clk`` pad's late falling edge (section 10.6). The builder can also
hang the rising mux's two inputs on two leaf nets, and the test input then
joins the functional input's net before the trim. The divider stays on the
east tap, while the output banks hang on their spines.

The divider's counter (``div_count``) is placed with the divider cells at
the ``oclk`` pad. Placed by its loads, it stood in the register gap across
the weight column from its test-mode clock mux, and its clock pin saw
148.6 ps of slew at the typical corner against the limit of 150 ps (full
run 18). All clock pin slews are judged at the typical corner.

8 Sign-off
==========

The chip is one flat level, so the sign-off command's timing is the flat
timing of the whole chip, and the IR-drop limit of 3% is not shared out.
Setup is repaired in a session with the slow corner alone and hold in
sessions with one corner each, once per mode, because with both corners
loaded the timer mixes their latencies on the divided clocks. Before routing,
the timer uses layer RC fitted to OpenRCX extraction on this design
(``flow/layer_rc.tcl``, made by ``scripts/rc_calibrate.tcl``). The kit's
values read the long Metal5 nets at two thirds of their extracted load, which
hid a setup miss of 1.16 ns until extraction in full run 3.

After routing, the ECO stage extracts with the kit's OpenRCX rules and scales
the capacitance by 1.12 at the slow corner and 0.88 at the fast corner, as
sign-off does, and reads each corner back as SPEF. Hold is measured in each
mode at each corner in a session of its own (``flow/7_eco_plan.tcl``), and
every endpoint within 0.05 ns of a miss gets a chain of delay cells sized for
its worst corner and limited by its setup slack at the slow corner. Setup is
then repaired by cell sizing on the same parasitics, and the changed nets are
routed again (``flow/7_eco.tcl``).

8.1 RTL freeze
--------------

The RTL is frozen from commit ``439efc5`` on, the last change being the
output banks' reset synchronizer that full run 1 called for. From here on an
RTL change needs a reason from a report, a review or a failing test. The
table lists the changes made since.

==============================================  ==================================
Change                                          Reason
==============================================  ==================================
rise delay after each sensor pad                sensor spread 0.923 ns at the slow
(``rmsc_rise_delay``)                           corner in full run 3, limit 0.8 ns
falling-edge registers as rising-edge scan      15 registers without scan in full
registers behind a clock inverter and           run 3; every register must be scan
test-mode mux, matching mux on the divider's
rising-edge registers
==============================================  ==================================

Neither changes the function in the functional mode, which the testbench
shows on the RTL and on the netlists. Speed grade 133 has an RTL freeze of
its own (section 10.9).

8.2 Outline
-----------

The outline follows from 52% utilization of the core area left free by the
macros and their halos. At RTL freeze it was computed from the final database
of full run 3, whose 920,070 um2 of standard cells gave a die of 2845.8 um by
2160 um. That database still held the early flow's clock buffers below the
gates and its hold cells. The released flow makes neither from the same RTL,
so release 1.1 (full run 15) filled only 44.1% of that outline. The RTL stays
frozen, and the outline is fixed again on the cell area that the released
flow makes from it, with the floorplan of section 6.

The core height is fixed by the 19 pad sites of a short edge. The core width
then follows from the cell area and the area of the macros and halos, which
the new floorplan gives by measurement. The table gives the figures and the
run that gave each.

=============================================  ==================  ========================
Figure                                         Value               Run
=============================================  ==================  ========================
Standard-cell area, final, release 1.1         779,780 um2         full run 15
Macros and halos, section 6 floorplan          1,396,759 um2       floorplan trial C2
Free area at 52%                               1,499,577 um2
Core height (19 pad sites on a short edge)     1466.6 um
Core width at 52%                              1974.9 um
Standard-cell area, final, core 1971.8 um      785,964 um2         floorplan trial C3
Utilization of that trial                      52.6%               floorplan trial C3
Core width at 52% from that trial              1982.9 um           floorplan trial C3
Core width chosen, on the site grid            1971.8 um
Die                                            2662.1 x 2160.0 um
=============================================  ==================  ========================

Trials C2 and C3 are the same floorplan, C3 with the repeaters of the east
clock branch (section 7), and both were built through to the final database
(runs/floorplan-5.rst). The trial's final database holds 6,184 um2 more
cells than full run 15, almost all of them clock gate copies and clock
buffers, because the gated registers spread wider on the narrower core
(runs/floorplan-5.rst). The core width is kept at the trial's own
1971.8 um, where the trial fills 52.6%, within one point of the target, so
that the release run repeats the layout that was judged. A core 11 um wider
would give 52.0% on a layout that was not judged. The release run, full
run 18, adds the PCLK_IN capture repeaters of section 7 and the divider's
own trim, and fills 52.5% (785,421 um2 of standard cells).

The die is 5.75 mm2 against 6.15 mm2 before. The west and east edges keep
their 19 pad sites, and the core stands 345.1 um inside the west and east die
edges and 347.8 um and 345.6 um inside the south and north edges, as before.
The north and south edges hold 25 pad sites instead of 27, and
``flow/2_floorplan.tcl`` places their pads again, ``core_clk`` on the site
nearest the corridor. Full runs 1 to 3 were built on a die of 3.0 mm by 2.16 mm, full runs 4 to 16
on 2845.8 um by 2160 um, and full runs from 17 on on this outline.

9 Metal-only changes
====================

This section describes release 1.4's change on the release 1.3 database.
The files it names (``eco/``, ``flow/metal_eco.tcl``, the sign-off
configuration of the change and the checksum files) stay at release commit
``7001495``, where they build releases 1.3 to 1.5 (section 9.6). The spare
groups of section 6.1 are on speed grade 133's die too, so a later change can
take the same way.

A change after masks keeps the base layers of the released chip and changes
only its metal and via layers, with the spare cells of section 6.1. The
change stands in ``eco/`` as the patch of its RTL and a change file that
names the spare cells and the pins they join. ``flow/metal_eco.tcl`` applies
the change file to the released final database. A sign-off configuration of
its own (``signoff/ribwort_rmsc_eco.toml``) judges the result against the
main line's RTL, with the limits of the released chip and a ``[frozen]``
table whose start is the released final database and which keeps its base
layers, clock tree, ports, pins, pin order and outline. Section 9.6 gives how
the flow gets the released RTL back once the change is in the main line.

The released database must come out of every release run unchanged.
``runs/base-1.3.sha256`` holds the SHA-256 of each checkpoint of full run
21, the rebuild of release 1.3 (``1_synth.v`` to ``8_final.odb``), of its
DEF, netlists, LEF, SPEF and scan chain report, and a digest of every layer
of its GDS, whose file differs from run to run only in its date records.
``make base-check`` compares the base build with it. ``runs/eco-1.4.sha256``
holds the same for the change of release 1.4 as full run 22 built it: the
synthesis of the main line, the changed checkpoint, the final database, DEF,
netlists, LEF, SPEF, chain report and GDS layers. ``make eco-check``
compares the change's build with it. The flow repeats exactly at a fixed
thread count (release 1.0.1), and every release run uses ``NUM_CORES=8``.

9.1 Release 1.4
---------------

Release 1.4 adds the commit-deferred flag to the status line (interface
datasheet 5.2, word 2 bit 3) on the database of release 1.3. In the RTL
(``eco/commit_deferred_rtl.patch``) a register ``status_deferred`` in
``rmsc_config`` takes ``write_enable`` (``commit_busy`` or ``good_now``) at
each frame start and resets to 0, and ``rmsc_output`` puts it in bit 3 of
status word 2. A good packet whose last word comes just before the
frame-start word ends on the frame-start tick itself, because the parser
sees the end of a packet on the next word. Its commit then begins on the
same edge, and the registers in force are loaded from shadows that it has
not yet written, so ``write_enable`` and not ``commit_busy`` alone is taken.
``frame_start_now`` is high for one tick at a time.

The release 1.3 netlist holds every term that the flag needs, so the change
is two small cones on existing nets. The table names each net by a pin on
it, since the netlist's names are made by synthesis, with its loads before
and after the change. The functions were read from the driver cones in the
release 1.3 netlist. ``equiv`` compares the next state of every register of
the changed database with the patched RTL, so a wrong tap fails it.

=============================  ==========================================  ============  =====
Net in release 1.3 (pin)       Function                                    Where (um)    Loads
=============================  ==========================================  ============  =====
``_35204_/Y``                  NOR of ``commit_busy`` and ``good_now``     (616, 1429)   3, 4
``_23262_/Y``                  frame start, low true (the NAND ahead of    (580, 1414)   1, 2
                               the buffers into ``load_in_force``)
``_36925_/Y``                  status word select 2 (``pixel_index`` = 2)  (1849, 1342)  3, 4
``_36920_/Y``                  status word bit 3 of release 1.3            (1816, 1334)  1, 1
``noise_shadow[118]_reg``      ``rmsc_config`` reset                       (633, 1342)   7, 8
``/RESET_B``
``noise_in_force[358]_reg``    scan enable                                 (671, 1361)   6, 7
``/SCE``
=============================  ==========================================  ============  =====

The first two lie beside the commit registers in channel A, 1.2 mm west of
select 2 and the old bit at the output stage. The register therefore stands
at the commit logic and its output crosses the channel once, which keeps the
terms that decide it short. Each cell comes from the group nearest its pins,
as the table gives.

=====================  ====================  ==========================================
Spare cell             Master                Function and pins
=====================  ====================  ==========================================
``spare_g29_inv_0``    ``sg13g2_inv_2``      ``write_enable`` from ``_35204_/Y``
``spare_g29_mux2_0``   ``sg13g2_mux2_1``     next state, with ``S`` on the low-true
                                             frame start, ``A0`` on the write enable
                                             and ``A1`` on the register's output
``spare_g29_reg_0``    ``sg13g2_sdfrbpq_1``  the flag, with ``RESET_B`` on the
                                             ``rmsc_config`` reset net
``spare_g29_buf_0``    ``sg13g2_buf_8``      drives the flag 1.2 mm east
``spare_g35_aoi21_0``  ``sg13g2_a21oi_1``    NOR of (select 2 AND flag) with the old
                                             bit 3
``spare_g35_inv_0``    ``sg13g2_inv_2``      new bit 3, onto the input of the old
                                             bit's buffer ``place23019``
=====================  ====================  ==========================================

The register runs on its own leaf buffer of the CORE_CLK tree and holds its
value through the mux, where the synthesized RTL puts it behind the status
registers' clock gate. The old bit 3 is 0 at select 2, so word 2 gets the
flag there and every other word is unchanged. Group g29 keeps 16 of its 20
cells, among them a register, an inverter, the delay cell and the ties, and
g35 keeps 18. A long new net can break the antenna ratio at a small gate,
as the flag's net did in trial E1 (``runs/metal-eco-1.rst``), so the stage
mends the global routes of the touched nets with jumpers to a higher layer,
since a diode would be a new cell.

9.2 Scan
--------

The flag register joins scan chain 0 between ``noise_shadow[166]_reg`` and
``noise_shadow[118]_reg``, 15 um and 21 um from it. Its ``SCD`` takes
the first register's output and its output drives the second register's
``SCD``. Its ``SCE`` joins the scan enable net of
``noise_in_force[358]_reg``, since the second register's own net already
carries eight loads, Liberty's fanout limit. Chain 0 grows to 1,676
registers. ``flow/metal_eco.tcl`` writes the chain report of the change,
which the scan shift simulation reads.

A spare register used in the PCLK_IN domain (section 6.1) joins chain 4,
which shifts on PCLK_IN, never a CORE_CLK chain, since the groups hold no
lockup latch.

9.3 Procedure
-------------

The next metal-only change follows the same steps.

1. The RTL change is made in ``rtl/`` and kept as a patch in ``eco/``
   against the released RTL, so that the base build can take it out again
   (section 9.6). The bench change is made in ``tb/``, and the released
   vectors are run with it unchanged. The reference model takes the release
   as a setting, and ``make vectors`` writes the new release's vectors into
   a folder of their own under ``tests/cases`` (``release_1_4/``), so the
   released vectors stay as they are. ``design.json`` lists the main line's
   RTL and every run for the change's sign-off configuration, and
   ``design_base.json`` the released RTL and runs.
2. The synthesized netlist of the main line shows the new registers and
   cones. The released final netlist is searched from named registers
   outward for nets that carry the cones' inputs (the net table above came
   from the fan-in of ``status_word_read[3]_reg/D`` and of
   ``commit_busy_reg/D``), and the spare groups nearest them are chosen
   from the spare list of the hand-off views. A term that exists only far
   away is carried by a spare buffer.
3. The change file (``eco/NAME.tcl``) sets ``spare_used`` (the spares put
   to use), ``eco_connections`` (each pin and the net it joins, named by a
   pin on it in the base or as new) and ``eco_scan`` (each new register,
   the chain register it goes ahead of, and a scan enable pin). ``make
   eco-final`` applies it. The spares leave dont_touch and their inputs
   leave the tie nets, and the stage fails if a joined net exceeds eight
   loads or any cell is added, removed, moved or resized.
4. The touched nets are routed again while every other routed net is held
   as special wiring of its own net, so that the router cannot move it.
   The stage then puts back each held net's wire of the base, fails if one
   differs, and fails on any routing or antenna violation left.
5. The touched paths are timed in both modes at both corners before the
   release run. A miss is mended with the spare delay cell or buffer, or a
   better mapping, never in the base layers.
6. The release run (``make signoff``) checks the base against its
   checksums, signs the change off with ``frozen``, ``equiv`` and ``rtl``
   among every other check of the sign-off command, compares the two GDS
   files layer by layer (``scripts/gds_layers.py``), and runs the
   project's own checks, the scan shift and the reset simulations on the
   changed database.

A later change starts from the final database of the one before it, which
then becomes the base with its own checksums, and its spares stay named in
``spare_used``. The masks that a change may touch are Metal1 to TopMetal2
and their vias. Every layer below Metal1 (Activ, GatPoly, Cont, the
implants and wells, and their fill) must be equal in the two GDS files,
which ``scripts/gds_layers.py`` checks on the masks themselves, where the
sign-off command's ``frozen`` compares the databases. The GDS stage draws
the front-end fill from the cell outlines, which the change leaves in
place, and draws the metal fill anew.

9.4 Timing of the change
------------------------

The paths that the change touches were timed on the extracted database of
full run 22, in sessions of one corner and one mode each, with the
sign-off constraints and derates (trial E7 of ``runs/metal-eco-1.rst``
gave the same database). The table gives the worst slack at each path's end
in functional mode, in ns; the sign-off command times the whole chip.

==========================================  =======  =======  =======  =======
Path end                                    Setup    Hold     Setup    Hold
                                            slow     slow     fast     fast
==========================================  =======  =======  =======  =======
``status_word_read[3]_reg/D``               4.291    1.124    6.706    0.393
``spare_g29_reg_0/D``                       4.262    0.757    6.730    0.275
``spare_g29_reg_0/SCD``                     7.399    0.537    7.921    0.176
``noise_shadow[118]_reg/SCD``               7.439    0.494    7.920    0.171
``noise_in_force[166]_reg/D``               7.475    0.450    7.946    0.145
==========================================  =======  =======  =======  =======

The last row is the functional load that shares its net with the new scan
hop. The flag register's ``RESET_B`` has +1.595 ns of recovery and +5.396 ns
of removal at the slow corner, +5.834 ns and +1.892 ns at the fast corner.
In shift mode the setup slack of these ends is over 33 ns and the hold slack
is as in functional mode.

9.5 Frame-start rule
--------------------

At each frame start ``rmsc_config`` loads the registers in force from the
shadows when ``load_in_force = frame_start_now & ~commit_busy``, and the
flag takes ``write_enable = commit_busy | good_now``. A commit that is
part-way through (``commit_busy``, high from the cycle after its first write
to the cycle of its last) keeps the set in force and defers every packet in
the shadows, since the one set of shadows then holds part of the newest
packet. A commit that begins on the frame-start tick (``good_now``) writes
its first slot on that edge, while the load takes the shadows as they stood
before it, so the frame gets every packet whose commit has ended and the new
packet waits. Interface datasheet section 6.3 gives the rule by where the
packet ends, and section 6.4 what host software should do.

The two cases differ when an earlier good packet waits whole in the shadows,
either from the same blanking or deferred at the previous frame start. Until
release 1.5 the datasheet read as if the whole set in force were kept in
both cases, and the reference model did so. Release 1.5 settles it the way
the chip behaves, for these reasons.

* Every part made so far behaves this way. The logic is the same in every
  release from 1.0 to 1.4, and parts already built cannot be changed, so the
  datasheet must describe them. This reason decides it.
* When the commit begins on the frame-start word, a frame uses every packet
  that was whole before it started. A packet that the host sent in time, or
  one deferred at the previous frame start, is not held back by a later one
  that arrives on the frame-start word. In the part-way case the earlier
  packets are held back in either reading.
* No frame uses part of a packet in either reading, since the load takes the
  shadows as they stood before the frame-start edge and is left out while a
  commit has written some but not all of its slots.
* The model's reading would give bit 3 one meaning, that the frame kept the
  set in force of the frame before, and the host could then know every
  register of the frame from it. The chip's reading uses packets sent in
  time one frame sooner, and bit 3 then means only that a packet missed the
  frame. The datasheet states this in its section 6.4 and tells the host to
  end its last packet 24 words before the frame start, where the two
  readings agree.
* The model's reading would need ``load_in_force`` to take ``write_enable``
  in place of ``commit_busy``, a further change in metal for new parts
  only, which would leave parts of two behaviours in the field.

The datasheet therefore states the chip's rule and the model follows it. The
change is to the documents, the model and the bench, and the masks stay
those of release 1.4.

9.6 Main line and older releases
--------------------------------

From release 2.0 on, ``rtl/``, ``tb/`` and the flow build speed grade 133
(section 10), every layer from the main line. The release 1.3 base sources,
the metal-only change of release 1.4 and the checksum checks of releases 1.3
to 1.5 (``make base-sources``, ``make eco-views``, ``make base-check`` and
``make eco-check``) work only on release 1.3's RTL, so they stay at the
release commits that hold them, and ``rtl/`` is no longer held to release
1.3's sums. Each older release is rebuilt there by one command, with
``NUM_CORES=8``, since the flow repeats exactly only at a fixed thread count
and the checksums were taken at eight.

==========  ===================================================================
Release     Command
==========  ===================================================================
1.3         ``make signoff NUM_CORES=8`` at ``6c314f2``, or ``make
            signoff-base NUM_CORES=8`` at ``7001495``
1.4         ``make signoff NUM_CORES=8`` at ``4b66001``
1.5         ``make signoff NUM_CORES=8`` at ``7001495``: the base and change
            builds, ``make base-check``, ``make eco-check``, the change's
            sign-off configuration and the own checks
2.0         ``make signoff NUM_CORES=8`` at ``bea223a`` (section 10.9)
==========  ===================================================================

Each command runs in a clean checkout of its commit. Where the project's
locked files are present beside the checkout, the sign-off command's lock
check compares them too, and at a commit before release 2.0 it then finds
speed grade 133's limits file missing. Copying that file in changes no build
input, since no flow step reads it.

10 Speed grade 133
==================

Speed grade 133 is a second die of the same design, every layer built from
the main line, on release 1.5's pins, pad edges and pad order, so a board laid
out for release 1.5 takes it. Every functional clock is the 117.6 MHz grade's
scaled by 8.503 / 7.500, so every ratio between the clocks stays and each
unit runs the same cycles. The output FIFO depends on that: it holds 102 to
136 pixels at a row's start only because pixels leave at two thirds of
CORE_CLK and arrive at PCLK_IN's rate (section 4.3). The scan-shift clocks
stay at 25 MHz. The same die is also sold at 117.6 MHz.

10.1 Clocks and configurations
------------------------------

The table gives the functional clocks and the limits that change with the
grade. Every other limit is the same in both.

===============================  ====================  =====================
Item                             117.6 MHz grade       Speed grade 133
===============================  ====================  =====================
CORE_CLK                         8.503 ns              7.500 ns (133.33 MHz)
PCLK_IN                          13.468 ns             11.880 ns (84.18 MHz)
OCLK, OCLK_Q, OCLK_DIV           25.51 ns              22.50 ns (44.44 MHz)
Sensor input delay, max          10.468 ns             8.880 ns
Active video throughput, goal    62.2 Mpixel/s         70.5 Mpixel/s
Clock network power, typical     24.0 mW               27.2 mW (204 pJ a
                                                       core cycle)
===============================  ====================  =====================

``constraints/func.sdc`` takes the grade from ``SPEED_GRADE`` (133 by
default, 117 for the 117.6 MHz grade), and the flow closes timing at 133.
``signoff/ribwort_rmsc_133.toml`` judges the die at its grade, with
``design_133.json``, whose clocks give the bench 7.500 and 11.880 ns.
``signoff/ribwort_rmsc.toml`` judges the same database at 117.6 MHz, with
``design.json`` (8.503 and 13.468 ns), in both modes at every corner. The
bench takes PCLK_IN and OCLK from ``+period_ns`` at the ratios above
(``tb/README.md``), and at 8.503 ns every run prints what release 1.5's
bench printed.

10.2 Timing read
----------------

Before any RTL change the main line was built at 7.5 ns through the clock
tree and global route, with release 1.5's flow and floorplan (trial G1,
``runs/grade-133-1.rst``). The table gives the worst slack at the slow
corner of each class that the read showed.

=================================================  ==============  ============
Class                                              After the tree  Global route
=================================================  ==============  ============
SRAM read, ``A_DOUT`` to the read registers        -0.088 ns       -0.150 ns
Configuration commit to the shadows' clock gates   +0.094 ns       -0.270 ns
Reset release to ``RESET_B`` (recovery)            +0.466 ns       +0.180 ns
Remosaic gradient                                  +0.268 ns       +0.074 ns
=================================================  ==============  ============

Sections 10.3 to 10.5 give the change made for each of the first three
classes. The remosaic met the period as it stood.

10.3 Configuration commit
-------------------------

A commit writes the staged slots one per cycle, the first on the edge that
ends the packet (interface datasheet section 6.3).
Each shadow register's clock gate was enabled by ``write_enable`` and the
compare of ``stage_code[write_slot]`` with its own code, where
``write_slot`` is ``commit_slot`` during a commit and 0 on its first edge.
That path ran from ``commit_busy`` through the slot mux and the compare, and
the gate's setup is taken against its own clock, which is 0.8 ns ahead of
its registers.

``rmsc_config`` now reads each write's code and value from staging one cycle
ahead, into ``write_code`` and ``write_value``, so that the enables decode a
register and ``write_enable``. The first write's enable still comes from
``good_now``, which the FIFO's word register drives through the packet
checks, and its clock gating checks are reported with the others in section
10.8. The slot read is ``commit_slot + 1`` during a commit, 1 on the
edge that ends a packet, and 0 otherwise. The one case that this could get
wrong is a commit's first write on the cycle after another write, which
would find the slot after that write read instead of slot 0. It cannot
happen: the shortest packet is eight words from its signature to the word
that ends it (signature, count, three words of one slot, two CRC words, end),
a word leaves the input FIFO at most once a cycle, so packet ends are at least
eight cycles apart, and a commit of eight slots writes its last slot seven
cycles after its packet's end. If that last write falls on the seventh
cycle, the slot read after it is 7 + 1, which wraps to 0. The write cycles,
and with them every status word and the frame-start rule of interface
datasheet section 6.3, are unchanged.

An assertion in ``rmsc_config`` checks on every write that the code and value
read ahead equal those of the slot being written. Every bench run that sends
packets exercises it, and it fired at 664 ns of ``test=packets`` with the
first slot read as slot 2 (``tests/cases/bad_config_read_ahead.patch``). The
change adds 19 registers.

10.4 Reset release
------------------

Release 1.5's worst setup-type check at the slow corner was the recovery
from the core reset synchronizer to a fused-row register, +0.269 ns at
8.503 ns. The release net then ran through the synchronizer's test-mode
bypass (an ``o21ai`` of 1.40 ns) and a chain of twelve ``sg13g2_buf_1``,
built by the design repair at placement, which no timing repair had reason
to improve at that period. At 7.5 ns the repair after the clock tree
buffers the net against the recovery check, which is timed like any setup
check, and the release met the period by +0.466 ns after the tree and
+0.180 ns at global route in trial G1.

A release stage per unit, one register after the synchronizer among the
unit's loads, was built in trial R1 and taken out again. Recovery meets the
period without it, and the stage served no function: every unit already
leaves reset on the same edge, and the line buffers' state is also cleared
by ``input_ok``. The release therefore stays the synchronizer's, two
CORE_CLK edges after ``rst_n`` rises, and adds no cycle. The recovery class
is judged after the clock tree and at sign-off, where section 10.8 gives its
slack. From release 2.1 the release net is a designed buffer tree
(section 11.8).

In release 2.0 the release net still carried the design repair's buffers,
245 ``sg13g2_buf_1`` and three ``sg13g2_buf_2`` up to eleven deep, and the
latest of its 1,472 clear pins saw the release 5.46 ns after the bypass mux
at the slow corner (full run 27, extracted). The flow after it builds a tree
at the clock tree stage, before the clock trees (``flow/reset_tree.tcl``).
The release net is found from the synchronizer's last register, as the net
within three cells of logic that reaches the most clear and preset pins
through buffers. Its buffers go, and the loads are clustered by location,
the wider side split at each step, into groups of at most eight:
``sg13g2_buf_4`` over the loads, ``sg13g2_buf_8`` over those and
``sg13g2_buf_16`` above, each on the load nearest its group's centre. The
bypass mux is an ``sg13g2_o21ai_1``, which has no larger size, so an
``sg13g2_buf_16`` beside it drives the tree. Liberty's fanout limit of eight
holds here as on the clocks, since the design repair would split a larger
fanout again. A load whose required time is a quarter period or more before
the median load's hangs on the root net itself: the divider's falling-edge
register, whose recovery is checked at the falling edge, would otherwise
keep only about 0.5 ns of its half cycle. The table gives the hold stage
with parasitics estimated from placement (``make reset-report``); the
bypass mux's figure includes the inverter in front of it.

=====================================  ==================  ==========================
Reset release, hold stage              Release 2.0         Tree
=====================================  ==================  ==========================
buffers, depth                         248, 11             211, 4
latest clear pin after the mux, slow   5.683 ns            2.031 ns
bypass mux, slow / fast                0.457 / 0.191 ns    0.387 / 0.173 ns
recovery on the tree, slow             +0.143 ns           +1.797 ns (``div_fall_a``)
removal on the tree, fast              +0.715 ns           +0.971 ns
=====================================  ==================  ==========================

The scan enable (``scan_en``) is held by case analysis in every mode, so no
check bounds its net, and the design repair left it a chain of
``sg13g2_buf_1`` from the pad to the SCE pins of the scan registers and
clock gates. At the clock tree stage, after the reset tree, the flow
replaces that chain with a tree of the same kind
(``flow/scan_enable_tree.tcl``). The loads are clustered by location into
groups of at most eight, with ``sg13g2_buf_2`` over the loads,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` above them and ``sg13g2_buf_16`` at
the top, and an ``sg13g2_buf_16`` root at the core edge in front of the pad
drives the tree. The pad faces the ``u_fused3`` macro, so the root is placed
in the first free row above it, 234 um from the pad pin. The stage writes its
figures to ``reports/6_scan_enable_tree.txt``. ``test_mode`` keeps the
repeated ``sg13g2_buf_4`` chains built at placement, since a tree of the same
kind reached its 71 loads 0.6 ns later at the slow corner in a trial of the
same stage.

The table compares the clock tree stage of this design as it was before the
tree and with the tree (``make cts`` on the same placed database,
parasitics estimated from placement). Release 2.1's
database at the same stage (full run 33) had 1,511 buffers, 73 deep, with
the latest SCE pin at 32.059 ns slow and 13.717 ns fast.

=====================================  ==================  ==================
Scan enable, clock tree stage          Repair chain        Tree
=====================================  ==================  ==================
loads                                  9,046               9,046
buffers, depth                         1,552, 93           1,295, 5
latest SCE pin, slow / fast            38.983 / 16.405 ns  3.596 / 1.898 ns
earliest SCE pin, slow / fast          0.411 / 0.177 ns    1.673 / 0.793 ns
=====================================  ==================  ==================

10.5 SRAM read
--------------

The read path is the macro's clock to ``A_DOUT`` and the read register's
setup, with no logic between. At the slow corner the 512x64 macro's clock to
``A_DOUT`` is 6.42 to 6.73 ns by load and clock slew, 6.77 ns in trial G1's
worst path with the 5% derate. At 7.5 ns and 0.25 ns of uncertainty that
leaves 0.18 to 0.48 ns for the register's setup, the derate on the uncommon
parts of the two clock paths, and any clock lag of the macro behind its
registers. Trial G1 measured -0.088 ns after the tree, with the macro's
clock pin about 0.1 ns behind its registers. The read stays a single-cycle
path without exception, and the flow makes up the difference at the clock:
each SRAM clock pin stands 0.09 to 0.19 ns before the mean of its read
registers (section 7). That makes the SRAM pins the earliest CORE_CLK sinks
by up to about 0.1 ns. The skew check counts them, and the skew stays
within its limit of 0.6 ns (section 10.8), which bounds the advance.

Trials G2 and G3 also gave the read registers ``sg13g2_sdfbbp_1``, whose D
setup at the slow corner is 0.21 ns against 0.32 ns for
``sg13g2_sdfrbpq_1``. Its D pin is a Metal2 shape, and the ECO stage's
detailed routing found no access to it (``runs/grade-133-1.rst``, section 5),
so the read registers stay ``sg13g2_sdfrbpq_1``. Section 10.8 gives the read
slack of the finished chip. A two-cycle read, which would need the macro
idle in the cycle after each read because a next-cycle access changes
``A_DOUT`` 6.1 to 6.4 ns after its edge, is not used. The macros stay where
section 6 places them, and each read register stands at its ``A_DOUT`` pin,
which the placement check holds.

10.6 OCLK duty cycle
--------------------

OCLK_DIV falls when ``div_fall_a`` falls, and OCLK_Q rises when it rises, so
the falling-edge register sets both OCLK's falling edge and the rising
bank's launch, and its clock carries the ``core_clk`` pad's later falling
edge. A falling edge late by t brings the falling bank's change, which
follows a rising CORE_CLK edge, t closer after it. An early one brings the
rising bank's change t closer after OCLK's rising edge, whose own timing
follows rising edges. Either way t comes off the serializer's 2.0 ns hold,
while setup keeps the whole OCLK half period. The table gives the budget at
each grade, with T the CORE_CLK period.

==========================  ============================  =============  =============
Falling edge of OCLK        Budget                        117.6 MHz      Grade 133
==========================  ============================  =============  =============
late or early               T/2 - 2.0 - 1.0 - 0.5         0.75 ns        0.25 ns
==========================  ============================  =============  =============

``scripts/port_checks.tcl`` takes the tolerance from the OCLK period the same
way. Release 1.5 measured OCLK's falling edge 0.372 ns late at the slow
corner and 0.115 ns early at the fast corner (full run 24), with the
falling-edge register's clock input 0.109 ns ahead of the rising
registers' mux. The pad's distortion is larger at the slow corner (0.6 ns
against 0.25 ns), while the buffers' delay shrinks by about half at the fast
corner, so a lead of L at the slow corner meets both corners when 0.372 - L
and 0.115 + L/2 are both under 0.25 ns, that is for L from 0.12 to 0.27 ns.
The divider therefore clocks its falling-edge register from a point
``divider_fall_lead`` ahead of the rising mux's input, counted from the
same point as release 1.5's 0.109 ns. The measured edges of release 2.0
are in section 10.8.

Release 2.0 stopped at three trim buffers and a lead of 0.341 ns, which left
the slow corner 0.014 ns and the fast corner 0.079 ns within the budget. The
flow after it stops at two, 0.434 ns ahead (``runs/reset-tree-1.rst``). A
trim buffer is the smallest step: at the hold stage one buffer moved the
late edge 0.10 ns at the slow corner and 0.045 ns at the fast corner, and
sizing the two trims up to ``sg13g2_buf_4`` moved it by 0.009 ns. The
balance of both corners, about 0.06 ns each, lies half a buffer away, so two
buffers give the slow corner the larger share, where the pad's distortion is
largest. The lead of 0.434 ns (L = 0.325 ns) lies past the 0.27 ns of the
linear estimate above, which overstates the fast corner's shift, so the
trim is judged by the measured edges, not by the estimate. The table gives the edges at the hold stage, with parasitics
estimated from placement, which gave full run 27's edges within 0.006 ns.

==========================  ====================  ====================
OCLK falling edge, hold     Three trims (2.0)     Two trims
==========================  ====================  ====================
slow, late / early edges    +0.235 / +0.225 ns    +0.126 / +0.129 ns
fast, late / early edges    -0.177 / -0.155 ns    -0.222 / -0.195 ns
duty, slow                  51.04 / 51.00%        50.56 / 50.57%
duty, fast                  49.22 / 49.31%        49.01 / 49.13%
==========================  ====================  ====================

On the finished chip of release 2.1 (full run 33, extracted), the late
falling edge stands +0.135 ns at the slow corner and -0.213 ns at the fast
corner (duty 50.60% and 49.05%), so both edges keep margin, 0.115 and
0.037 ns.

10.7 Pipeline figures
---------------------

The figures of section 4.4 were measured again at both grades by
``tb/pipeline_figures_tb.sv`` (``make pipeline-figures``). It drives rows of
1920 pixels at 2200 PCLK_IN cycles a line, traces each tick back to the pin
edge that sampled its word, and forces the ``LINE_DELAY`` in force row by
row from 190 to 262, six rows a value, while it watches the output FIFO's
overflow and underrun conditions. It dates each event to the CORE_CLK edge
that raises its signal, where section 4.4 counted two of them to the edge
that takes the signal in, one edge later. The table gives the figures in
CORE_CLK cycles.

==============================================  ============  =============  =============
Figure                                          Section 4.4   117.6 MHz      Grade 133
==============================================  ============  =============  =============
sensor word at its PCLK_IN edge to its tick     4.6 to 5.6    4.58 to 5.58   4.58 to 5.58
line-start tick to schedule pulse               2             1              1
line-start tick to first fused window           28 to 29      28 to 29       28 to 29
fused window to remosaic output                 4             4              4
remosaic output to output FIFO write            4             3              3
t0, schedule pulse to first FIFO write          35            34 to 35       34 to 35
``LINE_DELAY`` window at 1920 pixels            199 to 250    198 to 251     198 to 251
pin to first output pixel, less ``LINE_DELAY``  6.1 to 8.1    6.09 to 8.08   6.09 to 8.08
==============================================  ============  =============  =============

The two grades give the same cycles, as the equal clock ratios require, and
the configuration change of section 10.3 moves none of them. The window's
ends move by a cycle with the phase between the clocks: over ten phases of
PCLK_IN (the bench's ``+phase``) they lie at 198 or 199 and at 250 or 251 at
both grades, so section 4.4 gives 199 to 250. The range open to the host, 201 to 239 at both grades
(interface datasheet, section 7), holds at every width, because a narrower
row needs fewer pixels in the FIFO when its output starts and never holds
more in it. The reset value 220 stands in its middle. The vectors also set
``LINE_DELAY`` to 170, 180, 190, 200, 210 and 230, but only in frames of 16
to 64 pixels a row, so the bench runs those values at 64 pixels, where all
pass. Every bench run at either grade keeps the FIFO's overflow and
underrun assertions armed.

10.8 Results
------------

The grade's recorded run is full run 27 (``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record``, built from a clean checkout of ``6a3b3dc`` and
signed at ``f323999``, whose only change is a sign-off configuration entry),
and its database is byte for byte that of full run 26 and trial G5. The
table gives the worst slack of each class at the slow corner with extracted
parasitics, from the sign-off command's timing of the functional mode, and
the figures that sections 10.3 to 10.7 refer to.

===============================================  =====================  =========================
Class or figure                                  Speed grade 133        Where
===============================================  =====================  =========================
SRAM read (``u_raw3``, 60 endpoints)             +0.067 ns              setup, slow
SRAM read, the other nine macros                 +0.110 to +0.210 ns    setup, slow
Register to register, worst (``rmsc_fusion``)    +0.410 ns              setup, slow
Reset release (``compand_in_force``)             +0.530 ns              recovery, slow
Clock gate enables (``good_now`` and the FIFO    +0.555 ns              gating, slow
read valid among them)
Hold, worst (``u_raw0`` ``A_DIN``)               +0.057 ns              hold, fast
Reset removal, worst                             +0.138 ns              removal, fast
CORE_CLK skew, SRAM clock pins included          0.502 / 0.226 ns       slow / fast, limit 0.6
OCLK high time at the pin, late edges            11.486 / 11.079 ns     slow / fast, 11.25 +-0.25
OCLK falling edge error                          +0.236 / -0.171 ns     slow / fast, limit 0.25
===============================================  =====================  =========================

The read is the grade's narrowest margin, and the SRAM clock pins are the
earliest CORE_CLK sinks without taking the skew past release 1.5's 0.502 ns.
OCLK's falling edge, led by 0.341 ns at the divider against release 1.5's
0.109 ns, comes 0.236 ns late at the slow corner and 0.171 ns early at the
fast corner, both within 0.25 ns, the slow corner with 0.014 ns to spare.
A trim buffer moves the slow corner by about 0.1 ns and the fast corner by
about 0.045 ns, so one buffer fewer in front of the inverter would leave
about 0.11 ns at the slow corner and 0.03 ns at the fast corner, a better
balance. That was measured only after the recorded run's flow had started,
and it stays an open item of the release, which the flow after it takes (section 10.6). The same database at 117.6 MHz has +1.003 ns of setup at the
slow corner and the hold slack above, in both modes at every corner.

10.9 RTL freeze, outline and release
------------------------------------

The grade's RTL is frozen from commit ``644d4ad``, whose one change is that
of section 10.3, after trial G3 met every class after the clock tree within
5% of the period (0.375 ns), reset release included. The outline follows
the rule of section 8.2 at that freeze: the standard cells of full run 27
fill 52.5% (784,964 um2) of the 1,495,220 um2 left free by the macros and
halos, within
one point of 52%, so release 1.5's die of 2662.1 um by 2160 um stays, with
its pad ring, pins, edges and pad order. Decaps, fill and the 960 spare
cells are not counted. Release 2.0 is commit ``bea223a``.

11 Memory self-test
===================

Release 2.1 adds a self-test of the ten SRAM macros, for production test and
for a periodic test in the field. It runs on CORE_CLK in ``func``, is
requested by a configuration packet and is reported in the status line, so
no pin, clock, mode or sign-off configuration is added. The die is new in
every layer, on release 2.0's pins, pad edges and pad order, and is judged at
both grades as release 2.0 is.

11.1 Structure
--------------

``rmsc_memtest`` sequences the test. Each SRAM wrapper holds a collar,
``rmsc_memtest_collar``, beside its macro, with the test address counter,
the write pattern and the compare, so only a few broadcast control bits
cross the die. The collar drives the macro's own test port (``A_BIST_*``),
and the functional address and data paths keep their timing. ``A_BIST_CLK``
is tied to the net of ``A_CLK``, so the macro's internal clock select sees
one clock and the SRAM clock advance of section 10.5 covers both pins.
``A_BIST_BM`` is all ones. Read data return through the wrapper's read
register, as on the functional port, and are compared in the cycle after it.

The table lists the broadcast signals. Each is a register in
``rmsc_memtest``.

======================  ===================================================
Signal                  Meaning
======================  ===================================================
``test_run``            the test window, the collars' clock enable
``test_port``           the macros are to take their test port
``op_valid``            an access this cycle
``op_write``            write (1) or read (0)
``op_value``            the word's expected or written value, 0 or 1
``op_background``       solid (0) or alternate (1) data background
``op_restart``          first access of a March element
``op_down``             the element counts addresses down
``op_step``             last access of the word: the address moves after it
``test_inject[9:0]``    one bit per macro, the compare inverts bit 0 of
                        its expected word
======================  ===================================================

A word of value v with background b holds v in its even bits and v XOR b in
its odd bits. ``A_BIST_EN`` comes from the collar's register ``port`` at the
pin, gated by ``test_mode``. It changes only with the macro idle for one
cycle before and one after the edge (section 11.3), and its path from the
register to the pin is bounded by ``set_max_delay`` because the macro's
Liberty has no check on the pin while its model switches clock, enables,
address and data on it directly. While ``test_mode`` is 1 every macro enable
of both ports (``A_MEN``, ``A_WEN``, ``A_REN`` and their test twins) and
``A_BIST_EN`` are 0, whatever the scan registers hold. The collars'
registers update only in the test window, on ``test_run``, so synthesis
gives them clock gates that stop them while the test is idle, and so do the
sequencer's March counters. The sequencer's state, request and status
registers change at requests, frame starts and the test's end as well.

11.2 Algorithm
--------------

The test is March C- with two data backgrounds, solid and alternate. The
table gives the elements, each run over every word of every macro in the
order shown, with the background solid first and alternate second.

=======  =========  =========================
Element  Addresses  Accesses per word
=======  =========  =========================
M0       up         write 0
M1       up         read 0, write 1
M2       up         read 1, write 0
M3       down       read 0, write 1
M4       down       read 1, write 0
M5       up         read 0
=======  =========  =========================

That is ten accesses a word. Every macro takes one access a cycle, all ten
in parallel (section 11.9 gives the grid figures that allow it), and each
element lasts 512 words for all macros. A 256x32 collar runs through its 256
words and is then idle until the next element starts. A read that differs
from the expected word in any bit sets the macro's sticky fail bit, which
the collar clears when the test begins. The 512x64 macros are tested over
all 64 bits, the four unused bits of the raw words included.

When ``MEM_TEST`` bits 7:4 name a macro (0 to 3 ``u_raw0`` to ``u_raw3``, 4
to 7 ``u_fused0`` to ``u_fused3``, 8 and 9 ``u_weight0`` and
``u_weight1``), that macro's compare inverts bit 0 of every expected word,
so its first read fails and exactly its fail bit is set. Values 10 to 15
name no macro. This tests the checker from the host and lets the bench
reach every fail path from the pins.

11.3 Cycle count
----------------

A test makes T = 2 x 10 x 512 = 10,240 accesses per 512x64 macro, one a
cycle. The table gives its cycles from the edge A at which the test starts.

===============================  ======================  ===========
Event                            Edge                    Cycles
===============================  ======================  ===========
test window opens, frames held   A                       
``A_BIST_EN`` rises              A + 1                   
first access at the macro pins   A + 2 to A + 3
last access at the macro pins    A + T + 1 to A + T + 2
``A_BIST_EN`` falls              A + T + 3               T + 2 high
last compare in a fail bit       A + T + 4
test window closes, result       A + T + 5               T + 5 open
===============================  ======================  ===========

At the full rate a test therefore holds the macros for 10,242 cycles on
``A_BIST_EN`` and holds frames off for 10,245 cycles, 76.8 us at speed grade
133 and 87.1 us at 117.6 MHz. The 512x64 macros see 10,240 accesses and the
256x32 macros 5,120.

11.4 Start and frames
---------------------

``MEM_TEST`` (interface datasheet, section 7) is an action. The commit
write of a good packet that writes 1 to bit 0 requests one test, and takes
bits 7:4 for it. A write of 0 to bit 0 does nothing. The request is taken at
the commit write whether or not a frame start defers the packet's other
writes. A request while a test waits or runs is ignored, with its bits 7:4.

A request never starts the test at once, because a packet may end as close
as 24 words before a frame start. The sequencer waits for the first frame
start after the request's write edge, then for the end of that frame's last
line-buffer access, and starts the test on the next edge. A frame start on
the write's own edge does not count. The last access of a frame is that of
its last flush row (pass H+3), whose only accesses are the fused reads. The
line buffers signal the end once the frame is closed, no row start is
pending in their delay line, and every row buffer has counted eight ticks
past the end of its row with no access in flight.

While the test waits for that end, a frame start makes the test wait for
the end of the new frame instead, and a reset of the input (``input_ok``
low, from either reset pin) returns it to waiting for a frame start, because
the frame it waited for is dropped. A frame start in the cycle in which the
test would start also makes it wait for the new frame. A test therefore
starts only after a blanking whose frame-start word comes at least 4L + W +
23 words after the word on which ``sen_lv`` rose for the frame's row
``WIN_HEIGHT``-1 (section 11.5). With the least vertical blanking of
interface datasheet section 4.1, five line periods, that needs a horizontal
blanking of at least 23 words. With
shorter ones the request waits, unseen in the status line, until a longer
blanking comes or ``rst_n`` clears it.

An input frame whose frame-start word reaches the core while the test
window is open is dropped whole. The core treats that frame start as if it
had not come: the line buffers take none of its lines, and there is no
output frame, no status line, no load of the shadow registers and no frame
number. The status collectors (error flags, good-packet count, commit
deferred) are neither copied nor cleared, so the next status line still
reports the packets of the blanking before the dropped frame, with those of
its own. Packets in the blanking while a test runs are parsed and committed
as at any other time. A frame-start word reaches the frame-start logic in
the cycle before the edge at which the status and shadow registers load. It
is dropped when the window is open in that cycle, that is when the edge is
one of A + 1 to A + T + 5, and kept from edge A + T + 6 on. A frame-start
word that reaches the core on the first cycle after the window closes
therefore starts a frame whose status line reports the test. Every kept
frame start counts in the frame number and copies and clears the status
collectors, also for a frame that carries no line and so gives no status
line of its own.

11.5 Least vertical blanking
----------------------------

Let L be the line period and W the window width in PCLK_IN cycles and
words, and r the ratio of the CORE_CLK period to the PCLK_IN period, 0.63131
at speed grade 133 and 0.63135 at 117.6 MHz, taken here as 0.6314 at most
and 0.6313 at least. Counted from the word on which ``sen_lv`` rose for the
frame's row ``WIN_HEIGHT``-1:

1. The last flush row starts 4L words later, whether the flush rows are the
   sensor's next four line starts or the chip's own (interface datasheet,
   section 4.2), and its line-start tick leaves the input FIFO 4.6 to 5.6
   core cycles after its edge (section 4.4). No flush line start of the
   chip comes later than 4L words after the start of the frame's last line,
   so a frame without lines that starts after that issues none.
2. The fused row buffer starts the pass 14 cycles after the tick and counts
   W + 3 + 8 ticks to the end of its row, one tick a word, so W + 11 words
   after the flush row's line-start word. The end is seen one cycle after
   the last of those ticks reaches the row buffer, and the test starts on
   the edge after that (edge A).
3. The window stays open for T + 5 cycles.
4. The next frame-start word reaches the frame-start logic 3.6 to 4.6 core
   cycles after its edge.

The next frame is therefore never dropped when its frame-start word comes at
least

    B = 4L + W + 12 + ceil((T + 32) r)

words after the start of row ``WIN_HEIGHT``-1, which includes 8 core cycles
of margin for the FIFO's phase. At the full rate B = 4L + W + 6,498. At
1920x1080, 30 frames/s and 2200 PCLK_IN cycles a line, B = 17,218 words
(7.83 line periods) against the 46 line periods from the start of row 1079
to the next frame start, so a frame that keeps the sensor timing of
interface datasheet section 4.1 loses nothing. By the same steps the test
starts between 4L + W + 24.0 and 4L + W + 24.6 words after the start of row
``WIN_HEIGHT``-1. A frame-start word that comes up to 4L + W + 21 words
after it starts its frame before the test, which then waits for the end of
that frame (section 11.4). One that comes from 4L + W + 23 up to 4L + W +
floor((T - 16) r) = 4L + W + 6,454 words after it reaches the core inside
the window and is dropped. Between 4L + W + 6,454 and B the outcome
depends on the phase of the clocks.

These counts hold for any ratio of the two clocks within 400 ppm of
nominal, with each clock within 200 ppm of its period (interface datasheet,
section 3.1). The ratio r then lies between 0.6310 and 0.6317, and both
bounds still hold through their margins. B needs 4L + W + 6,495 words at the
largest r, and every word up to 4L + W + 6,485 is dropped at the smallest.

The window spans 6,465 to 6,472 words, so every frame whose start word falls
in it is dropped, one at 1080p30 timing and several with short frames (four
or five for 64x16 frames of 80-word lines, 1,600 words a frame).

11.6 Result and status
----------------------

At the edge that closes the window the sequencer copies the ten fail bits
into its result and sets two flags: ended, which stays set until ``rst_n``,
and new, which the next frame start copies into the status line and clears.
A count of frames dropped for a test rises on each dropped frame start. At
every frame start that is not dropped, the status words are copied with the
other status fields, and the count restarts from 0.

=====  ===================================================================
Word   Content
=====  ===================================================================
9      bits 9:0 the fail bits of the last test that ended (bit 0 ``u_raw0``
       to bit 3 ``u_raw3``, bits 4 to 7 ``u_fused0`` to ``u_fused3``, bits 8
       and 9 ``u_weight0`` and ``u_weight1``), bit 10 a test has ended since
       ``rst_n``, bit 11 a test ended since the previous status line
10     frames dropped for a test since the previous status line, saturating
       at 4095
=====  ===================================================================

Bit 11 and word 10 cover the time since the previous kept frame start. For
frames that keep the sensor timing, each of which gives a status line, that
is the time since the previous status line. A kept frame start without lines
copies and clears them as well (section 11.4), so its frame takes them with
it and the next status line reads 0 there.

Both words read 0 until a test has run, and no vector of an earlier release
writes ``MEM_TEST``, so every earlier vector passes byte for byte.

11.7 Resets and events that meet
--------------------------------

``rst_n`` stops a test at once. It clears the request, the result, the
flags and the dropped count, and returns every macro to its functional port
through the collars' asynchronous reset. The macros' contents are then
undefined, which no frame reads, because border fill reads only rows of the
frame itself and the weight row above row 0 is masked. ``pclk_rst_n`` alone
does not stop or hold a test. It empties the input FIFO, and a test that
waits for the end of a frame goes back to waiting for a frame start. The
minimum reset length of section 2.2 covers the sequencer and the collars,
whose registers all reset asynchronously.

The table gives the outcome where two events meet on one cycle or on the
macros.

=================================================  ===========================
Events                                             Outcome
=================================================  ===========================
request write and frame start on one edge          the test waits for the
                                                   next frame start
request while a test waits or runs                 ignored, bits 7:4 included
two requests in one packet                         the first is taken, the
                                                   second ignored
request and a write of 0 to ``MEM_TEST`` later     the request stands, the
in the packet                                      exception to the later
                                                   write winning
request written on an edge up to A + T + 5         ignored, the test still
                                                   runs
request written from edge A + T + 6 on             taken
``input_ok`` low in the cycle the test would       no start, the test waits
start                                              for a frame start
dropped frame start while a packet line runs       packet dropped with bad
                                                   length, as at any frame
                                                   start
dropped frame start during a commit                the commit ends, no load
                                                   and no commit-deferred
                                                   flag, the packet applies
                                                   at the next kept frame
                                                   start
frame start while the test waits for a frame end   the test waits for the end
                                                   of the new frame
frame start on the cycle the test would start      the test waits for the end
                                                   of the new frame
frame start while the window is open               frame dropped, counted in
                                                   word 10
frame start on the first cycle after the window    frame processed, its status
                                                   line reports the test
packet commit while the window is open             committed as usual
``input_ok`` low while the test waits for a        the test waits for the next
frame end                                          frame start
``rst_n`` at any time                              test stopped, request and
                                                   result cleared
``pclk_rst_n`` while the window is open            the test runs on
request or frame start on the first cycle after    as at any other time,
either reset ends                                  from the reset state
functional access while the test port is           cannot occur, an RTL
selected                                           assertion in each collar
                                                   checks it
=================================================  ===========================

11.8 Floorplan and clocks
-------------------------

The collars stand beside the macros' pin edges, next to the read registers,
where the placer puts them by their connections. Synthesis keeps each
collar's registers apart (``flow/1_synth.tcl``): their inputs are the same
broadcast, and Yosys had merged the ten copies of each into one register
that would have driven the test port of every macro across the die.

The new logic adds 2,275 logic cells and 337 registers at synthesis, and
33,770 um2 of cell area (``flow/reports/1_synth_cells.txt`` of release 2.0
against release 2.1), so the outline is fixed again at 52% from the start,
by the rule of section 8.2. The core keeps its height, and its width grows by
the free area that the estimated cell area needs. The table gives the
figures.

==============================================  ====================  =====================
Figure                                          Value                 Source
==============================================  ====================  =====================
Cell area, final, release 2.0                   784,964 um2           full run 27
Cell area added, estimate                       about 45,000 um2      synthesis x 1.3
Free area at 52%                                about 1,596,000 um2
Core width                                      2040.5 um             from 1971.8 um
Die                                             2730.9 x 2160.0 um    from 2662.1 um
Cell area at global route                       832,035 um2           trial T2
Utilization at global route                     52.1%                 trial T2
==============================================  ====================  =====================

The pins, pad edges and pad order are release 2.0's. The north and south
edges hold 26 pad sites instead of 25, so ``flow/2_floorplan.tcl`` places
their pads again in the same order, ``core_clk`` still on the site over the
corridor, and the supply sources of the sign-off configurations are those of
the new ring (``scripts/supply_sources.tcl``).

The first trial on this outline (T1, ``runs/memtest-1.rst``) read the
congestion at the collars and the SRAM read path after the clock tree. Global
routing had no overflow, with the busiest GCells along the macros' pin edges
and in the corridor, as in release 2.0. The read path had +0.033 ns after
the tree and +0.002 ns at global route, the macros' test pins cost it
nothing, since they load neither ``A_DOUT`` nor the read registers' inputs,
and the collar cells did not move the read registers from their pins. The
shortfall against release 2.0 came from the clock. The tree had given
``A_CLK`` and ``A_BIST_CLK`` a leaf buffer each, trimmed apart, and
``u_raw0`` stood only 0.098 ns ahead of its read registers. Both pins now
share one leaf (``flow/clock_gates.tcl``) and the advance target is
0.18 ns, so the pins end 0.13 to 0.21 ns ahead (trial T2: +0.104 ns after
the tree, +0.088 ns at global route). The test port therefore stays on the
macros' own ``A_BIST_*`` pins, and the fallback of a select on the
functional pins was not built.

The core reset's release net is a designed tree (section 10.4), and the
divider's trim keeps both OCLK edges inside their budget (section 10.6).

The spare groups in the east strip cost clock power as first built. On the
east tap's net, their five leaf buffers, north of the tap's region and up
to 205 um from any leaf of the logic, made the builder stretch the whole
east tree: the tap's registers arrived 0.22 ns later on average than without
them, the other taps and most leaves were trimmed up to them, and the clock
network drew 28.92 mW against the 27.2 mW of section 10.1 (full run 32,
``runs/full-32.rst``). Those leaves now stay off the builder's nets and are
hung on the nearest builder net afterwards (section 6.1). On full run 32's
placement, the tree stage then balanced the taps to 2.782 ns with four
buffers, against 3.006 ns with ten, and trimmed the leaves with 1,776
buffers, against 2,384. The leaf trim takes the 80th percentile and a
tolerance of 0.10 ns, about one trim buffer's delay, in place of the 90th
and 0.08 ns, which leaves 1,206 trims and spreads the leaves over 0.165 ns
at the slow corner, against 0.131 ns (clock trials C1 to C3,
``runs/clock-power-3.rst``). The finished chip of full run 33 draws
26.08 mW in its clock network, with a CORE_CLK skew of 0.494 ns at the slow
corner (``runs/full-33-clock-power.rst``).

11.9 Power grid under the test
------------------------------

At the full rate every macro takes one access a cycle, five reads and five
writes a word. By the kit's typical Liberty the test port's mean access
energy is 74.46 pJ for a 512x64 macro and 29.73 pJ for a 256x32 macro, so
the ten macros draw 655.1 pJ a cycle, 87.35 mW at 133.33 MHz and 77.04 mW
at 117.6 MHz, against 0.86 mW in the workload. These macro figures rest on
the typical Liberty alone and are estimates.

``scripts/memtest_grid.py`` solves the static IR drop of both supplies with
that macro power and the rest of the core at its workload power, and judges
every grid shape against the LEF's DC current limits, as the workload check
does (``runs/memtest-grid-1.rst``). On release 2.0's grid the test put the
Metal1 rails of the west band, which ran out to the core ring with a via
stack at each end and fed the ring's current into the mesh, at 163.0% of
the limit at 133.33 MHz. Half the rate (112.4%) or two groups of macros
(106.8% and 118.0%) still passed it. The grid was therefore strengthened
and the test kept at the full rate:

* The Metal1 rails end at the core edge and take their current from the
  mesh alone.
* The TopMetal2 stripes stand at half TopMetal1's pitch, 37.8 um, 2.2 um
  wide. Wider TopMetal2 stripes (6.0 um, 23.0% under the test in full run
  29) need 5 um from any TopMetal2 shape along a 50 um run, which the strap
  between the weight macros does not leave.

No signal layer loses a track, since the TopMetal layers carry no signals
and the change removes via stacks rather than adding them. The
``memtest_grid`` step of ``make checks`` repeats the computation on the
release's final database at both grades and fails above the limit, and
section 11.10 gives its figures.

11.10 Results
-------------

Full run 33, ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean
checkout of ``d321086``, is the recorded run of release 2.1 and gives the
figures below at speed grade 133 (``runs/full-33.rst``). The sign-off
command gave SIGNOFF OPEN with 26 checks passed and the two ``tool:`` rows
of ``signoff/pending`` open, and the same database passed its eight timing
checks at 117.6 MHz. Full run 32, the run before it, missed the clock
network power with 28.92 mW (section 11.8).

==============================================  ===============================
Figure                                          Full run 33
==============================================  ===============================
Setup, slow / typical / fast                    +0.118 / +1.637 / +2.321 ns
Hold, slow / typical / fast                     +0.209 / +0.122 / +0.069 ns
Reset release tree                              258 buffers, 5 deep, latest
                                                clear pin 2.259 ns after the
                                                bypass mux (slow)
Recovery / removal on the tree                  +1.640 ns slow / +0.857 ns
                                                fast
``A_BIST_EN``, bounded path                     met at every corner
Window at the pins (bench)                      10,244 cycles, 10,245 within
                                                the tolerance of 2.6 cycles
Grid, workload / test at 133.33 / 117.6 MHz     17.5% / 39.0% / 34.4% of the
                                                current limit
IR drop under the test, 133.33 MHz              1.53% VDD, 1.29% VSS
Test power, 133.33 MHz (estimate)               87.35 mW in the macros,
                                                131.0 mW in all
Clock network power, workload, 133.33 MHz       26.08 mW, at most 27.2 mW
==============================================  ===============================

12 Production test
==================

Release 2.2 makes the logic testable on a tester: stuck-at patterns through
the five scan chains, the scan capture mode that they run in, its timing,
and observe registers on the macros' functional inputs, which neither scan
nor the memory self-test of section 11 reaches. No pin or function changes.
The observe registers add cells, so the die is new in every layer, on
release 2.1's pins, pad edges and pad order, with the outline fixed again at
52%.

12.1 Modes
----------

Every register is a scan register, and three modes are timed in sign-off at
every corner in both grades' configurations. The table gives the control
pins in each.

===========  =============  ===========  ====================================
Mode         ``test_mode``  ``scan_en``  Clock pins
===========  =============  ===========  ====================================
``func``     0              0            ``core_clk`` and ``pclk_in`` at the
                                         grade's frequencies
``shift``    1              1            both at 25 MHz
``capture``  1              0            one 25 MHz pulse on one pin a
                                         pattern, the other pin low
===========  =============  ===========  ====================================

In both test modes the clock muxes give the OCLK_Q registers, the divider
and the falling-edge registers the true CORE_CLK, the ``oclk`` pad forwards
``core_clk``, and the reset pins bypass the synchronizers and drive every
register's clear directly. In ``capture`` the clock gates follow their
functional enables, so ``capture`` times the functional paths under the
test-mode clocks. Every macro enable of both ports is 0 while ``test_mode``
is 1 (section 11.1). In ``func`` every ``scan_out`` pin holds 0, since its
gate with ``test_mode`` stands ahead of its pad (section 13.3).

The table gives each pin's role in the two test modes.

======================  ================================  ================================
Pin                     ``shift``                         ``capture``
======================  ================================  ================================
``core_clk``            shift clock, chains 0 to 3        one pulse in a CORE_CLK pattern
``pclk_in``             shift clock, chain 4              one pulse in a PCLK_IN pattern
``rst_n``               held high                         held high, pulsed low only in
                                                          the reset patterns
``pclk_rst_n``          held high                         the same
``scan_in[4:0]``        chain inputs                      held low
``scan_out[4:0]``       chain outputs, each through its   not strobed
                        gate with ``test_mode``
``sen_data[11:0]``,     not used                          pattern inputs
``sen_lv``, ``sen_fv``
``ser_data[11:0]``,     follow the output banks           strobed outputs
``ser_lv``, ``ser_fv``
``oclk``                follows ``core_clk``              strobed, low
======================  ================================  ================================

12.2 Tester cycle
-----------------

Every vector lasts 40 ns. The tester drives every input from 0 ns, strobes
every output at 15 ns, and a clock pin that pulses rises at 20 ns and falls
at 30 ns. A pattern runs in this order:

1. Load: ``scan_en`` rises in a vector with both clocks low, then one
   vector for each register of the longest chain (1,793) pulses both
   clocks, applying one bit to every ``scan_in`` and strobing every
   ``scan_out`` before its pulse. The unload of the
   previous pattern is compared in the same vectors.
2. ``scan_en`` falls and the 14 sensor pins take the pattern's values, in
   one vector with both clocks low, whose strobe compares the 15 serializer
   pins.
3. One capture pulse on the pattern's clock pin, in a vector of its own.
4. The next load unloads the captured values.

The locked limits give ``capture`` no port budget, so
``constraints/capture.sdc`` bounds the tester's pins instead, as the table
gives. The scan pins keep the budgets of interface datasheet 3.4 in
``shift``.

===============================  ==========================================
Pins                             Bound in ``capture``
===============================  ==========================================
``sen_*``, ``scan_in[4:0]``      20 ns from the pin to the register, the
                                 time from the inputs to the pulse
``ser_*``, ``scan_out[4:0]``     20 ns from the register's clock pin to the
                                 pin, inside the 35 ns from the pulse of
                                 the vector before to the strobe
``rst_n``, ``pclk_rst_n``        static through the pattern, bounded to
                                 40 ns, no removal check
``test_mode``, ``scan_en``       held by case analysis, changed only in
                                 vectors in which no clock pulses
===============================  ==========================================

A chain shorter than the longest takes padding bits first and gives its
content first, so every chain's data lines up with the vectors of the load.

12.3 Patterns
-------------

Patterns are generated per capture domain. In a CORE_CLK pattern
``pclk_in`` does not pulse, so the PCLK_IN registers hold their loaded
values: their outputs are inputs of the pattern and their inputs are not
observed, and the other way round in a PCLK_IN pattern. A crossing between
the domains therefore never launches and captures in one pattern, and in
``capture`` the crossings keep the bound of the other modes
(``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``).
The protocol check of the pattern simulation (section 12.7) holds every
vector of the file to this rule, and the simulation runs every pattern on
the final netlist.

The file starts with the chain test, which loads 0011 repeated into every
chain and unloads it without a capture. The CORE_CLK and PCLK_IN patterns
follow. Two reset patterns always close the file. Each loads ones into
every register, keeps both clocks low, pulses ``rst_n`` low for one vector
(``pclk_rst_n`` in the second) and unloads, so the bypassed reset nets and
every register's clear pin are tested. Registers without a reset keep
their one. The reset pin rises at the start of the vector after the pulse,
and the unload's first shift pulse comes 100 ns later, after that vector
and the unload's own vector without a pulse, against the 40 ns to which
``constraints/capture.sdc`` bounds the reset paths.

``make pattern-sim`` holds every vector of the file to this protocol. The
control pins (``scan_en``, ``test_mode`` and both resets) change only in
vectors without a pulse, at most one clock pin pulses while ``scan_en`` is
low, and no clock pulses while ``test_mode`` is low or a reset is held.
The crossing and reset exceptions of ``capture`` rest on these rules.

12.4 ATPG view
--------------

The generator sees the combinational logic of the final netlist. Every scan
register is cut into an input (its output) and an output (the value it
captures), and each SRAM macro is a black box whose outputs are unknown and
whose inputs are not observed. A register behind a clock gate captures
``(E | TE) ? D : Q``, because the gate's latch decides before the single
pulse whether the register is clocked. Without this, a gate whose enable is
a pixel valid would be closed in about half the patterns, the registers
behind it would keep their loaded values, and about half their bits would
mismatch on every good die. The view holds ``test_mode`` at 1, ``scan_en``
at 0 and both resets high. A register's domain is found by tracing its
clock pin back to ``core_clk`` or ``pclk_in`` with ``test_mode`` at 1.

The view is written by ``scripts/atpg/`` from the final netlist and the
kit's Liberty functions, and the generator is ``quaigh``, a SAT-based
generator, which leaves every fault of its view detected or proven
redundant. Expected values come from a three-valued simulation of the
netlist. A bit is masked (X) where that simulation gives an unknown, and
every register whose capture can see a macro output is masked in every
pattern, although the simulation knows about 2% of their values, because
the generator does not observe them.

12.5 Faults and coverage
------------------------

The fault list is stuck-at 0 and stuck-at 1 on every pin of every logic
cell of the final netlist, uncollapsed. Spare, fill, decap, tap, antenna
and tie cells are a class of their own, outside both figures. The table
gives the classes.

=====  =====================  ================================================
Class  Name                   Faults
=====  =====================  ================================================
DT     detected               detected by a capture or reset pattern in fault
                              simulation
DC     detected, chain test   on the serial path, the scan enable, the
                              clock pins and the clock tree, detected by
                              fault simulation of the shift
UT     untestable             on a tied net, with no observable load, or
                              proven redundant with every input free
AU     ATPG-untestable        testable only with ``test_mode``, ``scan_en``,
                              a reset or a macro free
UD     undetected             testable in ``capture`` but not detected
AB     aborted                left undecided by the solver's conflict limit
NC     not counted            spare, fill, decap, tap, antenna and tie cells
=====  =====================  ================================================

Test coverage is (DT + DC) / (all - UT), so ATPG-untestable faults count
against it. Fault coverage is (DT + DC) / all. The target is at least 98%
test coverage of stuck-at faults.

12.6 Observe registers
----------------------

No pattern reaches the functional inputs of the ten macros: the macros are
black boxes to the generator, ``test_mode`` holds their enables at 0, and
the memory self-test drives the test port. A stuck address bit there would
make every address with that bit set alias onto another word in the field.
Each SRAM wrapper therefore holds ``rmsc_observe``, observe-only scan
registers fed by XOR trees of its macro's functional address, data and
enable signals, clocked with the wrapper and never gated. They load those
nets only and stay off the SRAM read path. Section 5.1 gives the groups and
the tap buffers at the pins, which leave no cell between a tap and its pin
(``scripts/check_taps.tcl`` in ``make checks``). The enables gated by
``test_mode`` into ``A_MEN``, ``A_WEN`` and ``A_REN`` stay unobserved.

12.7 Own checks
---------------

Two own checks run in ``make signoff``. ``make pattern-sim`` simulates
every pattern of the delivered file on the final netlist with the kit's
models, the chains loaded and compared in parallel at the capture cycle,
and a few patterns of each domain serially through every chain. A serial
pass of every pattern at gate level would take hours. ``make
pattern-faults`` injects a fixed random sample of at least 200 pin faults
into the final netlist, each simulated with a pattern that the coverage
accounting credits with detecting it, and each must fail. The bad inputs
are the file with one expected bit flipped and a fault that the generator
calls untestable. Both checks, the chain trace of ``make patterns`` and the
coverage accounting pass a chain's end through its scan output gate only
when the gate's other input comes from ``test_mode`` through buffers, and
refuse ``tests/cases/bad_atpg_scan_gate.tcl``, which moves that input to a
functional net. The STIL read-back refuses a load that leaves ``test_mode``
low (``tests/cases/bad_pattern_stil_test_mode.sed``).

12.8 Recorded run
-----------------

Full run 36 is the recorded run of release 2.2 (``runs/full-36.rst``). The
table gives its test figures against release 2.1 (full run 33, its
``capture`` figures read on its final database in ``runs/capture-1.rst``).
The trials that led to it are in ``runs/production-1.rst`` and
``runs/observe-taps-1.rst``.

==============================================  =====================  ======================
Figure                                          Release 2.1            Release 2.2, run 36
==============================================  =====================  ======================
Setup, ``capture``, slow / typical / fast       +18.093 / +18.817 /    +13.781 / +16.204 /
                                                +19.221 ns             +17.380 ns
Hold, ``capture``, slow / typical / fast        +0.284 / +0.157 /      +0.294 / +0.173 /
                                                +0.090 ns              +0.095 ns
Chains                                          1,764, 1,765, 1,765,   1,792, 1,792, 1,792,
                                                1,765 and 180          1,793 and 180
Patterns, CORE_CLK / PCLK_IN                    none                   4,154 / 75, with the
                                                                       chain test and 2 reset
                                                                       patterns
Test time at 25 MHz                             none                   304.1 ms, 7,602,464
                                                                       vectors
Test coverage / fault coverage                  none                   96.99% / 94.19%,
                                                                       target 98%
Pattern simulation                              none                   every pattern, 0
                                                                       mismatches
Observe registers, XOR cells, tap buffers       none                   110, 558, 648
Macro input setup, worst, slow                  +2.250 ns (``A_WEN``)  +2.520 ns (``A_WEN``)
``scan_en``, latest ``SCE`` pin, slow           33.2 ns (repair        3.740 ns (tree, 1,289
                                                chain, extracted)      buffers, placement
                                                                       parasitics)
OCLK fast falling edge, budget left             0.037 ns               0.051 ns
Clock network power, workload, 133.33 MHz       26.08 mW               24.16 mW, at most
                                                                       27.2 mW
==============================================  =====================  ======================

Release 2.1's macro input figure was read on its database built again from
its release commit, with the same script (``scripts/macro_inputs.tcl``,
which ``make macro-inputs`` runs).

13 Power
========

Release 2.3 lowers the chip's power at speed grade 133 with no change of
function, pin, clock, mode or grade. Its measure is the core energy per
1080p30 frame, and the scan outputs are quiet in operation.

13.1 Core power
---------------

The sign-off power check runs the locked workload on the final netlist at
the typical corner and gives the chip's power by group. Its macro group is
too low by an order of magnitude. The kit's Liberty puts each macro's access
energy on ``A_CLK`` under ``A_MEN & !A_WEN & A_REN`` (a read) and
``A_MEN & A_WEN & !A_REN`` (a write), and the timer evaluates those
conditions from each pin's static probability as if the pins were
independent, which gives the product of two small duties in place of the
access rate (``runs/power-account-1.rst``). The project therefore counts
the accesses. ``make macro-access`` runs the workload on the RTL with a
monitor bound to both macro kinds, counts each rising clock edge at which an
access condition of the functional port (on ``A_CLK``) or of the test port
(on ``A_BIST_CLK``) holds, and multiplies the counts by the energies that it
reads from the kit's typical Liberty. Both clock pins share one net, and an
edge counts for the port whose enables are high, so no access counts twice.
The table gives those energies.

===================================  =======  ========
Macro                                Read pJ  Write pJ
===================================  =======  ========
``RM_IHPSG13_1P_512x64_c2_bm_bist``   68.897    80.016
``RM_IHPSG13_1P_256x32_c2_bm_bist``   26.006    33.450
===================================  =======  ========

The counts are checked against the passes of section 4.1 and the word-0
reads of section 5 for every macro and frame, so any other access shows as a
mismatch. Core power is the command's chip power less its pad group, less its
own access energy of the macros (each access condition at the product of the
pins' duties, from the run's activity) and the entries below, plus the
counted access energy over the same span. The macros' other pins and leakage
stay in it. The pads' power follows the board load and the interface, and is
given beside it.

The configuration's ``[power] macro_mw`` entries add each kind's counted
access power over the whole workload less the command's own figure for it,
0.720 mW for each 512x64 and 0.202 mW for each 256x32 macro, so that the IR
solve and the current density check carry the macros' mean current. The
command counts the entries in its macro group and its total. One entry covers a kind, so
the raw and fused macros share the mean of their counts. ``make
power-account`` derives the entries again from each run and fails when the
configuration's differ by more than 0.01 mW, and ``make clock-power`` and
``make power-split`` add them to the instances' sum before comparing it
with the command's total.

An interior line draws more than the workload's mean, and its macros draw
their own counts rather than their kind's mean. ``make ir-interior``
(``scripts/ir_interior.py``) therefore solves the static IR drop of both
supplies and the current density once more at the interior line's currents.
Each instance takes its power from the interior window's sign-off run
(section 13.2), and each macro its own access power counted in that window,
in place of the command's figure for it. The supplies are fed at the
configuration's supply pads, and the limits are 3% per rail and the LEF's DC
current density, as for the workload.

13.2 Energy per frame
---------------------

The workload holds two frames of eight rows in about 31 line periods, so
flush rows and blanking weigh far more in it than in a 1080p30 stream. Each
class of line is therefore measured in a fixed window of one sensor line
period of the workload (``signoff/windows``), which is the same for every
release. A 1080p30 frame of 1,125 line periods of 29.630 us weights them by
the counts in the table. A window lasts the workload's line period of
26.135 us, so each line is priced as its window plus 3.495 us of blanking at
the idle window's power. The core energy per frame is the sum over the
classes, and the figure over the whole workload is given beside it.

=====================  =====  ===============================================
Class                  Lines  Window
=====================  =====  ===============================================
interior rows           1074  frame 1, pass 6 (input row 6, output row 2)
border rows                2  frame 1, pass 4 (input row 4, output row 0)
flush and extra lines      8  passes 1, 8 and 10 of frame 1, weighted 4, 2
                              and 2
idle blanking             41  one line period of blanking after frame 1,
                              from 700,000 ns
=====================  =====  ===============================================

Release 2.2 uses 1.9067 mJ a frame (``runs/power-account-1.rst``). Release
2.3 must use at most 90% of that, 1.7160 mJ, measured the same way.

13.3 Measures
-------------

The table gives the changes of release 2.3 and the reason for each from the
account of release 2.2.

==========================================  =============================================
Change                                      Reason
==========================================  =============================================
``scan_out`` gated by ``test_mode``         the pad of ``scan_out[4]`` followed a FIFO
(``rmsc_scan_gate``)                        pointer bit and drew 5.21 mW
read registers load after a read only       696 ungated registers that change in about 1%
                                            of the cycles, and their leaf buffers
observe registers load in test mode only    110 ungated registers that observe nothing in
                                            operation
compand stages load with a valid pixel      139 ungated registers, 99 of them quiet
gate copies and leaf groups packed          1,656 gate cells for 6,150 registers and 337
                                            leaf buffers for 1,244, fewer than four each
                                            on average, and each a sink of the builder
==========================================  =============================================

Each scan output passes an ``sg13g2_and2_1`` whose other input is
``test_mode``, placed beside the pad's buffer, so the pin holds 0 while
``test_mode`` is 0 whatever register ends the chain. In both test modes the
gate passes the chain, and its ``test_mode`` input stuck at 1 cannot be
tested. The read register of each SRAM wrapper loads in the cycle after an
edge that read through either port, the only edges on which ``A_DOUT``
changes, so in operation its contents are those of the ungated register in
every cycle. The functional read is taken from the wrapper's enable ahead of
the ``test_mode`` gate, so that scan can test it.
The observe registers hold in operation and load every capture in test
mode. The compand stages hold their last pixel between valid pixels, and
``out_pixel`` is read only with ``out_valid``. Each new enable becomes a
clock gate in synthesis, modelled in the test view as the others are.

The split of each clock gate into copies (section 7) now packs its registers
from the westmost sink left: a copy takes the nearest registers that keep
its group within 100 um, up to eight. Halving a group that spans more than
100 um, as before, left 451 of release 2.2's 1,656 gate cells with one or
two registers. The ungated registers' leaf groups are packed the same way.

13.4 Recorded run
-----------------

Full run 39 is the recorded run of release 2.3 (``runs/full-39.rst``). The
table gives its power figures against release 2.2's (full run 36), at the
typical corner on the locked workload.

=====================================  ===========  ===========
Figure                                 Release 2.2  Release 2.3
=====================================  ===========  ===========
Core energy per 1080p30 frame          1.9067 mJ    1.6685 mJ
Core power, whole workload             49.554 mW    42.431 mW
Clock network, 133.33 MHz              24.160 mW    20.597 mW
Pads, 133.33 MHz                       14.652 mW    9.412 mW
Core power, 117.6 MHz                  43.713 mW    37.431 mW
Ungated CORE_CLK registers             1,244        428
Gate cells after the split             1,656        1,383
Leaf trim buffers                      852          1,256
=====================================  ===========  ===========
