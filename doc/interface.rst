Interface
=========

``lyrebird_dprx`` takes four lanes of 128b/132b blocks from the receive PHY,
delivers pixel pairs on its pixel port and is controlled over AHB-Lite. The
ports, link format, pixel timing and registers below are everything that you
can see from outside the block, and they are given fully enough for you to
verify the block from them. The design behind them is described in
:doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``link_clk``
     - 1.000 ns
     - receive PHY, lane rate over 20
   * - ``pix_clk``, standard grade
     - 0.9567 ns
     - pixel PLL, half of 3,920 x 2,222 x 240 Hz (1.04523 GHz)
   * - ``pix_clk``, fast grade
     - 0.8695 ns
     - pixel PLL, half of 3,920 x 2,222 x 264 Hz (1.14975 GHz)
   * - ``ahb_hclk``
     - 2.000 ns
     - AHB fabric

The block has a standard and a fast speed grade on one layout, which differ
in ``pix_clk`` and in the V_TIMEOUT that you program (see Registers). The
``pix_clk`` periods above are the ones that each grade is timed for. The PLL
runs at the panel's rate given beside them (see Pixel port).

The three clocks are asynchronous to each other. ``link_clk`` must keep
running while ``phy_standby`` is high. In scan shift every clock runs at
5.000 ns.

Each domain has an active-low reset: ``link_rst_n``, ``pix_rst_n`` and
``ahb_hresetn``. ``link_rst_n`` and ``pix_rst_n`` may be asserted and released
at any time, and are synchronized inside the block by two flops, so a reset
takes effect only while its clock runs. Hold a reset for at least four cycles
of its clock. ``ahb_hresetn`` is released synchronously to ``ahb_hclk``, as
AHB-Lite requires.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``phy_rx_data``
     - in
     - 80
     - ``link_clk``
     - Lane n in bits 20n+19 to 20n. Bit 20n is first in time.
   * - ``phy_rx_valid``
     - in
     - 4
     - ``link_clk``
     - Lane n's 20 bits are valid in this cycle.
   * - ``phy_standby``
     - out
     - 1
     - ``link_clk``
     - The PHY may enter its low-power state.
   * - ``phy_block_lock``
     - out
     - 4
     - ``link_clk``
     - Lane n has 128b/132b block lock.
   * - ``pix_data``
     - out
     - 60
     - ``pix_clk``
     - Pixel pair. Bits 29 to 0 hold the left pixel, bits 59 to 30 the right one.
   * - ``pix_de``
     - out
     - 1
     - ``pix_clk``
     - Data enable, high for the 1,920 active cycles of an active line.
   * - ``pix_hsync``
     - out
     - 1
     - ``pix_clk``
     - Horizontal sync, active high.
   * - ``pix_vsync``
     - out
     - 1
     - ``pix_clk``
     - Vertical sync, active high.
   * - ``pix_replay``
     - out
     - 1
     - ``pix_clk``
     - High during Panel Replay and for a frame forced by the timeout. The
       pixel pipeline then shows its stored frame.
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - ``ahb_hclk``
     - AHB-Lite slave inputs (``ahb_haddr`` is 12 bits).
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 
     - ``ahb_hclk``
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - 1
     - ``ahb_hclk``
     - Level interrupt, asserted while any IRQ_STATUS bit is set with its IRQ_ENABLE bit.
   * - ``mbist_en``
     - in
     - 1
     - ``ahb_hclk``
     - BIST mode. Hold high for the whole test.
   * - ``mbist_start``
     - in
     - 1
     - ``ahb_hclk``
     - A rising edge while ``mbist_en`` is high starts the March C- test.
   * - ``mbist_done``
     - out
     - 1
     - ``ahb_hclk``
     - The test has ended. Rises 2,569 pixel cycles and up to 11 cycles of
       ``ahb_hclk`` after the edge of ``ahb_hclk`` that samples
       ``mbist_start`` high, stays high until ``mbist_en`` falls, and falls
       within two cycles of ``ahb_hclk`` after that. It then stays low until
       the run started by the next ``mbist_start`` ends, however short the
       time ``mbist_en`` is low.
   * - ``mbist_fail``
     - out
     - 18
     - ``ahb_hclk``
     - One bit per macro, valid while ``mbist_done`` is high, for the run
       that set it.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - 
     - Opens every clock gate and selects the SRAM read bypass. Low in
       functional and BIST use.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - 
     - Scan chains, one clock domain each (see :doc:`test_integration`).

PHY link format
---------------

Each lane carries 128b/132b blocks of 132 bits. The 4-bit sync header comes
first in time, followed by 128 payload bits, payload bit 0 first. A header of
1, 1, 0, 0 in time order marks a data block and 0, 0, 1, 1 a control block.
Any other header is invalid. Control block payload bits 7 to 0 give the
control type. Type 0xE1 is the alignment marker (ALIGN), which the source
sends on all four lanes at the same block index. Other control types are
ignored.

Block lock follows the usual sync-header state machine. While a lane hunts,
an invalid header slips the alignment by one bit, and 64 valid headers in a
row give lock. A locked lane counts invalid headers in consecutive windows
of 64 blocks from lock, and loses lock at the 16th in one window. Bits are
taken only in cycles with ``phy_rx_valid`` high.

On a locked lane the first block with an invalid header in a window is
taken as a data block. It is descrambled and passed on, so if it was a data
block, at most its four words are wrong and the lanes stay aligned. From the
second in the same window, the lane drops its data blocks until its next
ALIGN, which costs an alignment (see Lane front end in :doc:`specification`).
An invalid header on a control block costs the alignment too: on an ALIGN
block at once, and on a control block of another type at the lane's next
ALIGN, which the lane reaches a block behind the others, so the words up to
it can be wrong.

Data block payloads are scrambled by an additive LFSR per lane,
x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, seeded with 0x1DBFBC, 0x0607BB,
0x1EC760 and 0x18C0DB for lanes 0 to 3. For each payload bit in time order the
output is the input XOR s[22], and the state then shifts left by one with
s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1] entering at s[0]. The state carries
from one data block to the next and returns to the seed after every control
block.

The four lanes are aligned on ALIGN blocks. Lanes may be skewed by up to
``DESKEW_DEPTH`` - 2 blocks. Data block k of every lane carries 32-bit beats
that together form four 128-bit transport words. Lane n carries bits 32n+31
to 32n of each word, and beat j of the block is payload bits 32j+31 to 32j.

Transport words
~~~~~~~~~~~~~~~

Bits 127 to 120 of a transport word are its tag. The payload is bits 119 to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Tag
     - Name
     - Payload
   * - 0x00
     - FILL
     - Ignored.
   * - 0x01
     - VIDEO
     - Four 30-bit pixels, pixel k in bits 30k+29 to 30k, pixel 0 leftmost.
   * - 0x02
     - BE
     - Blanking end. VIDEO words of an active line follow. Bits 7 to 0 hold
       VB-ID.
   * - 0x03
     - BS
     - Blanking start, after the last VIDEO word of a line and once per line
       of vertical blanking. Bits 7 to 0 hold VB-ID.
   * - 0x08
     - SDP_HEADER
     - Bits 31 to 0 hold HB3 to HB0 (HB0 in bits 7 to 0), bits 38 to 32 the
       header ECC.
   * - 0x09
     - SDP_DATA
     - Bits 95 to 0 hold 12 data bytes (the lowest byte first), bits 103 to
       96 the ECC.

Other tags are counted as symbol errors and ignored. VB-ID bit 0 is the
vertical blanking flag and bit 3 means no video stream. The block does not
act on bit 3.

An active line is BE, exactly 960 VIDEO words (3,840 pixels) and BS. The
first BE after a BS with VB-ID bit 0 set starts a new frame. A frame needs at
least one line of vertical blanking. A line with more than 960 VIDEO words
loses the extra words, and a shorter one is not counted as buffered. Both
count a line error. A short line keeps its place in the frame and shows the
slot's old content in its missing words. Once a BE or BS has been seen since the lanes aligned, a
VIDEO word outside a line is dropped and counts one line error. Further
stray words before the next BE or BS add nothing to the count.

An SDP is an SDP_HEADER followed by two SDP_DATA words, 24 data bytes in
all. HB1 gives the type: 0x22 for Adaptive-Sync and 0x07 for Panel Replay.
Other types are ignored. Any other word between the three words aborts the
packet and counts a symbol error. Each SDP_DATA word outside a packet counts
one symbol error, so the data words after an aborted packet count too. The
two data words after an uncorrectable header are dropped with their packet
and count nothing.

SDP error correction
~~~~~~~~~~~~~~~~~~~~

The header (32 bits, 6 check bits) and each data word (96 bits, 7 check bits)
are protected by an extended Hamming code that corrects one error and detects
two. Codeword positions are numbered from 1. Check bit j sits at position
2^j, and the data bits fill the other positions in ascending order. Check bit
j is the XOR of the data bits whose position has bit j set. The ECC field
holds the check bits in its low bits and, above them, the parity P of all
data and check bits.

On receipt the syndrome is the XOR of the computed and received check bits,
and q is the parity of everything received. With q set, one error is
corrected and counted. With q clear and a non-zero syndrome the error is
uncorrectable, it is counted, and the packet is dropped.

Pixel port
----------

Every line, active or blank, lasts 1,960 pixel cycles: 16 cycles of
``pix_hsync``, 12 of back porch, 1,920 active and 12 of front porch. An active
line has ``pix_de`` high in its 1,920 active cycles and delivers 3,840 pixels,
two per cycle, in the order they arrived. A frame has V_ACTIVE active lines,
then 3 lines of front porch, 5 lines with ``pix_vsync`` high, back porch up to
V_TOTAL_MIN lines in all, and then the stretch.

The stretch lasts until the next frame's first line is buffered. That line
then starts at once, and the stretch line in progress ends short.
``pix_hsync`` is low for at least one cycle before the first active line's
sync pulse. The first active line's ``pix_hsync`` rises within 6 pixel cycles
of the frame's first line being buffered, synchronizer included. If the first
line is buffered before V_TOTAL_MIN lines have passed, the frame starts at
line V_TOTAL_MIN.

If the stretch reaches V_TIMEOUT lines, the raster starts a frame anyway.
That frame has ``pix_data`` at zero and normal syncs and ``pix_de``, and
``pix_replay`` is high for its V_TOTAL_MIN lines and low in the stretch after
them. It is counted in EVENTS. A frame that arrives before the raster is back
in its stretch is discarded, and the timeout is then counted from that
frame's arrival, so the source's next frame is shown if it comes within
V_TIMEOUT lines of the discarded one.

A line in which the reader fetches a word before the writer has written it
is an underrun, counted once per line. A line that finds no free slot, or
that reaches the writer short because words found the crossing FIFO full, is
an overflow and is dropped. An overflowed line is counted only as an
overflow, and the raster shows the slot's old content in its place. Both
counts are in LINE_ERRORS.

Within one frame the line buffer absorbs a source whose line rate is up to
417 ppm below the raster's. A ``pix_clk`` above its panel's rate shortens the
raster's line, so its offset counts against the same 417 ppm. Run
``pix_clk`` at the panel's rate, where a source 400 ppm slow or 400 ppm fast
is absorbed at both grades. At its timed period of 0.8695 ns the fast grade
would leave only 126 ppm to a slow source. The budget is derived in
:doc:`specification` under Raster and Adaptive-Sync.

Panel Replay
------------

A Panel Replay SDP with DB0 bit 0 set requests Panel Replay after the current
frame. ``phy_standby`` rises once that frame's last line has been received. A
request received in vertical blanking applies to the frame just received,
so ``phy_standby`` rises at once. A later Panel Replay SDP with DB0 bit 0
clear does not withdraw the request, which only a wake or a link reset
clears.
Replay mode starts once three conditions hold: the raster has shown the last
line and reached the stretch, the replay tracker is idle with the last band
written back to its table, and no new frame is waiting to start.
``pix_replay`` then rises, and ``pix_de``, ``pix_hsync`` and ``pix_vsync``
stay low. The line buffer, raster and replay tracker are clock gated.

A write of 1 to CTRL.WAKE is the wake event. It clears ``phy_standby`` and
the request and makes every lane hunt for block lock again. ``pix_replay``
falls and the raster resumes in its stretch until the source's next frame
is buffered. It restarts at line V_TOTAL_MIN of the stretch, so a frame is
forced V_TIMEOUT - V_TOTAL_MIN lines later unless one is buffered first. It
restarts the same way after a pixel reset or a BIST run.

The replay table is not kept across a pixel reset or a BIST run. When the
pixel reset ends or ``mbist_en`` falls, the tracker writes zeros to the
whole table (256 pixel cycles) before it answers a REPLAY_DATA read or lets
Panel Replay start. A request that still stands then starts Panel Replay
again on the cleared table, in which every region reads 0 with its update
flag clear until the next frame's band write-backs. The first frame after
the clear sets the update flag of every region whose CRC is not 0.

The clear gives a known table after any reset or test. March C- writes over
every word of both macros and leaves its own patterns there when it is
stopped early or meets a faulty bit, and a reset can cut a band's
write-back between its read and its write. A table kept across either
would hold CRCs of no frame.

Registers
---------

The registers sit on a 32-bit AHB-Lite slave with 12 address bits. Only word
transfers (``ahb_hsize`` = 2) to word-aligned addresses are supported, and any
other size gets an ERROR response. ERROR takes the usual two cycles. Reads
have one wait state, except REPLAY_DATA. Writes have none, except CTRL
writes (see Outcomes where requests meet). ``ahb_hreadyout`` is high from the
first rising edge of ``ahb_hclk`` at which ``ahb_hresetn`` is low until the
reset ends.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C594450
     - Block identifier.
   * - 0x004
     - CTRL
     - WO
     - 0
     - Bit 0 WAKE: 1 is the wake event. Bit 1 RELOCK: 1 makes every lane hunt
       again. Reads return 0. A write can take wait states (see below).
   * - 0x008
     - STATUS
     - RO
     - 
     - Bits 3 to 0 block lock, 4 lanes aligned, 5 ``phy_standby``, 6 Panel
       Replay requested, 7 ``pix_replay``, 8 link domain in reset, 9 pixel
       domain in reset, 10 BIST running.
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - Bit 0 Adaptive-Sync SDP, 1 Panel Replay SDP, 2 ECC corrected, 3 ECC
       uncorrectable, 4 alignment lost, 5 underrun, 6 overflow, 7 timeout, 8
       parity error, 9 BIST done, 10 frame measured, 11 Panel Replay entered,
       12 Panel Replay ended.
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 12 to 0, the same bits as IRQ_STATUS.
   * - 0x014
     - V_ACTIVE
     - RW
     - 2160
     - Bits 13 to 0, active lines per frame.
   * - 0x018
     - V_TOTAL_MIN
     - RW
     - 2218
     - Bits 13 to 0, shortest raster frame in lines. Must be at least
       V_ACTIVE + 8.
   * - 0x01C
     - V_TIMEOUT
     - RW
     - 11120
     - Bits 13 to 0, frame length at which a frame is forced. The reset
       value is the standard grade's (see the values by grade below).
   * - 0x020
     - VBLANK_LINES
     - RO
     - 0
     - Bits 13 to 0, the vertical blanking of the last frame in lines, as the
       source sent it: the BS words with VB-ID bit 0 set that do not end an
       active line.
   * - 0x024
     - AS_SDP0
     - RO
     - 0
     - DB3 to DB0 of the last good Adaptive-Sync SDP (DB0 in bits 7 to 0).
   * - 0x028
     - AS_SDP1
     - RO
     - 0
     - DB7 to DB4 of the last good Adaptive-Sync SDP.
   * - 0x02C
     - PR_SDP0
     - RO
     - 0
     - DB3 to DB0 of the last good Panel Replay SDP.
   * - 0x030
     - ECC_COUNT
     - RO
     - 0
     - Bits 15 to 0 corrected errors, bits 31 to 16 uncorrectable ones.
   * - 0x034
     - LINE_ERRORS
     - RO
     - 0
     - Bits 15 to 0 underruns, bits 31 to 16 overflows.
   * - 0x038
     - EVENTS
     - RO
     - 0
     - Bits 15 to 0 timeouts, bits 31 to 16 parity errors, one per word
       read with a parity error (a word never written since power-up can
       count too).
   * - 0x03C
     - BIST_STATUS
     - RO
     - 0
     - Bit 0 done, bit 1 running, bit 2 any macro failed. Reads 0 while
       ``mbist_en`` is low, and from then on reports only the run started
       by the next ``mbist_start``.
   * - 0x040
     - BIST_FAIL
     - RO
     - 0
     - Bits 17 to 0, one per macro (see :doc:`test_integration`), for the
       same run as BIST_STATUS.
   * - 0x044
     - REPLAY_INDEX
     - RW
     - 0
     - Bits 9 to 0, region index, band x 30 + column (0 to 1,019).
   * - 0x048
     - REPLAY_DATA
     - RO
     - 
     - Bits 15 to 0 the stored CRC, bit 16 the update flag of region
       REPLAY_INDEX. Regions 1,020 to 1,023 read 0.
   * - 0x04C
     - ALIGN_LOSS
     - RO
     - 0
     - Bits 15 to 0 alignment losses, bits 31 to 16 line and symbol errors.
       A relock forced by WAKE or RELOCK counts as one alignment loss, and
       sets IRQ_STATUS bit 4, when the lanes were aligned, as they are at a
       wake if the PHY held its valid signals low in standby.
   * - 0x050
     - SDP_COUNT
     - RO
     - 0
     - Bits 7 to 0 good Adaptive-Sync SDPs, bits 15 to 8 good Panel Replay SDPs.

Unmapped addresses read 0 and ignore writes. Writes to read-only registers
are ignored. Error and event counts saturate at all ones. The SDP counts in
SDP_COUNT wrap at 256. An IRQ_STATUS bit is set when its SDP count changes
(bits 0 and 1), when its error or event count changes to a non-zero value
(bits 2 to 8), when BIST ends (bit 9), when a frame's vertical blanking is
measured (bit 10), or when ``pix_replay`` rises (bit 11) or falls (bit 12).
The packet that wraps an SDP count to zero sets its bit like any other, and
a reset sets neither bit 0 nor bit 1 (see SDP counts and resets).

Counts and SDP fields are copied from the link and pixel domains, so a
register can lag its event by a few cycles of both clocks. V_ACTIVE,
V_TOTAL_MIN and V_TIMEOUT are copied to the pixel domain, and the raster takes
new values at its next frame start.

The block comes in two speed grades from one layout, and the reset values are
the standard grade's panel timing. A fast-grade part must be programmed with
its own V_TIMEOUT after every AHB reset, because the reset returns it to
11120, which would force a frame in place of every 48 Hz frame at the fast
grade.

.. list-table::
   :header-rows: 1

   * - Register
     - Standard grade (``pix_clk`` 1.045 GHz, 240 Hz panel)
     - Fast grade (``pix_clk`` 1.150 GHz, 264 Hz panel)
   * - V_ACTIVE
     - 2160 (reset value)
     - 2160
   * - V_TOTAL_MIN
     - 2218 (reset value)
     - 2218
   * - V_TIMEOUT
     - 11120 (reset value)
     - 12232

Both timeouts are derived in :doc:`specification` under Raster and
Adaptive-Sync, from a 48 Hz frame with a source 400 ppm slow. No test
programs 12232 and runs a full 48 Hz frame. The testbench is at its limit
of 12 runs, and its runs program short frames, so the fast grade's value
rests on that derivation alone.

A REPLAY_DATA read waits for the replay tracker. The request crosses to the
pixel clock, the tracker reads the region's entry from its table macro in
three pixel cycles, and the answer crosses back, so the read's wait states
depend on the phase of the pixel clock against the AHB clock. A read takes
8 or 9 wait states at either grade, depending on that phase, during Panel
Replay too, where the request first opens the tracker's clock gate. During Panel Replay a read never takes
more than 10 wait states. Outside it a read can wait longer, because the tracker
serves the band-end write-back first and waits while it clears its table (see
below).

SDP counts and resets
~~~~~~~~~~~~~~~~~~~~~

Setting bit 0 or 1 of IRQ_STATUS on the packet that wraps its SDP count is
the register change of release 1.4. In earlier releases that packet set no
bit, so software that counted interrupts missed one Adaptive-Sync and one
Panel Replay SDP in 256.

The link domain sends its counts to the registers as a series of copies,
and it flags a count that differs from the copy last sent. Each reset is
arranged so that it sets neither bit 0 nor bit 1:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Outcome
   * - ``link_rst_n``
     - Both SDP counts are cleared, and the copy last sent is cleared
       before any copy is sent again, so no change is flagged. SDP_COUNT,
       AS_SDP0, AS_SDP1 and PR_SDP0 read 0 once the registers see the link
       domain in reset (see Reset of one domain).
   * - ``ahb_hresetn``
     - The counts are kept and the copy last sent is cleared, so the first
       copy after the reset is flagged as a change. The registers take that
       copy's values and ignore its flags, as they do for every count after
       an AHB reset. Until it arrives, a few cycles after the reset ends,
       SDP_COUNT and the SDP fields read 0.
   * - ``pix_rst_n``
     - Neither the counts nor their copy are touched.

The next good SDP of each kind after any of these resets sets its bit.

Panel Replay interrupts
~~~~~~~~~~~~~~~~~~~~~~~

Bits 11 and 12 of IRQ_STATUS and IRQ_ENABLE are the register change of
release 1.2. The registers see ``pix_replay`` through two flops on
``ahb_hclk``, the copy that STATUS bit 7 shows. Bit 11 is set when this copy
rises and bit 12 when it falls, at the third rising edge of ``ahb_hclk``
after ``pix_replay`` changes at the port, or at the fourth when the first
flop resolves late. ``irq`` follows an enabled bit one cycle later. Both
bits are cleared by a write of 1, like the others. A frame forced by the
timeout has ``pix_replay`` high as well, so it sets both bits too.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - AHB reset while ``pix_replay`` is high
     - The first sample after the registers leave reset only loads the copy
       and sets no bit, as the first copy of the counts sets none. The end
       of Panel Replay then sets bit 12.
   * - Pixel reset during Panel Replay
     - ``pix_replay`` falls, which sets bit 12. The link still requests
       Panel Replay, so it starts again once the replay tracker has cleared
       its table (256 pixel cycles), and sets bit 11.
   * - Link reset during Panel Replay
     - The request is dropped, so ``pix_replay`` falls and sets bit 12.
       Panel Replay is not entered again.
   * - ``mbist_en`` rises during Panel Replay
     - ``pix_replay`` falls, which sets bit 12, and stays low while
       ``mbist_en`` is high. Once ``mbist_en`` falls, Panel Replay starts
       again after the table clear and sets bit 11.
   * - Write of 1 to bit 11 or 12 in the cycle in which its event sets it
     - The event wins, and the bit stays set. The other bits of the write
       are cleared.
   * - Bit 11 or 12 set with its IRQ_ENABLE bit set
     - ``irq`` rises one cycle later, and falls once the bit is cleared or
       disabled, unless another enabled bit is set. A disabled bit is set in
       IRQ_STATUS without ``irq``.

When the request and the other conditions already hold at the end of line
V_TOTAL_MIN - 1, Panel Replay starts with the stretch. ``pix_hsync`` is then
high for the first cycle of the stretch line alone, and ``pix_replay`` rises
in its second cycle. A wake takes effect in the link domain when
``phy_standby`` falls, and ``pix_replay`` falls at the fourth rising edge of
``pix_clk`` after that. Two of those edges carry the request through its
synchronizer, and replay mode and ``pix_replay`` are one register each.

A WAKE write can therefore reach the link domain as Panel Replay starts, or
still be crossing when the conditions for it come true. Replay mode then
starts all the same and ends at that fourth edge:

.. list-table::
   :header-rows: 1
   :widths: 34 34 16 16

   * - ``phy_standby`` falls before ``pix_replay`` would rise by
     - ``pix_replay`` is high for
     - Standard grade, at 0.9567 ns
     - Fast grade, at 0.8695 ns
   * - More than 3 pixel cycles
     - No time. Panel Replay is not entered.
     -
     -
   * - 2 to 3 pixel cycles
     - 1 pixel cycle
     - 0.957 ns
     - 0.870 ns
   * - 1 to 2 pixel cycles
     - 2 pixel cycles
     - 1.913 ns
     - 1.739 ns
   * - 0 to 1 pixel cycle
     - 3 pixel cycles
     - 2.870 ns
     - 2.609 ns

A link reset drops the request at the same point as a wake, and a pixel
reset can end Panel Replay one pixel cycle after it starts. No interval is
shorter than one pixel cycle, because ``pix_replay`` is a register on
``pix_clk``.

The shortest Panel Replay is therefore one pixel cycle (0.957 ns at the
standard grade and 0.870 ns at the fast grade), which is less than the 2.0 ns
AHB cycle that the two flops need to be sure of a sample. An interval of one
or two pixel cycles is reported by both bits if a rising edge of ``ahb_hclk``
falls within it, and by neither if it falls between two edges, but never by
one bit alone. Panel Replay of three pixel cycles (2.870 ns, or 2.609 ns at
the fast grade) or more is always reported by both bits. Bits 11 and 12
therefore come in pairs, and you can miss a pair that lasted less than
2.0 ns.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - IRQ_STATUS write of 1 and a new event on the same bit (0 to 12) in the
       same cycle
     - The event wins, and the bit stays set.
   * - REPLAY_DATA read and the band-end write-back of the same table word
     - A read served between the write-back's read and write of the word
       returns the old value. Otherwise the read returns the table's value.
       A read waits while the tracker clears its table after a pixel reset
       or a BIST run (256 pixel cycles).
   * - REPLAY_DATA read during Panel Replay
     - The read opens the tracker's clock gate and completes.
   * - REPLAY_DATA read while ``mbist_en`` is high, or while the pixel domain
       is in reset
     - ERROR at once, with no effect.
   * - REPLAY_DATA read already waiting when ``mbist_en`` rises or the pixel
       reset is asserted
     - ERROR after the wait states it has taken, or OKAY with its region's
       value if its answer came first. The next read answers for its own
       region.
   * - Line-buffer reader and writer on one macro in one cycle
     - The reader is served. The writer is served in the next cycle, which
       the reader never uses for the same macro.
   * - BIST and functional access to a macro
     - While ``mbist_en`` is high only BIST reaches the macros. The writer,
       reader, raster and replay tracker are held as in a pixel reset, and
       the pixel port is blank (``pix_de``, syncs and ``pix_replay`` low)
       within one AHB cycle and 4 pixel cycles of ``mbist_en`` rising.
       When ``mbist_en`` falls they restart as after a pixel reset. The
       tracker clears the replay table, and REPLAY_DATA reads return 0
       until the next frame's band write-backs.
   * - CTRL write with WAKE or RELOCK set while the link domain is in reset
     - One wait state, then ERROR, with no effect.
   * - CTRL write directly behind another CTRL write
     - One wait state, or 3 to 5 while an earlier WAKE or RELOCK is still
       crossing to the link domain, then OKAY. Each event takes effect once,
       in the order written.
   * - CTRL write with WAKE or RELOCK set just after the link domain leaves
       reset
     - ERROR while the registers still see the link domain in reset. After
       that, wait states until the link domain has seen the event crossing
       open again (up to 6 cycles), then OKAY.

The order is free between a register read and any counter update. The read
returns either the old or the new count.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset. The other
domains see a reset through its own two-flop synchronizer and then one on
their clock, so they see it two or three cycles of its clock and two or
three of theirs after the reset input falls, and as long after it rises. A
REPLAY_DATA read made in the first cycles after ``pix_rst_n`` falls
therefore waits and then gets ERROR.

Words cross between the domains in handshakes: the raster settings,
REPLAY_DATA requests and answers, the copies of the counts, and the wake and
relock events. A reset of either domain closes each of its handshakes. The
sending end keeps its word until the receiving end has seen it close, and is
cleared only then, so a word is taken whole or not at all and never as
zeros. The handshake opens again once both ends are out of reset, after two
or three cycles of each clock, and a transfer that needs it waits until
then.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``link_rst_n``
     - Every lane hunts for block lock, the lanes are unaligned, and the
       transport waits for the next frame start. ``phy_standby`` falls and
       the Panel Replay request is dropped. The crossing FIFO is flushed. The
       pixel side drops the partial frame and waits for the next frame mark,
       and lines that the raster does not find buffered count as underruns.
       ECC_COUNT, ALIGN_LOSS, VBLANK_LINES, SDP_COUNT and the SDP fields are
       cleared. CTRL writes that set WAKE or RELOCK get ERROR until the
       registers see the link domain out of reset.
   * - ``pix_rst_n``
     - The line buffer, raster, replay tracker and BIST sequencer are reset,
       and the pixel port is blank within 4 pixel cycles of ``pix_rst_n``
       falling. The raster restarts at line V_TOTAL_MIN of its stretch and
       runs on the reset values of V_TOTAL_MIN and V_TIMEOUT until its first
       frame starts, so with no source a frame is forced 8,902 lines
       (11,120 - 2,218) after the reset. LINE_ERRORS and EVENTS are
       cleared. The crossing FIFO is flushed and the link side waits for the
       next frame start. REPLAY_DATA reads get ERROR until the registers see
       the pixel domain out of reset.
   * - ``ahb_hresetn``
     - The registers return to their reset values, and the new values of
       V_ACTIVE, V_TOTAL_MIN and V_TIMEOUT are copied to the pixel domain.
       The link and pixel domains keep running, and no count is cleared. A transfer in the first cycle
       after ``ahb_hresetn`` rises is captured and completes with wait states
       once the registers are out of reset.
