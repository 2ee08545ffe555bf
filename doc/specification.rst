Lyrebird-DPRX specification
===========================

Lyrebird-DPRX is the link layer of a DisplayPort 2.1 receiver for a 4K 240 Hz
gaming-monitor scaler. It takes four UHBR20 lanes from the receive PHY on its
west edge, recovers 128b/132b blocks, aligns the lanes, parses the transport
stream and hands pixels to the pixel pipeline on its east edge, two 30-bit
pixels per pixel clock. Adaptive-Sync stretches each frame's vertical
blanking down to 48 Hz, and Panel Replay lets the link sleep while the panel
refreshes itself. The block is implemented in the ASAP7 PDK at a 1.0 GHz link
clock. What is seen at the ports and registers is specified in
:doc:`interface`.

The RTL was frozen at commit ``5d5cd28`` and has changed once since, at
``bab9f32``, for the failing test of row V1 in :doc:`design_review` (a
REPLAY_DATA read cut by an AHB reset during Panel Replay). The clock trees
and routing of both levels were built on it (runs r05 and r06). Release 1.2
added IRQ_STATUS and IRQ_ENABLE bits 11 and 12 as a functional ECO on
release 1.1's routed top, and release 1.3 takes that change into ``rtl/``
and its test into ``tb/`` and ``model/`` unchanged (commit ``3cc17fb``),
as commit ``4a25919`` does with release 1.4's SDP wrap change. Commit
``1bfb42a`` mends four function bugs, each shown by a test under ``tests/``:
the timeout after a discarded frame, a lone invalid sync header, the BIST
result after a short ``mbist_en`` low time, and the handshakes at a reset.
The RTL is frozen again from there. A later RTL change needs a reason from
a report, a review or a failing test, and its commit names that reason.

Levels and units
----------------

The design has two levels. The lane partition ``dprx_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``). The top level
``lyrebird_dprx`` holds everything else, including the 18 SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Function
   * - ``dprx_lane`` x 4
     - link
     - Gearbox from 20-bit words into 132-bit blocks, sync-header block lock
       and relock, descrambler, deskew FIFO of ``DESKEW_DEPTH`` blocks,
       serializer to 32-bit beats
   * - ``dprx_deskew``
     - link
     - Alignment of the four lanes on ALIGN blocks, merge of four beats into
       one 128-bit transport word, lane-loss handling
   * - ``dprx_transport``
     - link
     - Framing, control symbols, video and SDP words, measured vertical
       blanking, line count
   * - ``dprx_sdp``
     - link
     - Adaptive-Sync and Panel Replay SDPs with header and payload ECC
   * - ``dprx_link_ctrl``
     - link
     - Panel Replay request, ``phy_standby``, wake and relock
   * - ``dprx_pixel_fifo``
     - link to pixel
     - Flop FIFO of 8 words of four pixels with line and frame marks, Gray
       pointers, and the line count's Gray synchronizer
   * - ``dprx_line_buffer``
     - pixel
     - Line writer, bank rotation over 16 macros, parity, read select, pixel
       pair output
   * - ``dprx_raster``
     - pixel
     - Fixed horizontal timing, stretched vertical blanking, blanking
       decision, timeout frames
   * - ``dprx_replay_tracker``
     - pixel
     - CRC-16 and update flag per region, table in two macros
   * - ``dprx_mbist``
     - pixel
     - March C- sequencer and its broadcast pipeline
   * - ``dprx_pix_ctrl``
     - pixel
     - Panel Replay mode and the pixel-domain clock gates
   * - ``dprx_ahb``, ``dprx_regs``
     - AHB
     - AHB-Lite slave, registers, status shadows, interrupt, BIST port
   * - ``sram_256x128``, ``sram_256x64``
     - pixel
     - Macro wrappers with BIST select, compare, scan observation and read
       bypass

Synchronizers (``sync_2ff``), clock gates (``clock_gate``) and the
request and acknowledge crossing (``cdc_handshake``) are wrappers used
everywhere they are needed.

Data flow and rates
-------------------

Four lanes of 20 bits at 1 GHz carry 80 Gb/s. Of this, 128/132 is payload,
which is 77.6 Gb/s or 0.606 transport words of 128 bits per link cycle. Each
lane completes a 132-bit block every 6.6 link cycles, and the deskew merges
the four lanes' blocks into four transport words, one 32-bit beat of each
lane per word, which leave in four consecutive cycles. Words therefore come
in runs of four at one per cycle, and at 0.606 per cycle over any whole
number of blocks, which is the link's burst rate. A 4K frame of 30-bit
pixels at 240 Hz needs 3,840 x 2,160 x 30 x 240 = 59.7 Gb/s. The source
spreads each line over its line time, so video words arrive at about 0.51
per link cycle on average, and at the burst rate while the source sends
video alone.

The pixel port delivers two pixels per pixel cycle. The raster's line of
1,960 cycles at 0.9567 ns lasts 1.875 us, which equals the source's line time
at 2,222 lines and 240 Hz. The reader needs one 128-bit word every two pixel
cycles. The writer can take one word every pixel cycle, which drains the
crossing FIFO faster than the link fills it.

The same layout also serves a fast grade for 4K 264 Hz panels, and a part is
binned into its grade by test. The fast grade's pixel clock is half of
3,920 x 2,222 x 264 Hz, 1.14975 GHz (0.86975 ns), and the block is timed for
it at 1.150 GHz (0.8695 ns). Line times, clock offsets and timeouts of the
fast grade are derived from 1.14975 GHz, and its timing from 0.8695 ns. The
link clock is 1.0 GHz in both grades. At 264 Hz the video needs
3,840 x 2,160 x 30 x 264 = 65.7 Gb/s of the 77.6 Gb/s of payload, and video
words arrive at about 0.56 per link cycle on average (960 in a line of
1,704.7 link cycles). The raster's line of 1,960 cycles at 1.14975 GHz lasts
1,704.7 ns, which equals the source's line time at 2,222 lines and 264 Hz,
1/(2,222 x 264 Hz). The writer takes up to 1.15 words per ns, more than the
one word per ns of the link's runs of four, and still drains the crossing
FIFO faster than the link fills it.

Lane front end
--------------

Each lane's gearbox collects 20 bits per valid cycle and cuts 132-bit blocks
at the current alignment. The lock state machine tests one sync header per
block, slips by one bit on an invalid header while hunting, and declares lock
after 64 valid headers. It drops lock after 16 invalid headers within 64
blocks, on a RELOCK or WAKE, and after a link reset. The descrambler and the
deskew FIFO follow, and the FIFO's head block leaves as four 32-bit beats.

``dprx_deskew`` discards blocks until every lane presents an ALIGN block,
then pops the four lanes together. Lane skew up to ``DESKEW_DEPTH`` - 2 blocks
is absorbed in the lane FIFOs. A misaligned ALIGN, a lock loss or a FIFO
overflow returns the lanes to the unaligned state and is counted, except
while ``phy_standby`` is high. A relock forced by WAKE or RELOCK is a lock
loss, so it counts as one alignment loss and sets IRQ_STATUS bit 4 when the
lanes were aligned, as they are at a wake if the PHY held its valid signals
low in standby.

The lock state machine counts invalid headers in consecutive windows of 64
blocks from lock. On a locked lane the first block with an invalid header in
a window is taken as a data block and descrambled, because a lone bit error
in the header is the likely cause. If the block was a data block, the lane
stays in step with the other three and at most the block's four words are
wrong. A second invalid header in the same window is handled as a lost
block. The lane drops its data blocks until its next ALIGN, whose mismatch
realigns the lanes and counts an alignment loss, because a burst of invalid
headers more likely means lost bits. An invalid header on a control block
costs the alignment too: on an ALIGN block at once, and on a control block
of another type at the lane's next ALIGN, which the lane reaches a block
behind the others, so the words up to it can be wrong.

Line count and frame base
-------------------------

The transport counts lines whose 960th word has been pushed into the
crossing FIFO. The count is 14 bits, free-running, and is never cleared
between frames, so that every step is a single Gray-code change. Only a link
reset clears it, and after any reset the pixel side waits for a new frame mark
before it uses the count again. When the writer accepts a frame mark it
records the synchronized count as that frame's base. The number of buffered
lines of a frame is the count less its base.

Line buffer
-----------

Sixteen 256 x 128 macros form four line slots of four macros. Line n of a
frame goes to slot n mod 4, and word w of the line to macro w mod 4 of the slot
at address w div 4, so a line of 960 words uses 240 addresses of each of its
four macros. A word holds four pixels and eight even-parity bits, one per
15-bit half pixel. This is the bank rotation of single-port data memories
described in "A Highly-Parallel DSP Architecture for Image Recognition",
section 2.4, and the time-shared line memories of "Architecture of a High
Performance Image Processing System", section 3.1.

The macros are single port. The reader needs one cycle in two and fetches
one word ahead, so each read has a two-cycle window. It takes the first cycle
of the window unless the writer's staged word is for the same macro, and the
second otherwise. The writer takes the port in any cycle the reader leaves,
and a writer that meets the reader on one macro proceeds in the next cycle,
because the reader never uses the same macro in two cycles running. A slot
is written again only after its last read. Parity is checked only on cycles
that return read data, because a macro's output is undefined after a cycle
without a read.

The read path is the block's critical path. A read leaves the request
register, spends 218 ps in the macro, passes the wrapper's one bypass level
and the first read-select level in the macro channel, and is registered at
the east strip. The parity check and pair select take the next stage, and the
output register drives the port. The first pair of a word reaches the port
three or four cycles after the read request register, depending on the cycle
of its window, and the second pair four or five, within the limit of five.
The macros' clock pins are fed from an earlier point of the pixel tree than
the registers around them, so that the clock rather than delay buffers
covers the macros' 50 ps hold time. The lead is derived under Sizes and
margins.

Raster and Adaptive-Sync
------------------------

Every line has the fixed horizontal timing of :doc:`interface`. The vertical
blanking has a fixed front porch, sync and back porch, and then the stretch,
which lasts until the next frame's first line is buffered. The blanking
decision compares the raster's next line with the frame's buffered lines in a
single cycle. The decision's latency budget, from the link-side count
register to the first active line's ``pix_hsync``, is:

.. list-table::
   :header-rows: 1

   * - Pixel cycle
     - Stage
   * - 1
     - First synchronizer stage captures the changed Gray count
   * - 2
     - Second stage, Gray to binary
   * - 3
     - Buffered lines (count less base) registered
   * - 4
     - Compare registered (the decision)
   * - 5
     - Raster state at line start, ``pix_hsync`` forced low
   * - 6
     - ``pix_hsync`` rises

The timeout has a line counter of its own, which every frame start clears.
A frame that arrives in a forced frame, before the raster is back in its
stretch, is discarded, and its arrival clears the counter too. A source
whose period lies between V_TIMEOUT - V_TOTAL_MIN and V_TIMEOUT lines (a
48 Hz source is about 5.6 lines inside 11,120) then meets the raster in its
stretch with its next frame, where counting from the forced frame's start
would force the next frame 2 lines or so before it arrives, frame after
frame. Idle (a reset, Panel Replay or BIST) sets the counter to
V_TOTAL_MIN, so the first frame is forced V_TIMEOUT - V_TOTAL_MIN lines
after the raster restarts. The line counter stops in the stretch, where it
is no longer needed, so it cannot wrap.

The raster's shortest frame is 2,218 lines, four fewer than the source's
2,222, so that every frame waits in the stretch and the raster and source
resynchronize once a frame. Without that margin a source a few ppm faster than
the raster would drift out of the line buffer within a few frames.

Within a frame the four slots absorb 0.9 line of difference between the
source and the raster, which over the 2,160 active lines is a line-rate
difference of 0.9 / 2,160 = 417 ppm. This limits a source slower than the
raster, which underruns the reader once it falls 0.9 line behind. A pixel
clock above its panel's rate has the same effect, because it shortens the
raster's line. The pixel clock's offset above the panel's rate and the
source's offset below its nominal rate must therefore together stay within
417 ppm. The sign-off clocks are bounds for timing and run faster than the
panels' pixel clocks:

.. list-table::
   :header-rows: 1

   * - Grade
     - Panel's pixel clock
     - Sign-off period, offset above the panel's rate
     - Slowest source with the pixel clock at the sign-off period
   * - Standard
     - 1.04523 GHz, half of 3,920 x 2,222 x 240 Hz
     - 0.9567 ns, 30 ppm
     - 387 ppm slow
   * - Fast
     - 1.14975 GHz, half of 3,920 x 2,222 x 264 Hz
     - 0.8695 ns, 291 ppm (216 ppm at 1.150 GHz)
     - 126 ppm slow (201 ppm at 1.150 GHz)

The pixel clock must run at its panel's rate, where the 417 ppm cover a
source 400 ppm slow and leave 17 ppm for the pixel clock.

The testbench clocks the raster at the sign-off period and gives the
source's line in whole link cycles. At the standard grade the source's line
of 1,875 link cycles is 70 ppm fast of the raster's 1,960 x 0.9567 =
1,875.1 ns. The fast grade's copies of the testbench and model, which
``scripts/fast_bench.py`` writes, give the source a line of 1,704 link
cycles, 129 ppm fast of the raster's 1,960 x 0.8695 = 1,704.2 ns. Runs with
the source 400 ppm slow therefore put it 330 ppm slow of the raster at the
standard grade and 271 ppm slow at the fast grade, within the 417 ppm. Runs
with the source 400 ppm fast put it 470 and 529 ppm fast. Even at 529 ppm a
frame of 2,222 source lines lasts 2,220.8 raster lines, longer than the
raster's shortest frame of 2,218.

The timeout is set by the 48 Hz frame. At the standard grade a 48 Hz frame
lasts 1.04523 GHz / (48 x 1,960) = 11,110 lines, a source 400 ppm slow
stretches that by 4.4 lines, and the timeout of 11,120 lines leaves 5.6
lines of margin. At the fast grade the frame lasts
1.14975 GHz / (48 x 1,960) = 12,221 lines, a source 400 ppm slow stretches
it by 4.9 lines to 12,225.9, and the timeout of 12,232 lines leaves 6.1.
When the pixel clock's offset and the source's share the 417 ppm, the frame
lasts at most 11,114.6 and 12,226.1 lines, which still leaves 5.4 and 5.9
lines.

V_ACTIVE, V_TOTAL_MIN and V_TIMEOUT are registers whose reset values are the
standard grade's panel timing, so that one layout serves both grades.
V_ACTIVE and V_TOTAL_MIN are the same at the fast grade. A fast-grade part
must be programmed with a V_TIMEOUT of 12,232, because at 11,120 lines it
would force a frame in place of every frame slower than 52.8 Hz
(1.14975 GHz / (11,120 x 1,960)). The testbench programs shorter frames to
keep runs short. The horizontal timing is fixed.

Replay tracker
--------------

The frame is divided into 30 x 34 = 1,020 regions of 128 pixels by 64 lines
(the last band has 48 lines). The running CRC-16 (polynomial 0x1021, initial
value 0xFFFF) of the 30 regions of the current band is kept in flops and
updated with the four pixels of each written word. The 120 bits of a word
enter the CRC pixel 0 first and each pixel from bit 29 down, with no
reflection and no final XOR. At the end of a band each
region's CRC is compared with the stored one from the last frame, which sets
its update flag, and both are written back. Two regions share a 64-bit word,
so the table has 510 words in the two 256 x 64 macros. A pair is written back
as the last words of its band arrive. With V_ACTIVE below 2,160 the last
band ends at the frame's last active line and is written back then. After a reset or a BIST run the tracker
writes zeros to the whole table (256 cycles), so that the first frame sets
every update flag.

Memory BIST
-----------

One March C- sequencer in the pixel domain runs 10 operations per address
over the 256 addresses of all 18 macros at once. Its 2,560 operations take
2,560 x 0.9567 ns = 2.45 us at 1.045 GHz, and 2,560 x 0.8695 ns = 2.23 us at
the fast grade's 1.150 GHz. It broadcasts address, data polarity and
operation through a registered pipeline to every wrapper, and each wrapper
compares its own read data and keeps a sticky fail flag. The BIST select is
one 2:1 level on each macro's address, write data, write enable and chip
enable. With ``mbist_en`` low the selects are held functional, which is how
the functional mode is constrained.

The sequencer clears its done and fail flags when ``mbist_en`` falls, but
the registers read them from their copy of the pixel status, which is
refreshed every few AHB cycles. Once ``mbist_en`` is high again, the BIST
port and registers wait for the second copy to arrive before they show
done, fail or running, because that copy was taken after the clear had
crossed, however short the time ``mbist_en`` was low. The second copy is
loaded at least two AHB cycles and two pixel cycles after the enable fell,
and the clear takes at most four pixel cycles. The wait of a few AHB cycles
ends long before a run does.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Crossing
     - Method
   * - Pixel words, link to pixel
     - ``dprx_pixel_fifo``, 8 entries of flops, Gray pointers
   * - Line count, link to pixel
     - Gray code through ``sync_2ff``
   * - Single-bit levels in every direction
     - ``sync_2ff``
   * - Counts, SDP fields and configuration
     - ``cdc_handshake`` with the data held during the transfer
   * - Replay table read, AHB to pixel and back
     - ``cdc_handshake`` request and answer
   * - Resets
     - Each domain's reset is seen by the others through ``sync_2ff``, and
       both ends of every crossing are held in reset while either side is
       in reset

A reset of either side closes a ``cdc_handshake`` in four phases. The
sending end stops taking words and sends its closed level across. The
receiving end is held in reset while it sees the sending end closed, and
its view is sent back. Only when that echo shows the receiving end held
does the sending end clear its request toggle and held word, and only after
that clear does it open again. It sends its next word once the echo shows
the receiving end has seen it open. The receiving end therefore never takes
a word that the sending end has cleared, whichever reset comes first, and a
close that comes before the echo finds nothing to clear. The change flags of
the count copies compare against the held word, which is cleared before the
first copy after a reset is sent.

Clock gates idle the line buffer, raster and replay tracker during Panel
Replay, and the BIST sequencer outside a BIST run. A REPLAY_DATA request
opens the tracker's gate, which stays open for two pixel cycles after the
request falls. An AHB reset can drop the request in the cycle in which the
tracker issues its macro read, and that read needs three more edges to leave
the tracker. A gate that closed with the request would hold the read in the
tracker until the next request, which would then be answered with the cut
read's region. Every gate is forced open
while its domain's reset is asserted, so that the flops behind it are reset,
and the flops that make a gate's enable sit outside that gate. ``test_mode``
opens every gate.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. A reset therefore needs its clock running.

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide, matching the PHY's
edge. Utilization is 54%, counted as cell and macro area over the area where
cells can go, which is the core area less the keep-out. Sign-off's
``utilisation_pct`` counts the whole core and reads lower. The keep-out in the
south-west corner, a third of the width by a quarter of the height, is left
for the PHY's PLL and supply filter. It holds no cells and no routing on any
layer.

The macro array stands against the east edge below a north strip of about
15 um. Macro columns are paired, one mirrored (MY) and one not (R0), so that
both face one channel of about 16 um that holds their BIST selects, scan
taps, write-data pipeline and first read-select level. The five eastern
columns hold three places each. The westmost column holds two and stands
clear above the keep-out, because a column of three does not fit there (see
Sizes and margins). The two 256 x 64 macros are stacked in the westmost
column next to the line writer. Macro pins are on M4, so macros are never
turned by 90 degrees. The top of the macro array and the
lanes stand on multiples of 2.16 um, the least common multiple of the 0.27 um
rows and the 0.048 um M4 tracks, and every macro below stands on a multiple
of 0.048 um, so that the M4 pins lie on the top's tracks, where the detailed
router can reach them. Stacked macros stand 0.96 um apart, and the two
256 x 64 macros 0.48 um apart. They are not abutted, because the wire into a
macro's lowest M4 pin, 48 nm above its bottom edge, would then come within M4
spacing of the macro below.

The north strip holds the AHB slave, the registers, the BIST port and the
scan pins. The four lane partitions stand in a column along the west edge
above the keep-out, each next to its PHY pins, and the link side stands in
the 18 um between the lanes and the array and in the gaps between the lanes.
The deskew's 128-bit word register and the transport's input register follow
the lanes' east edges, with each lane's 32 bits beside the beat pins that
feed them, and the crossing FIFO's storage fills the space around them. The
SDP decoder spreads from there into the westmost channel, and the count and
status crossings lead up to the registers in the north strip. The line
writer stands in the westmost channel next to the two 256 x 64 macros, and
the replay tracker's CRC registers below the short westmost column, above
the keep-out. Data therefore flows from the west edge eastward into the
array. The pixel data registers stand in the eastmost channel, so the east
strip holds the pixel pins with their output buffers and few other cells. In
release 1.0's layout (run r12b, which rebuilt r12's flow to the same cells)
the link-side units stand as follows:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - West of the array
     - Channels
     - North strip
     - Below the short column
     - South band
   * - ``dprx_deskew``
     - 316
     - 99.4%
     - 0
     - 0.6%
     - 0
     - 0
   * - ``dprx_transport``
     - 875
     - 78.1%
     - 6.5%
     - 15.4%
     - 0
     - 0
   * - ``dprx_sdp``
     - 1,647
     - 46.8%
     - 37.9%
     - 15.4%
     - 0
     - 0
   * - ``dprx_pixel_fifo``
     - 4,599
     - 96.6%
     - 2.6%
     - 0
     - 0.8%
     - 0

Registers are counted by their names. Synthesis numbers the logic between
them without a unit, so each such cell is counted with its nearest
registers, preferring those that it feeds. You can print the table for every
unit and region with ``scripts/unit_placement.tcl``.

The band south of the array and east of the keep-out stays nearly empty. It
holds 2 of the top's 40,496 cells in the same layout, both repeaters on read
data of bank 12 just above them. Nothing in the band draws cells. It has no
ports, because the PHY is on the west edge, the pixel port on the east and
the bus on the north, and the macros' pins face the channels. Every
connection of the link side lies north of the band, and most of them west of
it. The lanes stand above the keep-out, and a lane's beat pin lies 184 um
from the band on average, while the farthest load that it drives now lies
17 um from it on average. The 159 nets from the lanes to the deskew span
20 um on average, and the 150 nets from the crossing FIFO to the line buffer
13 um. The placer moves cells away from their connections only where a region
would exceed its target density of 65%, and the west of the array, the
channels and the space below the short column hold cells on 17%, 27% and 34%
of their free area, so no cell is pushed into the band.

The power grid has M8 horizontal and M9 vertical straps, with narrow M5
straps tying the M1 and M2 rails and the macros' M4 supply pins up to M8.
Signals use M1 to M7. The top's supply pins are its M9 straps. The lane
partition's grid stops at M8, whose straps are its pins, and the top's M9
straps cross them. The static IR-drop limit of 3% per rail is shared out as
2.5% for the top and 0.5% for the lane partition, at 3.0 mW for each
256 x 128 macro and 1.5 mW for each 256 x 64 macro.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fix found after masks can be made
in metal only. The spares stand in groups, each group one stretch of a row
with a tie cell (TIELOx1) at its west end and these cells, a site apart:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Serves as
   * - INVx1
     - 2
     - inverter, and the select inverter of the multiplexer
   * - NAND2x1
     - 2
     - two-input NAND
   * - NOR2x1
     - 2
     - two-input NOR
   * - AOI21x1
     - 1
     - AND-OR invert
   * - XNOR2x2
     - 1
     - XNOR, or XOR with an inverter
   * - AO22x1
     - 1
     - two-input multiplexer with an inverter, since the kit has no mux cell
   * - BUFx8
     - 1
     - driver for a wire of a few hundred um
   * - SDFHx1
     - 1
     - flop, the scan flop of the netlists

Each cell is the size that the synthesized netlists use most for its
function (AO21, NAND2, NOR2, INV and XNOR2 lead the top's netlist, and every
register is an SDFHx1). A group holds 11 spares and its tie over 5.94 um of
one row, 1.43 um2 of cells. The top has 50 groups (550 spares, about 1.4% of
its placed cells) and the lane 5 groups (55 spares, about 1.3%), which
every copy of the lane carries.

The groups are placed by ``flow/lib/spares.tcl`` after global placement,
which finds their places by query. It weighs the placed logic in 5 um bins
and moves each group to the centre of the logic nearest to it, so that the
groups are denser where the logic is denser. Where registers are then more
than the bar less 10 um from every group, the lightest group is moved onto
them and held there, and the arrangement whose farthest register is nearest
is kept. Each group then takes the free stretch of row nearest to its
centre that stands at least 2 um from every macro and lane, whose blockages
cover M1 to M4, and from every other group, outside the keep-out and any
placement blockage. The groups' cells therefore have their M1 pins and the
M2 to M4 tracks above them free of any macro's blockage. The groups fall in
the north strip, the strip beside the lanes and the gaps between them, each channel of the macro
array, and the pixel port on the east edge.

The bar on the largest distance from any register to the centre of the
nearest complete group, measured along the axes on the final database, is
40 um at the top and 20 um in the lane, whose core is 29 by 36 um. Both
were set before the first run with spares. At the top, a wire from a
register to its spare then stays under the 60 um from which the nets
between the macro channels take repeaters.

Every input of a spare is tied to its group's TIELO and every output is
open. The spares, their ties and the tie nets carry ``dont_touch``, and the
cells are LOCKED, so that no repair, resizing, legalization or sweep
removes or moves them. The spare flop's clock, scan enable, scan input and
data inputs are tied low too, so it is on no clock tree and on no scan
chain, and the 16 chains keep their lengths. It has no reset, like every
scan flop of the kit. A fix that uses it reconnects its CLK pin to the
nearest leaf net of the domain that it serves, a new sink of an existing
leaf, and its SE and SI stay tied, so the flop is not scanned. A fix that
needs a reset gates the data input with a spare NAND or NOR.

The own check ``scripts/check_spares.tcl`` (``make check-spares``) reads
the plan that the spare step writes and finds each spare on the final
database as planned: of its master, on its site and orientation, LOCKED and
``dont_touch``, every input on its group's tie and no output loaded. It
counts the spares by type and group, the share of placed cells, and the
distance figure against its bar. ``make check-spares-case`` shows it
refusing a lane with a spare moved, one used by another, one removed and
one left free to repair.

Sizes and margins
-----------------

The floorplan script derives the die from the synthesized netlist. For run
r04 the standard cells of the top, with the scan flops swapped in and 15%
allowed for port buffers, repair and the clock tree, come to about 5,940 um2.
The 16 macros of 16.72 x 84 um and the two of 16.72 x 42 um take 23,876 um2,
and the four lane partitions of 31.32 x 38.61 um take 4,837 um2. At 54% of the
core less the keep-out this needs about 64,200 um2 of free core, which a die
of 219.456 x 329.184 um gives with a core margin of 2.16 um. The keep-out is
then 73.15 x 82.30 um. In run r04 the placed top used 53.4% of the core
less the keep-out and 49.0% of the whole core.

The design is planned at about 49,700 standard cells from synthesis with
the scan flops swapped in, and about 57,400 once placed, with the deskew
depth at its minimum of 4 and every unit at full function. The flow adds
hold, clock tree, port and repair buffers and tie cells, and the counts
below are those of run r19 (release 1.1, whose joins insert 89 hold
buffers where release 1.0's inserted 997). The last three rows give
release 1.2, an ECO on release 1.1's routed top, from run r21
(the development run r20b gave the same counts). Its route
ECO found nothing to repair and added no cell. The requirements' figure of
about 50,000 was an estimate, and the locked ceiling is 68,000.

.. list-table::
   :header-rows: 1

   * - Cells
     - Top
     - Lane (each of 4)
     - All levels
   * - From synthesis, with scan
     - 34,514
     - 3,807
     - 49,742
   * - Hold buffers
     - 200
     - 151
     - 804
   * - Clock tree
     - 409
     - 40
     - 569
   * - Port buffers
     - 245
     - 65
     - 505
   * - Repair buffers
     - 3,715
     - 160
     - 4,355
   * - Ties
     - 191
     - 0
     - 191
   * - Placed, release 1.1
     - 39,274
     - 4,223
     - 56,166
   * - Added by the release 1.2 ECO (132 gates and 6 scan flops)
     - 138
     - 0
     - 138
   * - Removed by the release 1.2 ECO
     - 30
     - 0
     - 30
   * - Placed, release 1.2
     - 39,382
     - 4,223
     - 56,274

Three column pairs of two 16.72 um macros and a 16 um channel make the
array 148.3 um wide. Three 256 x 128 macros make a column 252 um tall, or
253.92 um with its gaps. This fits below the 15 um north strip but not above
the keep-out, so the westmost column holds two places. The lanes stand in the
50 um between the west edge and the array, 38.61 um tall each with about
20 um between them.

The read select has the pixel period less 30 ps of uncertainty, 926.7 ps at
the standard grade and 839.5 ps at the fast grade. The macro's 218 ps access,
derated by 10% because the macro has only a typical timing view, takes
239.8 ps of it and leaves 686.9 ps (standard) or 599.7 ps (fast) for the
bypass level, the two select levels, the wire to the east strip and the
register's setup. The macro's clock lead on the capture register adds to
this.

The top is closed at the fast grade and signed off at both, because every
setup check of the standard grade is looser by the 87.2 ps of period and
no hold check depends on the period. Release 1.3's layout, timed at the fast
grade (run r27a, recorded with the run record of r27), misses by 49.6 ps at
the slow corner on 48 pixel endpoints, the same in ``func`` and ``mbist``:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst slack (ps)
     - Cause and fix
   * - Line-buffer read
     - 0
     - +52.3
     - none needed, and the lead below adds to it
   * - Line-buffer write and address
     - 7
     - -49.6
     - the writer's port arbitration after ``read_macro``, 17 levels of
       mostly RVT logic, which a threshold swap by slack gains about 110 ps on
   * - Pixel port
     - 0
     - +45.4
     - the port registers' clock, below
   * - BIST
     - 0
     - +26.8
     - 
   * - Raster and blanking decision, with the clock gates
     - 2
     - -41.2
     - the pixel reset, below
   * - Replay tracker
     - 11
     - -21.1
     - the pixel reset
   * - Crossings
     - 28
     - -11.1
     - the pixel reset

Forty-one of the misses start at the pixel reset synchronizer, whose net
reaches about 3,000 synchronous resets through BUFx5 stages of 125 to
135 ps. Sizing and buffering that net, which timing repair at the fast grade
does, gains 100 to 150 ps. No pipeline stage is added, so every fixed
latency stays: a line-buffer read reaches the pixel port within 5 pixel
cycles, stretched blanking ends within 6, the 14-bit blanking compare takes
one cycle, and the replay tracker's read latency and its gate's hold after
the request stay those of Clocks and crossings. SLVT is planned at under 10%
of the top's cells (2.8% in release 1.3), against the limit of 35%.

The link-side words cross in an 8-word FIFO. The link fills it at the burst
rate derived under Data flow and rates, in runs of four words, and the writer
drains one word per pixel cycle, so the FIFO holds only the words written
while a place crosses to the pixel side and back. A place is read at the
third pixel clock edge after its write, and the link can write it again at
the third link clock edge after the read. That is four or five link cycles
after the write, or seven when both synchronizers resolve late. No seven
consecutive link cycles carry more than five words, which leaves three of the
eight places for a writer that pauses. At the fast grade the pixel clock runs
at 1.150 GHz at most, and the link clock stays at 1.0 GHz. The third pixel
clock edge after a write then comes 2 x 0.8695 = 1.74 to 3 x 0.8695 =
2.61 ns after it, or up to 3.48 ns when the pixel side's synchronizer
resolves late. The third link clock edge after the read is again the fourth
or fifth after the write. A late read makes it the fifth or sixth, and a late
link-side synchronizer adds one edge, which gives the seventh at most. The
count is therefore that of the standard grade, with at most five words in
flight and three places free. It holds for any pixel clock faster than the
link clock, because three pixel periods then end within three link cycles
and four within four.

The macros' clock lead is set by hold, not by the read path. In run r09 the
worst read path (bank 12 to the reader's ``word_data[62]``) kept 165.7 ps of
setup slack at the slow corner with its macro clocked 56.8 ps ahead of the
registers around it, so it keeps about 109 ps with no lead at all. The worst
write or address path (bank 15, ``wd_in[7]``) kept 211.0 ps with a lead of
58.1 ps, and keeps about 169 ps with a lead of 100 ps. These slacks are
sign-off's, on extracted wires with the macros' 10% derate, and the leads
are the clock join stage's, on placement estimates. Both kinds of path have
more setup slack at the fast corner. A lead from 0 to 100 ps therefore
leaves every read and write path of the macros at least 100 ps of setup
slack, and within that window a larger lead takes more of the macros' 50 ps
hold time off the hold repair at their inputs. Every macro's lead must lie
in that window at both corners.

At the fast grade the period is 87.2 ps shorter, and on r09's slacks a read
keeps 21.7 ps plus the lead and a write 181.9 ps less the lead, so that only
leads of 78.3 to 81.9 ps would keep both at 100 ps. The window is therefore
set again from release 1.3's layout at the fast grade (run r27a), counted
against the mean arrival of all pixel registers at the slow corner. With no
lead, the worst read (bank 12) keeps -2.8 ps and the worst write (bank 12
too) 173.1 ps. A lead from 52.8 to 123.1 ps leaves every read and write at
least 50 ps of setup slack, and reads and writes balance at 88 ps, where
both keep 85 ps. Release 1.3's leads spread from 24.2 to 76.1 ps on that
count (33.4 to 83.3 ps at the joins), so most of its macros stood below the
window.

The flow aims the macros of each gated clock at a mean lead of 80 ps at the
slow corner, counted against the registers of the branch within 40 um of
each macro, or within 80, 160 or 320 um where no register of the branch
stands nearer. That count read 7.8 ps under the one above for bank 12 in
release 1.3, so the aim sits at the balance point. The macros of one gated
clock sit the same number of stages below one driver, while the registers
around them arrive over a range of their own, so a single macro's lead
differs from the mean by about as much as its registers differ from theirs.

Clock trees and routing
-----------------------

The flow builds one tree for each clock port and for each clock gate's
branch, from LVT buffers of drive 4, 8 and 12, with the registers clustered
in groups of up to 20 within 50 um. Clock wires are estimated on M5 and
routed on M4 to M7, since M8 and M9 carry power alone. The macros block M1
to M4, so a clock net that crosses a macro column has only M6 to cross on,
which the signals crowd. Routed plainly, the global router took the pixel
tree's branch nets round the columns by a margin that changed with every
change of congestion. The top is therefore routed resistance-aware, so that
the router weighs a clock wire's detour by its resistance. On release 1.0's
placement with the chains restitched, the pixel port registers then stood
11.8 ps from the clock's mean on the global routes, against 59.9 ps routed
plainly (probes recorded with run r17). The tree builder
balances the registers alone, and buffers long clock wires itself while it
builds each branch.

The pixel clock has five branches: the four clock gates (line buffer,
raster, replay tracker and BIST) and the ungated registers. Its first levels
are laid out by the flow, so that every branch can be built to one latency:

- The port drives a trunk of BUFx12 buffers, one every 70 um, to the
  centroid of the clock's registers. The last trunk buffer drives the four
  gates and a BUFx12 that roots the ungated registers, so that every branch
  starts at the same level of the tree. Each gate drives a BUFx12 of its own,
  and the tree builder builds each branch below it.
- The slowest branch sets the clock's latency. This is the line buffer's,
  whose registers spread over most of the die. Every other branch gets BUFx4
  delay buffers at its root, about 25 ps each, until the mean arrival of its
  registers is within 8 ps of that latency, and the buffer next to its root
  is then sized from drive 2 to 12 to trim the rest.

The flow legalizes the tree before it measures the branches, because the
trunk's end can fall on a macro.

The port registers are meant to sit near the clock's mean arrival because
every branch has the same mean, not because they are aimed at it. In run r12
the pixel port registers sit within 26.3 ps of the mean. Their leaves stand
in the channel east of the macro columns, and the branch net that feeds them
crosses two columns. Its delay depends on how the router takes it over the
columns' busy horizontal tracks: 156 um of wire in r12, and 212 um in r10,
where the same registers came 63 ps after the mean. Routed resistance-aware
(runs r18 and r19, release 1.1), the registers stood 23.0 ps from the mean
on the global routes and 30.7 ps on the extracted wires at the typical
corner, and sign-off read 32.0 ps at the slow corner.

Sign-off holds the port registers within 5% of the period of their clock's
mean arrival, 47.8 ps at the standard grade and 43.5 ps at the fast grade.
Left to the tree builder, release 1.3's pixel port registers stood 43.8 ps
from the mean at the slow corner: the ``pix_data`` registers took the clock
from the line buffer's leaves 65 to 74 east of the macro columns, 30.8 to
47.8 ps after the mean, and ``pix_replay`` from an ungated leaf 35.0 ps
before it (run r27a). The flow therefore holds back the port registers'
clock pins with the macros' and joins them like the SRAMs, with a lead of 0
on the mean arrival of all the clock's registers.

The 18 SRAM clock pins, the four lanes' clock pins and the 64 pixel port
registers' clock pins are held off the tree while it is built. Each group
is then joined to its branch at a point that gives the pins their lead:

- The SRAM clock pins of each gated clock (16 line-buffer banks on
  ``line_buffer_clk``, the two replay tables on ``tracker_clk``) get a tree
  of their own, three BUFx12 stages deep: a leaf buffer between the two pins
  that face each other across a channel, a channel buffer over each
  channel's leaves and one driver. Where the leaves stand in one column (the
  replay tables), a single BUFx24 takes the place of the channel buffer and
  the driver. The driver is joined to the point of the branch whose arrival,
  plus the subtree's measured delay, gives the pins a mean lead of 80 ps on
  the registers around them (see Sizes and margins).
- The four lanes' clock pins get such a tree too, two stages deep: a BUFx12
  leaf beside each lane's pin and one BUFx24 over the column of leaves. The
  driver joins the link tree where the lanes' pins lead the mean arrival of
  the top's link registers by the lane's own tree latency, which the lane's
  views give (102.3 ps at the slow corner, 62.0 ps at the fast corner). The
  lane's registers then see the top's mean arrival, which is what the lane's
  port budgets assume. The earliest point of the link tree is its port net,
  which the clock reaches about 57 ps after the port at the slow corner, and
  a third stage would make the lanes too late from there. With two stages
  they trail their lead by 11 to 20 ps at the slow corner and 7 to 15 ps at
  the fast corner, on placement estimates.

- The pixel port registers join below their own branch, so that each
  keeps its clock gate, where the pins meet the mean arrival of every
  register of the pixel clock. ``pix_de``, ``pix_hsync`` and ``pix_vsync``
  (on ``raster_clk``) and ``pix_replay`` (on the ungated clock) get such a
  tree. The 60 ``pix_data`` registers (on ``line_buffer_clk``) take BUFx12
  leaves of up to 16 registers, each joined within 60 um of it on a net
  whose driver stands on the same side of the macros, because a subtree
  joined across the macro column came 48 ps late on the extracted wires.

The registers east of the third macro column take the clock over branch
nets whose buffers stand west of it, and the global router takes such a net
round the column by 60 to 122 ps, by a margin that changes from build to
build. The ``pix_data`` registers stand there, so no join puts them at the
mean, and at the fast grade they miss sign-off's bar (runs r27 to r27e).
This is open.

A pin is never hung straight on a net of the tree, because its wire loads
that net and delays every register below it. In run r09 three lanes on the
link root net and one on the clock port's net moved the mean arrival of the
link registers from 248.4 to 330.6 ps, so the lanes led them by 119 to
240 ps. A subtree adds one buffer input to the net that it joins. Each
driver's point is picked from an estimate of the wire's delay, and the
estimate is corrected by what each join measures, up to six times, against
the registers' arrivals as they stand after the joins.

The stage prints each pin's lead against the mean arrival, after the joins,
of the registers of its branch within 40 um (for a lane, of the whole link
domain).

The tree builder can leave a leaf buffer driving registers far from it. A
leaf buffer whose sinks lie more than 40 um away (60 um in the lane) gets a copy of itself
beside those sinks, fed from its own input net, and the sinks are moved to
the copy. It can also hang a register on an inner net of the tree, where the
register sees the slew of a long branch wire, and it can clone a branch's
root for a few distant registers and feed the clone from the trunk without
a tree. Each such register is moved to the nearest leaf of its branch, and
the clone is removed. In run r12 the worst clock slew, 58.4 ps at the
typical corner against 60 ps, was at the far sinks of two BUFx8 leaves 58 um
away, which the copies at 40 um remove. At the top, a buffer of a small
tree's last level that drives registers itself gets the same copy for
those registers: in run r16 the raster's tree hung its three port registers,
beside the pixel pins, on a level-4 BUFx12 112 um away, at 114.8 ps of
clock slew. Once the branches are balanced, any
leaf buffer of the top whose sinks still reach over 40 um becomes a BUFx12
in its place.

After the tree, hold is repaired at the slow and fast corners with a margin
of 10 ps at the top and 15 ps in the lane, whose hold reads a few ps worse in
flat timing than alone. From the clock joins on, every stage that times or
repairs the level reads exactly the constraint files that sign-off reads,
for each mode that the level's sign-off configuration lists. Each mode at
each corner is a scene of its own, so hold and setup repair cover every
mode at once, the scan chains in ``shift`` among them. A scene's constraints
are read while the clocks of the scenes read before it are held at a
constant, because the port delays count from the register nearest the mean
clock arrival, and sign-off picks that register for one mode and corner at
a time. Every mode holds ``scan_en`` at a constant, which would keep its net
out of slew repair, so it is freed in the ``func`` scenes. Those scenes then
time the chains at the functional clocks as well. Setup is repaired again
on the global route's estimate, before detailed routing.

After detailed routing the level is timed on extracted wires, read back from a
written SPEF file, since the timer does not see the extraction otherwise (run
r08). Each saved database is extracted in an OpenROAD session of its own,
because extraction rewrites the wires in an order that drops some M2 line-end
extensions. The test controls ``test_mode`` and ``mbist_en`` are freed from
their case analysis in the ``func`` scenes there as well, so that their nets
are repaired for slew like any other. If the level misses slew, setup or hold,
or an input port meets logic without a buffer, it is repaired in up to two
rounds:

- Each input port whose net meets logic directly gets a buffer at the port.
- Slew is repaired, and a pin that still misses the limit on the extracted
  wires gets a larger size of its driver, or a buffer beside a driver that
  has none.
- Hold is repaired with a margin of 5 ps, and an endpoint that hold repair
  leaves gets delay buffers ahead of its pin, as long as its setup slack is
  at least 50 ps. The inputs of the lane partitions get a margin of 15 ps,
  because the lanes' timing views read hold there up to 7 ps better than
  flat timing does at the fast corner.
- The new and changed cells are legalized, and only the nets that they
  touch lose their wires and are routed again. The clock tree and every
  other net keep their routes, so the repair is not undone by a new route
  of the tree.

The lane's timing views are written from its final database, one corner per
session, with its ports undriven and unloaded. The top reaches a lane's
clock pin with 95 to 170 ps of slew (run r09), which lengthens the lane's
tree by up to 20 ps over an ideal edge, so every arc of a view is a table on
the clock pin's slew, from 5 to 320 ps. The setup and hold checks at the
lane's inputs are measured on the derated paths, as flat timing takes them,
and are tabulated on the data pin's slew as well. On run r09's databases the
views then read hold at the lanes' inputs within 7 ps of flat timing at the
fast corner, where they had read lane 0's PHY inputs 28 ps better. Of the
7 ps, about 4 ps on lane 0's PHY inputs come from the input delays'
reference register, which flat timing picks from every link register, the
lanes' included. The clock-to-output arcs follow the latest path, so the
views read hold at the lanes' outputs up to 7 ps better than flat timing at
the fast corner, where flat timing leaves those paths at least 25 ps.

Signals are routed on M2 to M7, with a quarter of each layer kept free for
the detailed router. M8 and M9 carry only the power grid. The via stacks
from the M5 straps to the M8 straps keep to eight rows of cuts, because the
M6 pad of a full stack would span the 1.6 um strap and break M6's 640 nm
width limit. The lane's M8 straps stand 10.8 um apart, half the top's pitch,
because the lane has only 0.5% of drop to spend.

Test
----

Scan uses 16 chains, each in one clock domain, within 10% of each other in
length. The flow swaps each plain flop for a scan flop in the database and
stitches the chains by script. Synchronizer stages stay out of the swap, so no
chain passes through or ends on a first stage. The chains are stitched by
location at global placement. Once the clock tree is built, the top's chains
are stitched again in the tree's order, leaf by leaf, with the same ports,
lengths and lane segments. A link between flops on two leaves sees the
derates of every tree stage below the point where the two clock paths part,
and in run r12 such links took 965 of the 997 hold buffers of the clock-join
stage. The lane's chains keep their order, so that its views stay those that
the top is placed against. ``test_mode`` opens the clock
gates and selects each wrapper's read bypass, and ``scan_en`` selects shift.
In the ``shift`` mode all three clocks run at 200 MHz. In the ``mbist`` mode
``mbist_en`` is high and the clocks run at their functional periods.

The logic that feeds each macro is observed by flops that tap the macro's
inputs through an XOR tree, off the functional path. The logic that each macro
feeds is controlled through the read bypass, which drives the read data from
those flops in test mode.
