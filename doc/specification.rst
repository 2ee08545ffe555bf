Lyrebird-DPRX specification
===========================

Lyrebird-DPRX is the link layer of a DisplayPort 2.1 receiver for a 4K 240 Hz
gaming-monitor scaler. It takes four UHBR20 lanes from the receive PHY on its
west edge, recovers 128b/132b blocks, aligns the lanes, parses the transport
stream and hands pixels to the pixel pipeline on its east edge, two 30-bit
pixels per pixel clock. Adaptive-Sync stretches each frame's vertical
blanking down to 48 Hz, and Panel Replay lets the link sleep while the panel
refreshes itself. The block is implemented in the ASAP7 kit at a 1.0 GHz link
clock. What is seen at the ports and registers is specified in
:doc:`interface`.

The RTL is frozen at commit ``5d5cd28``, the last commit that changed
``rtl/``. The clock trees and routing of both levels were built on it (runs
r05 and r06). A later RTL change needs a reason from a report, a review or a
failing test, and its commit names that reason.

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

Four lanes of 20 bits at 1 GHz carry 80 Gb/s, of which 128/132 is payload,
77.6 Gb/s or 0.606 transport words of 128 bits per link cycle. A 4K frame of
30-bit pixels at 240 Hz needs 3,840 x 2,160 x 30 x 240 = 59.7 Gb/s. The source
spreads each line over its line time, so video words arrive at about 0.51 per
link cycle, with bursts up to the link's 0.606 per cycle average and single
cycles of one word.

The pixel port delivers two pixels per pixel cycle. The raster's line of
1,960 cycles at 0.9567 ns lasts 1.875 us, which equals the source's line time
at 2,222 lines and 240 Hz. The reader needs one 128-bit word every two pixel
cycles. The writer can take one word every pixel cycle, which drains the
crossing FIFO faster than the link fills it.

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
while ``phy_standby`` is high.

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
because the reader never uses the same macro in two cycles running. A slot is written again only after its last
read. Parity is checked only on cycles that return read data, because a
macro's output is undefined after a cycle without a read.

The read path is the block's critical path. A read leaves the request
register, spends 218 ps in the macro, passes the wrapper's one bypass level
and the first read-select level in the macro channel, and is registered at
the east strip. The parity check and pair select take the next stage, and the
output register drives the port. The first pair of a word reaches the port
three or four cycles after the read request register, depending on the cycle
of its window, and the second pair four or five, within the limit of five. To give the read path the macro's access time, the macros' clock pins
are fed from an earlier point of the pixel tree than the registers around
them, 40 to 60 ps ahead, which also covers the macros' 50 ps hold time.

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

The raster's shortest frame is 2,218 lines, four fewer than the source's
2,222, so that every frame waits in the stretch and the raster and source
resynchronize once a frame. Without that margin a source a few ppm faster than
the raster would drift out of the line buffer within a few frames. The timeout
is 11,120 lines. At 48 Hz a frame lasts 11,110 lines, and a source 400 ppm slow
stretches that by 4.4 lines, so the timeout leaves 5.6 lines of margin.
Within a frame the four slots absorb a line-rate difference of 400 ppm, which
over 2,160 lines is 0.9 line.

V_ACTIVE, V_TOTAL_MIN and V_TIMEOUT are registers whose reset values are the
panel's timing. The testbench programs shorter frames to keep runs short. The
horizontal timing is fixed.

Replay tracker
--------------

The frame is divided into 30 x 34 = 1,020 regions of 128 pixels by 64 lines
(the last band has 48 lines). The running CRC-16 (polynomial 0x1021, initial
value 0xFFFF) of the 30 regions of the current band is kept in flops and
updated with the four pixels of each written word. At the end of a band each
region's CRC is compared with the stored one from the last frame, which sets
its update flag, and both are written back. Two regions share a 64-bit word,
so the table has 510 words in the two 256 x 64 macros. A pair is written back
as the last words of its band arrive. After a reset or a BIST run the tracker
writes zeros to the whole table (256 cycles), so that the first frame sets
every update flag.

Memory BIST
-----------

One March C- sequencer in the pixel domain runs 10 operations per address
over the 256 addresses of all 18 macros at once, 2,560 operations at
1.045 GHz. It broadcasts address, data polarity and operation through a
registered pipeline to every wrapper, and each wrapper compares its own read
data and keeps a sticky fail flag. The BIST select is one 2:1 level on each
macro's address, write data, write enable and chip enable. With ``mbist_en``
low the selects are held functional, which is how the functional mode is
constrained.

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

Clock gates idle the line buffer, raster and replay tracker during Panel
Replay, and the BIST sequencer outside a BIST run. Every gate is forced open
while its domain's reset is asserted, so that the flops behind it are reset,
and the flops that make a gate's enable sit outside that gate. ``test_mode``
opens every gate.

Every flop has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. A reset therefore needs its clock running.

Floorplan
---------

The outline is a rectangle 1.5 times taller than wide, matching the PHY's
edge. Utilization is counted as cell and macro area over the core area less
the keep-out, which is where cells can go, and is 54%. Sign-off's
``utilisation_pct`` counts the whole core and reads lower. The keep-out is the
south-west corner, a third of the width by a quarter of the height, and holds
no cells and no routing on any layer, for the PHY's PLL and supply filter.

The macro array stands against the east edge below a north strip of about
15 um. Macro columns are paired, one mirrored (MY) and one not (R0), so that
both face one channel of about 16 um that holds their BIST selects, scan
taps, write-data pipeline and first read-select level. A column of three
256 x 128 macros is 253.92 um tall with its gaps, more than the height above
the keep-out, so
only the five eastern columns hold three places and the westmost column holds
two and stands clear above the keep-out. The two 256 x 64 macros are stacked
in the westmost column next to the line writer. Macro pins are on M4, so
macros are never turned by 90 degrees. The top of the macro array and the
lanes stand on multiples of 2.16 um, the least common multiple of the 0.27 um
rows and the 0.048 um M4 tracks, and every macro below stands on a multiple
of 0.048 um, so that the M4 pins lie on the top's tracks, where the detailed
router can reach them. Stacked macros stand 0.96 um apart, and the two
256 x 64 macros 0.48 um apart: abutting, the wire into a macro's lowest M4
pin, 48 nm above its bottom edge, comes within M4 spacing of the macro
below.

A strip of about 15 um along the east edge holds the last read-select level,
the output registers and the pixel pins. The north strip holds the AHB slave,
the registers, the BIST port and the scan pins. The four lane partitions stand
in a column along the west edge above the keep-out, each next to its PHY pins.
The deskew, transport, SDP decoder and crossing FIFO sit in the band south of
the array and east of the keep-out, and the line writer and replay tracker at
the array's south-west corner. Data therefore flows from the west edge through
the south band into the array and out of its east side.

The power grid has M8 horizontal and M9 vertical straps, with narrow M5
straps tying the M1 and M2 rails and the macros' M4 supply pins up to M8.
Signals use M1 to M7. The top's supply pins are its M9 straps. The lane
partition's grid stops at M8, whose straps are its pins, and the top's M9
straps cross them. The static IR-drop limit of 3% per rail is shared out as
2.5% for the top and 0.5% for the lane partition, at 3.0 mW for each
256 x 128 macro and 1.5 mW for each 256 x 64 macro.

Sizes and margins
-----------------

The floorplan script derives the die from the synthesized netlist. For run
r04 the standard cells of the top, with the scan flops swapped in and 15%
allowed for port buffers, repair and the clock tree, come to about 5,940 um2.
The 16 macros of 16.72 x 84 um and the two of 16.72 x 42 um take 23,876 um2,
and the four lane partitions of 31.32 x 38.61 um take 4,837 um2. At 54% of the
core less the keep-out this needs about 64,200 um2 of free core, which a die
of 219.456 x 329.184 um gives with a core margin of 2.16 um. The keep-out is
then 73.15 x 82.30 um. The placed top uses 53.4% of the core less the
keep-out and 49.0% of the whole core.

Three column pairs of two 16.72 um macros and a 16 um channel make the
array 148.3 um wide. Three macros make a column 252 um tall, which fits below
the 15 um north strip but not above the keep-out, so the westmost column
holds two places. The lanes stand in the 50 um between the west edge and the
array, 38.61 um tall each with about 20 um between them.

The read select has the pixel period of 956.7 ps less 30 ps of uncertainty.
The macro's 218 ps access, derated by 10% because the macro has only a typical
timing view, leaves about 690 ps for the bypass level, the two select levels,
the wire to the east strip and the register's setup. The plan has the
macros' clock pins lead their registers by about 50 ps, which the path gains
and which covers the macros' 50 ps hold time (what the built trees give is in
the run records). The link-side words cross in an 8-word FIFO,
which holds the 0.65-word bursts of the link against a writer that drains one
word per pixel cycle.

Clock trees and routing
-----------------------

The flow builds one tree for each clock port and for each clock gate's
branch, from LVT buffers of drive 4, 8 and 12, with the registers clustered
in groups of up to 20 within 50 um. Clock wires are estimated on M5 and
routed on M4 to M7. The tree builder balances the registers alone, and
buffers long clock wires itself before it balances the branches: a wire
buffered after balancing would slow one branch only. The 18
SRAM clock pins and the four lanes' clock pins are held off the tree while it
is built, and are then joined to their own branch at a point that gives each
its lead:

- The SRAM clock pins of each gated clock (16 line-buffer banks on
  ``line_buffer_clk``, the two replay tables on ``tracker_clk``) get a tree
  of their own, three BUFx12 stages deep: a leaf buffer between the two pins
  that face each other across a channel, a channel buffer over each
  channel's leaves and one driver. The driver is joined to the point of the
  branch whose arrival, plus the subtree's measured delay, gives the pins a
  mean lead of 50 ps on the registers around them. The lead covers the
  macros' 50 ps hold time and gives the read data that time.
- A lane's clock pin joins the point of the link tree whose arrival leads
  the mean arrival of the top's link registers by the lane's own tree
  latency, which the lane's views give (102.3 ps at the slow corner). The
  lane's registers then see the top's mean arrival, which is what the lane's
  port budgets assume. The point is picked from an estimate of the wire's
  delay, and the estimate is corrected by what each join measures, up to
  six times.

The stage prints each pin's lead against the mean arrival of the registers of
its branch within 40 um (for a lane, of the whole link domain).

The tree builder can leave a leaf buffer driving registers far from it. A
leaf buffer whose sinks lie more than 60 um away gets a copy of itself
beside those sinks, fed from its own input net, and the sinks are moved to
the copy.

After the tree, hold is repaired at the slow and fast corners with a margin
of 10 ps at the top and 15 ps in the lane, whose hold reads a few ps worse in
flat timing than alone. The flow times the scan chains at the functional
clocks as well, with ``scan_en`` free and each scan input on its chain's
clock, so that hold repair covers them. Setup is repaired again on the global
route's estimate, before detailed routing.

After detailed routing the level is timed on extracted wires, read back from
a written SPEF file, since the timer does not see the extraction otherwise
(run r08). Each saved database is extracted in an OpenROAD session of its
own, because extraction rewrites the wires in an order that drops some M2
line-end extensions. The test controls ``test_mode`` and ``mbist_en`` are
freed from their case analysis there, so that their nets are repaired for
slew like any other. If the level misses slew, setup or hold, or an input
port meets logic without a buffer, it is repaired in up to two rounds:

- Each input port whose net meets logic directly gets a buffer at the port.
- Slew is repaired, and a pin that still misses the limit on the extracted
  wires gets a larger size of its driver, or a buffer beside a driver that
  has none.
- Hold is repaired with a margin of 5 ps, and an endpoint that hold repair
  leaves gets delay buffers ahead of its pin, as long as its setup slack is
  at least 50 ps. The inputs of the lane partitions get a margin of 15 ps,
  because the lanes' timing views read hold there better than flat timing
  does, by about 10 ps in run r08b and by more than 20 ps on lane 0's PHY
  inputs in run r09.
- The new and changed cells are legalized, and only the nets that they
  touch lose their wires and are routed again. The clock tree and every
  other net keep their routes, so the repair is not undone by a new route
  of the tree.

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
chain passes through or ends on a first stage. ``test_mode`` opens the clock
gates and selects each wrapper's read bypass, and ``scan_en`` selects shift.
In the ``shift`` mode all three clocks run at 200 MHz. In the ``mbist`` mode
``mbist_en`` is high and the clocks run at their functional periods.

The logic that feeds each macro is observed by flops that tap the macro's
inputs through an XOR tree, off the functional path. The logic that each macro
feeds is controlled through the read bypass, which drives the read data from
those flops in test mode.
