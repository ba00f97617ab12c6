.. ============================================================================
.. interface.rst : pins, timing, packets, registers and resets
.. ============================================================================

================================
ribwort-rmsc interface datasheet
================================

1 Overview
==========

ribwort-rmsc receives a 1920x1080 Quad-Bayer sensor stream with two
interleaved exposures on a 12-bit parallel port clocked by the sensor's
PCLK_IN, fuses the exposures into a 16-bit linear image, remosaics it to
standard Bayer, compands it to 12 bits and sends it on a double-data-rate
parallel port with a forwarded clock to a serializer. Configuration reaches
the chip in-band, as packets in the sensor's vertical blanking. The chip has
no register read path; its state is reported in a status line at the head of
every output frame.

2 Pins
======

Every signal pin is the outside pin of an IHP I/O pad. The table lists the
signal pins.

==================  ====  =====  ==============================================
Pin                 Dir   Edge   Function
==================  ====  =====  ==============================================
``core_clk``        in    north  CORE_CLK, 133.33 MHz or 117.6 MHz core clock
``rst_n``           in    north  CORE_CLK domain reset, active low
``pclk_rst_n``      in    north  PCLK_IN domain reset, active low
``pclk_in``         in    west   PCLK_IN, sensor pixel clock, 84.18 MHz or 74.25 MHz
``sen_data[11:0]``  in    west   sensor pixel
``sen_lv``          in    west   sensor line valid
``sen_fv``          in    west   sensor frame valid
``oclk``            out   east   OCLK, forwarded output clock, CORE_CLK / 3
``ser_data[11:0]``  out   east   companded Bayer pixel
``ser_lv``          out   east   output line valid
``ser_fv``          out   east   output frame valid
``test_mode``       in    south  test mode, 0 in functional operation
``scan_en``         in    south  scan shift enable, 0 in functional operation
``scan_in[4:0]``    in    south  scan chain inputs, ignored while ``scan_en``
                                 is 0
``scan_out[4:0]``   out   south  scan chain outputs, 0 while ``test_mode`` is 0
==================  ====  =====  ==============================================

Core supply pads (VDD, VSS) stand on the north and south edges, I/O supply
pads (IOVDD, IOVSS) on all four edges, with two pairs on the east edge.

3 Clocks and timing
===================

3.1 Clocks
----------

The chip is sold in two speed grades of one die. Every functional clock
scales with the grade, and the table gives the clocks of each.

=========  ============  =============  ===========  =========================================
Clock      Grade 133     117.6 MHz      Uncertainty  Source
=========  ============  =============  ===========  =========================================
CORE_CLK   7.500 ns      8.503 ns       0.25 ns      pin ``core_clk``
PCLK_IN    11.880 ns     13.468 ns      0.40 ns      pin ``pclk_in``, asynchronous to CORE_CLK
OCLK       22.500 ns     25.510 ns      0.50 ns      pin ``oclk``, CORE_CLK divided by 3
=========  ============  =============  ===========  =========================================

Hold uncertainty is 0.05 ns on every clock. Speed grade 133 takes a sensor
clock of 84.18 MHz, which covers the same 1920x1080 array at 30 frames/s
with about 13% more line blanking, or a higher frame rate. PCLK_IN and
CORE_CLK must be paired as in the table, each within 200 ppm of its period.
Pixels leave at two thirds of the CORE_CLK rate, and the output FIFO holds
enough for a 1920-pixel row only at that ratio: a PCLK_IN 1% slow needs
about 18 more pixels at a row's start. A board built for release 1.5 with a
74.25 MHz sensor clock therefore runs either grade's die at 117.6 MHz, and
speed grade 133's clocks need an 84.18 MHz sensor.

OCLK rises on a CORE_CLK rising edge and falls 1.5 CORE_CLK periods later,
on a CORE_CLK falling edge. The ``core_clk`` pad passes the falling edge
about 0.6 ns later than the rising edge at the slow corner (0.25 ns at the
fast corner), which lengthens the high time of OCLK by that much, less what
the ``oclk`` pad's own slower rising edge takes back. The divider clocks its
falling-edge register ahead of its rising-edge registers to take part of it
back at the slow corner.

The outputs change on the edges of OCLK_Q, half a CORE_CLK period after each
OCLK edge at the earliest (section 3.5.2 gives the earliest change of each
pin). OCLK's falling edge and the rising bank's launch come from the same
divider register, so a late falling edge brings the falling bank's change
closer after that edge, and an early one brings the rising bank's change
closer to the rising edge before it. The table gives what either direction may
take from the serializer window of section 3.3, with T the CORE_CLK period.

====================================  ====================================  ===========  ===========
Falling edge of OCLK                  Budget                                Grade 133    117.6 MHz
====================================  ====================================  ===========  ===========
late or early, against the hold of    T/2 - 2.0 - 1.0 spread - 0.5          0.25 ns      0.75 ns
2.0 ns                                uncertainty
====================================  ====================================  ===========  ===========

The high time of OCLK at the ``oclk`` pin is 11.25 ns within 0.25 ns (a
duty cycle of 48.89% to 51.11%) at speed grade 133, and 12.755 ns within
0.75 ns (47.06% to 52.94%) at 117.6 MHz, at every corner and for the early
and the late arrival of both edges. The errors that the chip adds are the ``core_clk`` pad's later
falling edge, the ``oclk`` pad's slower rising edge, the divider's lead of
its falling-edge clock, and the two divider registers and the clock
inverter, the only cells that the two edges do not share. The chip's own port
check measures the high time at the pin for the late and the early arrival
of both edges, with the on-chip variation derate, and judges it at both
corners. Section 3.5 gives the measured figures.

3.2 Sensor port
---------------

``sen_data``, ``sen_lv`` and ``sen_fv`` are sampled on the rising edge of
``pclk_in``. At the pins they must be valid from 3.0 ns before to 3.0 ns after
that edge. The chip's own data-minus-clock spread across the 14 inputs is at
most 0.8 ns, for input edges of 1 ns (10% to 90%) or faster.

3.3 Serializer port
-------------------

One pixel leaves on every OCLK edge, rising and falling. ``ser_data``,
``ser_lv`` and ``ser_fv`` are valid from 3.5 ns before to 2.0 ns after each
OCLK edge at the pins, into 10 pF. They change half a CORE_CLK period
(3.75 ns at speed grade 133, 4.25 ns at 117.6 MHz) after the OCLK edge that
ends their previous slot, and the 14 outputs switch within 1.0 ns of each
other.

3.4 Scan
--------

In scan shift ``test_mode`` and ``scan_en`` are 1 and both clock pins run at
25 MHz. OCLK then follows ``core_clk``. Chains 0 to 3 shift on CORE_CLK and
chain 4 on PCLK_IN. Every register of the design is on a chain, the 110
observe registers of the macros' inputs included, and the unused spare
registers are on none. The table gives the chains of release 2.2 (full run
36). Release 2.1 held 1,764 or 1,765 registers on each CORE_CLK
chain, release 2.0 1,680 or 1,681.

=====  =========  =========  ==============  ===============
Chain  Clock      Registers  ``scan_in``     ``scan_out``
=====  =========  =========  ==============  ===============
0      CORE_CLK   1,792      ``scan_in[0]``  ``scan_out[0]``
1      CORE_CLK   1,792      ``scan_in[1]``  ``scan_out[1]``
2      CORE_CLK   1,792      ``scan_in[2]``  ``scan_out[2]``
3      CORE_CLK   1,793      ``scan_in[3]``  ``scan_out[3]``
4      PCLK_IN    180        ``scan_in[4]``  ``scan_out[4]``
=====  =========  =========  ==============  ===============

``scan_in`` is sampled on
the rising edge of its chain's clock and ``scan_out`` changes after the rising
edge. The registers that capture on a falling edge in functional operation
receive the true clock in test mode, so they shift on the rising edge too.

The scan pins are timed at 25 MHz (40 ns) against the rising edge of their
chain's clock at its pin, as the table gives.

==========================  ==============================================
Pin                         Budget at the pin
==========================  ==============================================
``scan_in[3:0]``            settled 20 ns before and held 5 ns after each
                            ``core_clk`` rising edge
``scan_in[4]``              the same against ``pclk_in``
``scan_out[3:0]``           changes 2 ns to 20 ns after each ``core_clk``
                            rising edge, into 10 pF
``scan_out[4]``             the same against ``pclk_in``
==========================  ==============================================

Full run 33 (release 2.1) meets every shift-mode path at all three
corners. The worst setup slack of the mode is +11.010 ns at the slow corner
and the worst hold slack +0.090 ns at the fast corner (sign-off command,
with extracted parasitics).

.. include:: interface_timing.rst

4 Sensor stream
===============

4.1 Frames and lines
--------------------

A frame starts at the first PCLK_IN cycle with ``sen_fv`` high after a cycle
with it low (the frame-start word). Within a frame every rising edge of
``sen_lv`` starts a line. The first ``WIN_HEIGHT`` lines of the frame are
rows 0 to ``WIN_HEIGHT``-1, and the first ``WIN_WIDTH`` words of each line,
counted from the word on which ``sen_lv`` rose, are its pixels 0 to
``WIN_WIDTH``-1. Further lines and words are ignored. ``sen_lv`` and
``sen_fv`` may rise on the same edge. ``sen_fv`` may fall while ``sen_lv`` is
still high once the last line's ``WIN_WIDTH`` words are in, and the rest of
that line is ignored.

The pixel array is Quad-Bayer. The 2x2 cell with its top left pixel at row
2i, column 2j has the colour R for (i, j) both even, B for both odd, and G
otherwise. Pixel (y, x) holds the long exposure when y + x is even and the
short one when it is odd.

The sensor timing must keep to the rules in the table.

======================================  ======================================
Rule                                    Value
======================================  ======================================
``WIN_WIDTH``                           16 to 1920, a multiple of 4
``WIN_HEIGHT``                          8 to 4092, a multiple of 4
``sen_lv`` high in a row                at least ``WIN_WIDTH`` words
horizontal blanking                     at least 16 PCLK_IN cycles
line period                             equal for all lines of a frame,
                                        at most 4095 PCLK_IN cycles
``sen_fv`` fall                         within one line period after the
                                        start of the last line
vertical blanking                       at least 5 line periods of the frame
                                        that ends, from the start of its last
                                        line to the next frame start
======================================  ======================================

A frame that breaks these rules gives unspecified pixels but never stops the
chip: the next frame that keeps them is processed and framed correctly. Its
status line starts on time and ``ser_fv`` is low before it, whatever output
of the previous frame was still pending. A line of that output still running
six CORE_CLK cycles before the next line is due is cut short.

4.2 Flush rows
--------------

After the last row of a frame the chip needs four more line starts to finish
the last output rows. They are the next four line starts of the sensor when
the frame holds more than ``WIN_HEIGHT`` lines. Otherwise the chip makes them
itself: it measures the line period in PCLK_IN cycles and, after ``sen_fv``
falls, issues four flush line starts at one, two, three and four line periods
after the start of the last line. Flush rows therefore keep the latency of
real rows.

5 Output stream
===============

Every output frame holds a status line followed by ``WIN_HEIGHT`` rows of
``WIN_WIDTH`` pixels. The rows are standard Bayer with R at (0, 0), G at
(0, 1) and (1, 0), and B at (1, 1). ``ser_fv`` rises with the first pixel of
the status line and falls with ``ser_lv`` in the slot after the last pixel of
row ``WIN_HEIGHT``-1. ``ser_lv`` is high during the ``WIN_WIDTH`` pixels of
each line and low between lines. ``ser_data`` is 0 while ``ser_lv`` is low. A
line starts on an OCLK edge of either polarity.

5.1 Fixed latency
-----------------

The first pixel of output row r is valid at an OCLK edge ``LINE_DELAY`` + 6
to ``LINE_DELAY`` + 8.1 CORE_CLK cycles after the rising edge of ``pclk_in``
that samples the start of input row r + 4, where rows past the last are
flush rows. The status line starts likewise after input row 3. With
``LINE_DELAY`` at most 241, every output row starts at most five input line
periods plus 250 CORE_CLK cycles after its centre input row r, and the
offset varies by at most 2 CORE_CLK cycles (15 ns at speed grade 133, 17 ns
at 117.6 MHz) over all rows and frames, within one OCLK period, at any phase
between PCLK_IN and CORE_CLK.

The output FIFO holds 136 pixels. A row of ``WIN_WIDTH`` pixels leaves at two
thirds of the CORE_CLK rate (88.9 Mpixel/s at speed grade 133, 78.4 Mpixel/s
at 117.6 MHz) while it is produced at the sensor's rate, so the reset value
of ``LINE_DELAY`` is chosen so that neither overflow nor underrun can occur
at any width up to 1920 (section 4 of the design specification derives it).
The figures of this section hold for any ratio of the two clocks within
400 ppm of nominal, with each clock within 200 ppm of its period.

5.2 Status line
---------------

The status line reports the frame that follows it. Its words bypass
companding. Words not listed are 0.

====  ============================================================
Word  Content
====  ============================================================
0     0x5A5, status line marker
1     frame number modulo 4096, counting every frame start that a
      memory test does not drop, 0 for the first frame after
      ``rst_n`` (``pclk_rst_n`` alone does not restart it)
2     flags: bit 0 bad signature, bit 1 bad CRC, bit 2 bad length, bit 3
      commit deferred (release 1.4 on)
3     good packets committed, saturating at 4095
4     ``WIN_WIDTH`` in force for this frame
5     ``WIN_HEIGHT`` in force for this frame
6     ``HDR_RATIO`` in force for this frame
7     ``LINE_DELAY`` in force for this frame
8     REMOSAIC_DIRS, the number of remosaic directions built in
9     memory test: bits 9:0 fail bits of the last test that ended,
      bit 10 a test has ended since ``rst_n``, bit 11 a test ended
      since the previous status line (release 2.1 on)
10    frames dropped for a memory test since the previous status line,
      saturating at 4095 (release 2.1 on)
====  ============================================================

Bits 0 to 2 of word 2 and the count in word 3 cover the packets whose end
was read after the previous frame start and up to this one, its frame-start
word included, and are then cleared. A packet line cut by the frame start
ends on that word. Word 3 counts good packets received, those that this
frame defers included.

Bit 3 of word 2, commit deferred, describes this frame start alone. It is 1
when a good packet missed this frame because its commit was part-way through
at the frame start or began on the frame-start word itself (section 6.3).
The bit is 0 otherwise, and ``rst_n`` clears it. In the part-way case every
packet waiting in the shadows misses the frame with it. In the other case
the frame still uses every earlier packet whose commit had ended. The packet
that sets the bit is counted in word 3 of the same status line. A dropped
packet starts no commit and never sets it. Releases before 1.4 read the bit
as 0, so a 1 marks a release 1.4 or later part and a 0 tells nothing of the
release.

6 Configuration packets
=======================

6.1 Format
----------

A packet is one line sent in vertical blanking, from a word on which
``sen_lv`` rises while ``sen_fv`` is low. It ends when ``sen_lv`` falls.
Packet lines of one blanking need at least one word with ``sen_lv`` low
between them. The 16-cycle horizontal blanking of section 4.1 applies to
image lines. The packet's 12-bit words are given in the table, where N is the
number of register writes.

==============  ==========================================================
Word            Content
==============  ==========================================================
0               signature 0xC5A
1               N, 1 to 8
2 + 3k          address of write k (k = 0 to N-1)
3 + 3k          data bits 23:12 of write k
4 + 3k          data bits 11:0 of write k
2 + 3N          CRC bits 15:8 in word bits 7:0, word bits 11:8 zero
3 + 3N          CRC bits 7:0 in word bits 7:0, word bits 11:8 zero
==============  ==========================================================

The CRC is CRC-16 with the polynomial x^16 + x^12 + x^5 + 1 (0x1021),
initial value 0xFFFF, no reflection and no final inversion. It covers words
0 to 1 + 3N, each fed most significant bit first, 12 bits a word.

6.2 Checks
----------

A packet is good when word 0 is the signature, N is 1 to 8, the line holds
exactly 4 + 3N words, and both CRC words match, their top four bits
included. Otherwise it is dropped whole and one error flag is set, chosen in
this order: bad signature (word 0), bad length (N out of range, the line
ending early or running long, or ``pclk_rst_n`` during the packet), bad CRC.
A line in vertical blanking whose first word is not the signature is dropped
with the bad signature flag. ``rst_n`` drops a packet in progress with no
flag.

6.3 Commit
----------

A good packet is staged whole and written to the shadow registers only after
its CRC has been checked, one write a CORE_CLK cycle in packet order, so a
later write to the same address wins. Writes to addresses not in the
register map are ignored, but such a packet is still good and still commits.
The commit begins on the CORE_CLK cycle that reads the word after the
packet's last word, and the commit of N writes ends at most 7 + N CORE_CLK
cycles after the PCLK_IN edge that samples the packet's last word, 15 cycles
for the longest packet. Two commits never overlap: a packet line holds at
least 7 words, about 11 CORE_CLK cycles, and the commit before it takes at
most 8.

Words are counted in PCLK_IN rising edges at the sensor port, blanking
included. The frame-start word is the first word sampled with ``sen_fv``
high. A packet that ends k words before it has its last word sampled k
edges earlier, so k = 1 is the word just before the frame start.

At each frame start the registers in force are loaded with the shadows as
they stood before that CORE_CLK edge. The load is left out when a commit is
part-way through, that is, it wrote a slot before the edge and still has a
slot to write on or after it. There is one set of shadows, and at that
moment it holds part of the newest packet, so nothing is loaded, the frame
keeps the set in force of the frame before, and every packet waiting in the
shadows takes effect together at the next frame start with no commit
part-way. A commit that begins on the frame-start edge has written nothing
before it, so the shadows loaded are whole and hold every earlier packet,
and the new packet waits. A commit whose last write falls on the
frame-start edge is part-way. In either case the load never takes part of a
packet.

The table gives what a frame uses, by where the last good packet before its
start ends. Earlier packets are those whose commit has ended, from the same
blanking or deferred at an earlier frame start.

===========================  ====================================  ==============  =====
Last good packet ends        Frame uses                            Packet used by  Bit 3
===========================  ====================================  ==============  =====
k = 24 or more               every good packet so far              this frame      0
k = 2 to 23, commit ended    every good packet so far              this frame      0
k = 2 to 23, commit          the set in force of the frame         a later frame   1
part-way                     before, without earlier packets
k = 1                        every earlier packet, without this    a later frame   1
                             one
===========================  ====================================  ==============  =====

A later frame is the next one, unless a commit is part-way at its start as
well. Between k = 2 and 23 the outcome depends on the packet's length and
the clocks' phase. By the commit bound above the commit has ended once k
PCLK_IN periods exceed 7 + N CORE_CLK periods with the ratio of the clocks
400 ppm off nominal, which is from k = 10 for N = 8. The datasheet
guarantees the outcome from k = 24, more than twice that distance.

``rst_n`` returns the shadows and the set in force to their reset values
and drops any packet waiting, so the first frame after it starts from the
reset values and from the packets of its own blanking. ``pclk_rst_n``
leaves the shadows, the set in force and any waiting packet as they are
(section 8.1). A packet line cut by the frame start is dropped with the bad
length flag and starts no commit (section 8.2).

This is the behaviour of every release. Until release 1.5 this section said
that a commit beginning on the frame-start word kept the whole set in force,
and the text has been corrected to the parts (design specification, section
9.5).

6.4 Host software
-----------------

Bit 3 and status words 4 to 7 tell the host what a frame used only for
``WIN_WIDTH``, ``WIN_HEIGHT``, ``HDR_RATIO`` and ``LINE_DELAY``. When bit 3
is 1 and the blanking held more than one good packet, the frame's other
registers are not known from the status line. Every waiting packet is in
force in the first later frame whose status line shows bit 3 as 0. A host
should therefore put the writes of one blanking into one packet of up to
eight writes and end its last packet at least 24 words, which is well inside
one line period, before ``sen_fv`` rises. The part-way case then never
arises, and a packet sent in one blanking is in force for the next frame.

7 Registers
===========

All registers are 24 bits wide at the packet; the bits not listed read as 0
and are ignored on write. The table gives the map with reset values.

=============  ============  =====  =======  =====================================
Address        Name          Bits   Reset    Function
=============  ============  =====  =======  =====================================
0x000          WIN_WIDTH     11:0   1920     pixels per row, bits 1:0 ignored
                                             and taken as 0
0x001          WIN_HEIGHT    11:0   1080     rows per frame, bits 1:0 ignored
                                             and taken as 0
0x002          HDR_RATIO     7:0    0x80     exposure ratio, unsigned 4.4
0x003          SAT_KNEE      11:0   3584     saturation knee
0x004          SAT_SHIFT     2:0    4        saturation ramp shift
0x005          MOTION_SHIFT  2:0    6        ghost weight shift
0x006          LINE_DELAY    11:0   220      output row delay in CORE_CLK
                                             cycles, 201 to 239 at every
                                             ``WIN_WIDTH``
0x008          MEM_TEST      7:0    --       memory test request, section 9
0x010 + s      COMPAND_s     11:0   512 s    companding knee s, s = 0 to 7
0x020 + i      NOISE_i       11:0   64+16 i  noise table entry i, i = 0 to 32
=============  ============  =====  =======  =====================================

The processing that these registers control is given in section 3 of the
design specification.

8 Resets
========

8.1 Behaviour
-------------

``rst_n`` asserts asynchronously, and ``pclk_rst_n`` on clock edges. Both
release through a two-register synchronizer in their own domain. Each must
stay low for at least 110 ns (eight PCLK_IN periods), which covers the other
domain's synchronizer.

``rst_n`` low resets the CORE_CLK domain: the registers in force and the
shadows return to their reset values, staged packets are dropped, the output
FIFO is emptied, and ``oclk`` and every ``ser_*`` output are held low. It also
empties the input FIFO through a synchronizer in the PCLK_IN domain, and the
sensor port ignores its inputs until both domains are out of reset.

``pclk_rst_n`` low reaches the CORE_CLK domain through a synchronizer there,
1 to 3 CORE_CLK cycles after the pin falls, and from that edge the core
takes no word and the input FIFO is empty. Words that reached the core
before that edge (4.6 to 5.6 CORE_CLK cycles after their PCLK_IN edge) are
taken as usual, and the words still in the input FIFO are lost with no flag.
A packet whose first word has reached the core and whose end has not is
dropped with the bad length flag. The pin resets the PCLK_IN domain (capture
registers, line period counter and flush timer) on the third or fourth
rising edge of ``pclk_in`` after it falls, once the core has stopped reading
the input FIFO. The registers in force and the shadows keep their values.

After either reset, alone or together, the chip drops the frame in progress.
Output lines in progress stop within four OCLK periods with ``ser_lv`` and
``ser_fv`` low, and the output stays idle until the status line of the first
frame that starts after both resets have been released.

The registers power up at unknown values. ``rst_n`` must be applied once
after power-up, alone or with ``pclk_rst_n``, and the chip then behaves as
after any other reset.

The PCLK_IN domain leaves reset on the second rising edge of ``pclk_in``
after the later of the two reset pins rises, so the sensor port accepts words
from the third rising edge on. A frame whose start word is sampled on that
edge or later is processed in full. A frame that started earlier is dropped,
because its first rows were not received. A packet line already running on
that edge is ignored, with no flag.

8.2 Requests that meet
----------------------

The table gives the outcome where two events meet on one resource.

==============================================  ===============================
Events                                          Outcome
==============================================  ===============================
two writes to one address in one packet         the later write wins
two good packets in one blanking                both committed, in order
good and bad packet in one blanking             good one committed, bad one
                                                dropped and flagged
frame start during a commit                     whole packet applies at a
                                                later frame start (section 6.3)
frame start during a packet line                packet dropped, bad length
``pclk_rst_n`` during a commit                  the commit completes
``rst_n`` during a commit                       all registers return to reset
``MEM_TEST`` request and frame start on one     the test follows the next
edge                                            frame (section 9.2)
``MEM_TEST`` request while a test waits or      ignored, its INJECT bits too
runs
two ``MEM_TEST`` writes in one packet           the first write of 1 to
                                                REQUEST is taken and later
                                                writes are ignored, the
                                                exception to the later write
                                                winning
frame start dropped during a packet line        packet dropped, bad length
frame start dropped during a commit             the packet applies at the next
                                                frame start that is kept
frame start while a memory test runs            frame dropped (section 9.2)
``rst_n`` during a memory test                  test stopped, no result
``pclk_rst_n`` during a memory test             the test runs on
==============================================  ===============================

9 Memory self-test
==================

9.1 Request
-----------

Release 2.1 tests its ten line-buffer SRAM macros with March C- over two data
backgrounds, solid and alternate bits, at production test and in the field.
A host requests a test by writing ``MEM_TEST`` in a configuration packet. The
table gives the register's bits.

=====  ===========  ==========================================================
Bits   Name         Function
=====  ===========  ==========================================================
0      REQUEST      1 requests one test at the packet's commit, 0 does nothing
7:4    INJECT       macro whose compare sees one expected bit inverted during
                    the requested test: 0 to 3 ``u_raw0`` to ``u_raw3``, 4 to
                    7 ``u_fused0`` to ``u_fused3``, 8 ``u_weight0``, 9
                    ``u_weight1``, 10 to 15 none
=====  ===========  ==========================================================

``MEM_TEST`` is not a shadow register. The request is taken when the packet
commits, even if a frame start defers the packet's other writes. A request
while a test waits or runs is ignored, its INJECT bits included. INJECT lets
the host see each fail bit set, as a test of the checker: a test with INJECT
naming macro m ends with exactly bit m of status word 9 set on a good part.

9.2 Frames
----------

The test never starts at the request. It starts after the last line-buffer
access of the first frame that starts after the request, which comes about
4 line periods plus ``WIN_WIDTH`` words after the word on which ``sen_lv``
rose for that frame's row ``WIN_HEIGHT``-1, and holds the macros for 10,245
CORE_CLK cycles (76.8 us at speed grade 133, 87.1 us at 117.6 MHz). An
input frame whose frame-start word reaches the core during the test is
dropped whole: no output frame and no status line, and the registers in
force, the frame number and the status collectors stay as they were, so the
next status line reports the packets of both blankings. Packets sent while
the test runs are committed as usual.

No frame is dropped when the vertical blanking, counted from the word on
which ``sen_lv`` rose for row ``WIN_HEIGHT``-1 to the next frame-start word,
is at least 4 L + ``WIN_WIDTH`` + 6,498 words, where L is the line period in
PCLK_IN cycles. At 1920x1080, 30 frames/s and 2200 cycles a line that is
17,218 words, 7.83 line periods, against the 46 line periods of the
standard timing. A frame whose start comes from 4 L + ``WIN_WIDTH`` + 23 up
to 4 L + ``WIN_WIDTH`` + 6,454 words after that word is always dropped, and
so is every further frame whose start falls in the test's 10,245 cycles
(6,465 to 6,472 words): one at 1080p30 timing, several with short frames. A
frame that starts up to 4 L + ``WIN_WIDTH`` + 21 words after that word is
processed, and the test waits for its end instead. The test therefore needs
one blanking of at least 4 L + ``WIN_WIDTH`` + 23 words, which with the least
vertical blanking of five line periods needs a horizontal blanking of at
least 23 words. Until such a blanking comes, the request waits and the
status line does not show it. The word counts of this section hold for any
ratio of the two clocks within 400 ppm of nominal, with each clock within
200 ppm of its period.

9.3 Result
----------

Status word 9 of the first status line after a test ends has bit 11 set,
bit 10 set, and in bits 9:0 one fail bit per macro, 0 for a pass. Bits 9:0
and bit 10 keep their values in later status lines, with bit 11 at 0, until
the next test ends or ``rst_n``. Status word 10 counts the frames dropped
for a test since the previous status line. A frame start without lines,
which breaks the timing of section 4.1, takes bit 11 and word 10 with it
when it is kept. A host running the field test therefore sends ``MEM_TEST`` = 0x0F1
(INJECT 15, REQUEST 1) in a packet that ends at least 24 words before frame
n starts, so that it commits before that frame start (section 6.4), keeps
the next blanking at the length above or accepts the dropped frames, and
reads words 9 and 10 in the status line of the first frame after the test.
A packet that ends later may commit after the frame start, and the test
then follows frame n + 1.
A tester can run the test with INJECT = 0 to 9 in turn to see each fail
path, and with 15 for the pass.

``rst_n`` stops a test at once, clears the request and the result and
leaves the macros' contents undefined, which no frame reads. ``pclk_rst_n``
alone does not stop a test.

10 Production test
==================

The logic is tested on a tester with stuck-at patterns through the five scan
chains of section 3.4, and the ten macros with the memory self-test of
section 9. ``make patterns`` writes the patterns as a hand-off view in STIL
(IEEE 1450), ``ribwort_rmsc.stil``, from the final netlist.

10.1 Pins
---------

The table gives the control pins in each mode.

===========  =============  ===========  =====================================
Mode         ``test_mode``  ``scan_en``  Clock pins
===========  =============  ===========  =====================================
Functional   0              0            at the grade's frequencies
Shift        1              1            both at 25 MHz
Capture      1              0            one pulse on one pin, the other low
===========  =============  ===========  =====================================

``rst_n`` and ``pclk_rst_n`` stay high through shift and capture, and are
pulsed low only in the two reset patterns, with both clocks low. In test
mode they clear the registers directly, past the synchronizers. ``scan_in``
is held low in capture. The sensor pins are the patterns' inputs and the
serializer pins and ``oclk`` their strobed outputs.

10.2 Cycle
----------

Every vector lasts 40 ns, as the table gives.

=====================================  =========================================
Event                                  Time in the vector
=====================================  =========================================
Every input applied                    0 ns
Every output strobed                   15 ns
Clock pulse, when the vector has one   rising at 20 ns, falling at 30 ns
=====================================  =========================================

A sensor pin is applied 20 ns before the ``pclk_in`` pulse and held
20 ns after it, and a serializer pin, into 10 pF, is valid at the strobe,
35 ns after the ``core_clk`` pulse of the vector before. ``scan_en``,
``test_mode``, ``rst_n`` and ``pclk_rst_n`` change only in vectors in which
no clock pulses, so each has at least 60 ns before the next pulse, and at
most one clock pin pulses while ``scan_en`` is low. A reset pin rises 100 ns
before the unload's first pulse. The scan
pins keep the budgets of section 3.4.

10.3 Patterns
-------------

Each pattern loads every chain with both clocks pulsing, one vector for each
register of the longest chain (1,793), drops ``scan_en`` and applies the sensor pins in one vector that strobes
the serializer pins, pulses one clock pin once, and is unloaded while the
next pattern loads. A chain shorter than the longest takes padding bits
first and gives its content first. The file opens with the chain test
(0011 repeated, unloaded without a capture), holds the CORE_CLK patterns and
then the PCLK_IN patterns, and ends with the two reset patterns: ones
loaded, one reset pin pulsed, and the unload. Every register whose capture
can see a macro output is X in the expected data of every pattern, and so
is every bit that the simulation of the netlist leaves unknown.
