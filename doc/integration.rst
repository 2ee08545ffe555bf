Integration note
================

``lyrebird_dprx`` is the link layer of a DisplayPort 2.1 receiver, delivered
as a hard block in the ASAP7 kit. It takes four UHBR20 lanes from the receive
PHY on its west edge and hands the pixel pipeline two 30-bit pixels per pixel
clock on its east edge. AHB-Lite, the interrupt, the BIST port and the scan
ports are on the north edge. It runs on three asynchronous clocks (link
1.0 GHz, pixel 1.045 GHz in the standard grade or 1.150 GHz in the fast
grade, AHB 500 MHz), holds 18 SRAM macros and four copies of the hardened
lane partition ``dprx_lane``, routes its signals on M2 to M7 and its power on
M8 and M9. Both speed grades share one layout (see Speed grades). This note
gives what you need to place, power, time and wire the block into the chip.
Scan and memory BIST are covered in :doc:`test_integration`.

Release 1.4 changes the top in metal only on release 1.3's routed layout,
so that the SDP which wraps its count to zero sets its interrupt (see
Release 1.4 below). Release 1.3 rebuilt both levels from synthesis, with
release 1.2's two interrupt bits in the sources and spare cells for changes
in metal only (see Release 1.3 below). Every figure below comes from a run's
final databases, its sign-off or its hand-off listing, and names that run.
Run r25 is the release run of release 1.3 (commit ``c8c3cf1``) and signed
off both levels. Run r26 is the release run of release 1.4, which rebuilt
release 1.3 and made the ECO from it. The figures below are release 1.3's
from r25 unless they name r26.
The outline, keep-out, pins and power grid are those of release 1.1, and
their figures still name run r19, which signed off release 1.1 (commit
``db92e06``).

Outline and keep-out
--------------------

The origin is the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - x0 (um)
     - y0 (um)
     - x1 (um)
     - y1 (um)
     - Width x height (um)
     - Run
   * - Die
     - 0.000
     - 0.000
     - 219.456
     - 329.184
     - 219.456 x 329.184
     - r19
   * - Core
     - 2.160
     - 2.160
     - 217.296
     - 326.970
     - 215.136 x 324.810
     - r19
   * - Keep-out (placement blockage, routing obstruction on M1 to Pad)
     - 0.000
     - 0.000
     - 73.170
     - 82.350
     - 73.170 x 82.350
     - r19

The keep-out is reserved for the PHY's PLL and supply filter. The block has
no cell, row, wire or pin in it on any layer, and its M8 and M9 straps stop
short of it. The abstract LEF that ``make handoff`` writes obstructs every
layer over the rest of the outline and leaves the keep-out open, so your
tools can place the PLL and filter there. No chip wire may cross the rest of
the outline.

Pins
----

Signal pins are 0.024 um wide and reach 0.084 um into the die, on M4 on the
west and east edges and on M5 on the north edge, at a pitch of 0.192 um.
The south edge has none. Positions are the pin centres, y on the west and
east edges and x on the north edge. The full list of 301 pins, one per line
with its edge, direction, layer and position, is ``doc/pins.csv``. It is
generated from the final database by ``scripts/integration_figures.tcl``
(``make integration-figures``) and must not be edited by hand.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position (um)
     - Run
   * - ``phy_rx_data[19:0]``, ``phy_rx_valid[0]`` (lane 0)
     - west, M4
     - y 112.476 to 116.316
     - r19
   * - ``phy_rx_data[39:20]``, ``phy_rx_valid[1]`` (lane 1)
     - west, M4
     - y 170.844 to 174.684
     - r19
   * - ``phy_rx_data[59:40]``, ``phy_rx_valid[2]`` (lane 2)
     - west, M4
     - y 231.324 to 235.164
     - r19
   * - ``phy_rx_data[79:60]``, ``phy_rx_valid[3]`` (lane 3)
     - west, M4
     - y 291.804 to 295.644
     - r19
   * - ``phy_block_lock[0]`` to ``[3]``
     - west, M4
     - y 133.596, 169.692, 214.044, 274.524
     - r19
   * - ``link_clk``, ``link_rst_n``, ``phy_standby``
     - west, M4
     - y 152.796, 152.988, 153.180
     - r19
   * - ``pix_data[59:0]``, ``pix_de``, ``pix_hsync``, ``pix_vsync``,
       ``pix_replay``, ``pix_rst_n``, ``pix_clk``
     - east, M4
     - y 158.364 to 170.844 (``pix_rst_n`` 159.132, ``pix_clk`` 170.844)
     - r19
   * - ``scan_in[7:0]``, ``scan_en``
     - north, M5
     - x 34.716 to 36.252
     - r19
   * - AHB-Lite (but ``ahb_hwdata[31:14]`` and ``ahb_htrans[0]``), ``irq``,
       ``mbist_en``, ``mbist_start``, ``mbist_done``, ``mbist_fail``,
       ``test_mode``, ``scan_out[15:0]``
     - north, M5
     - x 102.108 to 122.652 (``ahb_hclk`` 111.324, ``ahb_hresetn``
       107.484)
     - r19
   * - ``scan_in[15:8]``, ``ahb_hwdata[31:14]``, ``ahb_htrans[0]``
     - north, M5
     - x 212.124 to 217.116
     - r19

Each lane's 21 PHY inputs face the lane partition that takes them, so their
order within a group follows the lane's own pins and not the bit order. The
pixel port's bits are not in bit order either, and ``doc/pins.csv`` gives
every position.

Power
-----

The supply pins are the block's vertical M9 straps, 1.6 um wide, in VSS and
VDD pairs 2.0 um apart centre to centre, at a pitch of 21.6 um. Your grid
must meet them on M9, either by continuing your own M9 straps on the same
centre lines or with vias from above, in the way that the block joins the
lanes' M8 pins to its own M9 straps. The block's M8 straps run horizontally
inside the outline and are not pins. Keep your own M8 outside the outline.

.. list-table::
   :header-rows: 1

   * - Shapes
     - Net
     - Centre lines (um)
     - Width (um)
     - Span (um)
     - Run
   * - M9 pins, 4 per net, above the keep-out
     - VSS / VDD
     - x = 5.160 / 7.160 + 21.6 k, k = 0 to 3
     - 1.600
     - y 83.350 to 326.979
     - r19
   * - M9 pins, 6 per net
     - VSS / VDD
     - x = 91.560 / 93.560 + 21.6 k, k = 0 to 5
     - 1.600
     - y 2.151 to 326.979
     - r19
   * - M9 pins, 2 per net, narrow
     - VDD
     - x 2.516 and 2.596
     - 0.200
     - y 157.200 to 326.979 and 112.360 to 157.160
     - r19
   * - M9 pins, 2 per net, narrow
     - VSS
     - x 2.756 and 2.836
     - 0.200
     - y 157.200 to 326.979 and 112.360 to 157.160
     - r19
   * - M8 straps, inside (not pins)
     - VSS / VDD
     - y = 5.160 / 7.160 + 21.6 k, k = 0 to 14
     - 1.600
     - x from 2.4, 40.2 or 78.0 (east of the keep-out) to 213.3
     - r19
   * - M8 straps, inside, short, beside the lanes
     - VSS, VDD, VSS
     - y 143.476, 318.516, 320.516
     - 1.600
     - x 2.4 to 40.5
     - r19

The narrow M9 pieces at the core's west edge belong to the pins as well. The
sign-off IR check finds every supply shape connected inside the block, so
your grid only needs to reach the 1.6 um straps. The lanes' own grid stops at
M8 (straps 1.6 um wide at a pitch of 10.8 um), under the top's M9.

IR drop
-------

The specification allows a static drop of 3% per rail for the block and
shares it as 2.5% for the top level and 0.5% for the lane partition, with
each 256x128 macro at 3.0 mW and each 256x64 macro at 1.5 mW. Sign-off
measures each level with ideal supplies at its own pins (the top's 12 M9 pin
shapes per net, the lane's M8 pins), so the drop in your grid up to the M9
pins comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - VDD
     - VSS
     - Run
   * - Top level, worst drop
     - 2.5%
     - 1.41% (9.84 mV at ``u_tracker.gen_table[0]``'s macro)
     - 1.55% (10.9 mV at a leaf buffer of the pixel clock's ungated branch,
       130.4, 325.1 um)
     - r25
   * - Lane partition, worst drop
     - 0.5%
     - 0.45% (3.14 mV)
     - 0.33% (2.3 mV)
     - r25
   * - Block power on the workload, typical corner, 0.70 V
     - 
     - 126.6 mW, with each macro at its stated power (an estimate)
     - 
     - r25

Clocks
------

Each clock has one port and feeds its registers through a tree built inside
the block. The insertion delay below runs from the clock port, driven by an
ideal edge, to the clock pins of the top's registers, on the extracted wires
and without the on-chip variation derate. The lanes' registers are left out,
because each lane's clock pin is joined to the link tree early by the lane's
own tree latency (given in the last rows), so that they see about the top's
mean.

The port budgets below are counted from a different point, the mean clock
arrival as sign-off takes it. Sign-off times the lanes and the SRAM macros by
their Liberty views, so this mean is taken over the top's own registers alone
(the Registers column), with the input driver of the constraints and the
derates, and each register counts midway between its early and late
arrival. That column is the delay from the clock edge at the port to the
point that every budget refers to.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Insertion mean (ps)
     - Insertion min to max (ps)
     - Budget reference, sign-off mean (ps)
     - Run
   * - ``link_clk``
     - SS
     - 2,088
     - 164.0
     - 149.2 to 188.4
     - 195.2
     - r25
   * - ``link_clk``
     - FF
     - 2,088
     - 107.5
     - 93.3 to 129.0
     - 117.1
     - r25
   * - ``pix_clk``
     - SS
     - 3,153
     - 384.0
     - 320.3 to 441.1
     - 384.6
     - r25
   * - ``pix_clk``
     - FF
     - 3,153
     - 235.1
     - 194.9 to 281.5
     - 234.8
     - r25
   * - ``ahb_hclk``
     - SS
     - 555
     - 115.7
     - 107.4 to 120.5
     - 144.0
     - r25
   * - ``ahb_hclk``
     - FF
     - 555
     - 73.3
     - 67.3 to 78.7
     - 82.6
     - r25
   * - ``link_clk`` inside ``dprx_lane``, from its own pin
     - SS
     - 699
     - 97.4
     - 94.2 to 101.8
     - 
     - r25
   * - ``link_clk`` inside ``dprx_lane``, from its own pin
     - FF
     - 699
     - 59.0
     - 56.2 to 63.5
     - 
     - r25

Port budgets
------------

Sign-off timed the block in three modes, each at SS, TT and FF with a clock
uncertainty of 30 ps for setup and 8 ps for hold and an on-chip variation
derate of 5% on cells and wires (10% on the SRAM macros, which have a typical
view only).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``link_clk`` (ns)
     - ``pix_clk``, standard grade (ns)
     - ``pix_clk``, fast grade (ns)
     - ``ahb_hclk`` (ns)
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 1.000
     - 0.9567
     - 0.8695
     - 2.000
     - 0
     - 0
     - 0
   * - ``shift``
     - 5.000
     - 5.000
     - 5.000
     - 5.000
     - 1
     - 1
     - not held
   * - ``mbist``
     - 1.000
     - 0.9567
     - 0.8695
     - 2.000
     - 0
     - 0
     - 1

The constraints drive every input with a ``BUFx4_ASAP7_75t_R``. The
maximum delay of an input is the time after the budget reference of its
clock (see Clocks) by which the data must reach the pin, and that of an
output is the time that the chip may take from the pin to its next register.
Every minimum delay is 0, so inputs must hold until the budget reference,
and outputs change no earlier than that. The budgets are in picoseconds and
are the same at both grades. The pixel port's 480 ps therefore leaves the
block 476.7 ps of the standard grade's 0.9567 ns cycle and 389.5 ps of the
fast grade's 0.8695 ns cycle, from the budget reference to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist`` max (ps)
     - ``shift`` max (ps)
     - Load (fF)
   * - ``phy_rx_data``, ``phy_rx_valid`` (in)
     - ``link_clk``
     - 400
     - 1,000
     - 
   * - ``phy_standby``, ``phy_block_lock`` (out)
     - ``link_clk``
     - 350
     - 1,000
     - 5 (10 in ``shift``)
   * - ``pix_data``, ``pix_de``, ``pix_hsync``, ``pix_vsync``,
       ``pix_replay`` (out)
     - ``pix_clk``
     - 480
     - 1,000
     - 10
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``, ``ahb_hresetn``,
       ``mbist_en``, ``mbist_start`` (in)
     - ``ahb_hclk``
     - 1,000
     - 1,000
     - 
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``,
       ``mbist_done``, ``mbist_fail`` (out)
     - ``ahb_hclk``
     - 1,000
     - 1,000
     - 10
   * - ``scan_in`` (in)
     - the chain's
     - tied to 0, not timed
     - 1,000
     - 
   * - ``scan_out`` (out)
     - the chain's
     - not timed
     - 1,000
     - 10
   * - ``link_rst_n``, ``pix_rst_n`` (in, asynchronous)
     - own clock
     - one period of the clock to the first synchronizer stage, no hold
       check
     - 1,000
     - 
   * - ``test_mode``, ``scan_en`` (in)
     - 
     - constant
     - constant
     - 

No mode times a change of ``test_mode`` or ``scan_en``, so change them only
while the clocks are stopped. The resolved constraints of each mode are in
the hand-off (``lyrebird_dprx.MODE.sdc``).

Setup and hold are met in every mode, in sign-off at SS, TT and FF and in
the flat timing of both levels at SS and FF. The port figures of sign-off
are below, with the flat timing's reading of the pixel port registers.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Run
   * - Output budgets
     - worst output setup +129.9 ps at SS (``pix_vsync``), worst output hold
       +58.6 ps at FF (``ahb_hrdata[1]``)
     - r25
   * - Port register skew, ``pix_clk``, sign-off
     - The 64 registers that drive ``pix_data``, ``pix_de``, ``pix_hsync``,
       ``pix_vsync`` and ``pix_replay`` are within 43.8 ps at SS (38.8 ps
       at TT, 35.9 ps at FF) of the sign-off mean given under Clocks
       (384.6 ps at SS, over the top's 3,153 ``pix_clk`` registers), against
       47.8 ps, 5% of the pixel period
     - r25
   * - Port register distance from the mean, ``pix_clk``, flat timing
     - 44.1 ps at SS, for the pixel port register
       ``u_line_buffer.u_reader.pix_data[9]``, which is also the farthest
       in sign-off. The flat timing takes its mean (384.4 ps) over every
       ``pix_clk`` clock pin, the 18 SRAM macros' included, and counts the
       65 registers that capture from an input or drive an output, the first
       stage of the ``pix_rst_n`` synchronizer among them. The figure is
       within the 47.8 ps that sign-off holds the port registers to
     - r25
   * - Clock slew at register clock pins
     - 41.3 ps at most, against 60 ps
     - r25

Speed grades
------------

The block comes in two speed grades on one layout. Release 1.5 has one
database and one GDS for both grades, which sign-off times at both pixel
clocks, and each part is binned into its grade by test. The grades differ in
the pixel clock and in the V_TIMEOUT that software programs. The link clock
stays at 1.000 ns and the AHB clock at 2.000 ns, scan shift runs every clock
at 5.000 ns, and every port budget above applies to both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Standard grade
     - Fast grade
   * - Panel
     - 4K at up to 240 Hz
     - 4K at up to 264 Hz
   * - ``pix_clk`` in use, half of 3,920 x 2,222 x the refresh rate
     - 1.04523 GHz
     - 1.14975 GHz
   * - ``pix_clk`` signed off
     - 0.9567 ns (1.045 GHz)
     - 0.8695 ns (1.150 GHz)
   * - V_TIMEOUT to program
     - 11120 (reset value)
     - 12232
   * - Memory BIST, March C- on all 18 macros
     - at 1.045 GHz
     - at 1.150 GHz
   * - Sign-off configuration
     - ``signoff/lyrebird_dprx.toml``
     - ``signoff/lyrebird_dprx_fast.toml``
   * - ``func`` and ``mbist`` constraints
     - ``constraints/lyrebird_dprx.func.sdc`` and ``.mbist.sdc``
     - ``constraints/lyrebird_dprx_fast.func.sdc`` and ``.mbist.sdc``
   * - ``shift`` constraints
     - ``constraints/lyrebird_dprx.shift.sdc``
     - the same file

Each grade's ``func`` and ``mbist`` files set the pixel period and then read
one file per mode that both grades share (``lyrebird_dprx.func_mode.sdc``
and ``lyrebird_dprx.mbist_mode.sdc``), so the constraints of the two grades
differ in the pixel period alone.

Run ``pix_clk`` at the panel's rate, not at the sign-off period. The line
buffer tolerates 417 ppm of the pixel clock above the panel's rate and the
source below its own rate together, and a fast-grade part clocked at
0.8695 ns would leave only 126 ppm of it to the source (see
:doc:`specification`, Raster and Adaptive-Sync). A fast-grade part must also
be given its V_TIMEOUT after every AHB reset, since the reset value forces a
frame in place of each 48 Hz frame at 1.14975 GHz (see :doc:`interface`,
Registers).

The timing figures elsewhere in this note are those of releases 1.3 and 1.4,
which were signed off at the standard grade alone. No release holds the
fast grade yet. Run r29 signed off the layout of ``main`` at commit
``38418f2`` at both grades (setup +108.9 ps at the standard grade and
+21.7 ps at the fast grade, hold +5.3 ps, over every mode and corner; the
pixel port registers 24.2 ps from the clock's mean at SS). That layout is
not a release: its die is one sizing step larger than release 1.4's, and
its keep-out and pins differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.1 to 1.4
     - ``main``, run r29
   * - Die
     - 219.456 x 329.184 um
     - 219.672 x 329.508 um
   * - Keep-out
     - 73.170 x 82.350 um
     - 73.224 x 82.620 um
   * - Pins
     - ``doc/pins.csv``
     - ``runs/r29_pins.csv``: the 66 east pins one pitch (0.192 um)
       higher, 25 of the 91 west pins 2.112 or 2.304 um higher, the 144
       north pins in another order

The macro array is placed from the core's east edge and the power straps
span the core, so they move with the outline as well; their places in r29
were not compared with release 1.4's. Until a release holds both grades, build a
part from release 1.3 or 1.4, which are signed off at the standard grade.

Resets
------

Each clock domain has its own active-low reset, and every flop has a
synchronous reset, so a reset acts only while its clock runs. Hold each reset
for at least four cycles of its clock. ``link_rst_n`` and ``pix_rst_n`` may be
asserted and released at any time. ``ahb_hresetn`` must be released
synchronously to ``ahb_hclk``. No port accepts a transfer while the logic
behind it is in reset. The interface document gives the full rules under
Reset of one domain.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - What the chip sees
   * - ``link_rst_n``
     - The lanes lose block lock and alignment (``phy_block_lock`` low),
       ``phy_standby`` falls and a Panel Replay request is dropped. The
       crossing FIFO is flushed and the pixel side waits for the next frame,
       so lines that the raster does not find count as underruns. ECC_COUNT,
       ALIGN_LOSS, VBLANK_LINES, SDP_COUNT and the SDP fields are cleared.
       CTRL writes with WAKE or RELOCK get ERROR until the registers see the
       link domain out of reset, and then wait up to 6 AHB cycles while the
       event crossing opens again. The pixel and AHB domains keep running.
   * - ``pix_rst_n``
     - The line buffer, raster, replay tracker and BIST sequencer are reset,
       and the pixel port is blank within 4 pixel cycles. The raster
       restarts at line V_TOTAL_MIN of its stretch on the reset values of
       V_TOTAL_MIN and V_TIMEOUT, which it keeps until its first frame.
       LINE_ERRORS and EVENTS are cleared. The crossing FIFO is flushed and
       the link side waits for the next frame start. REPLAY_DATA reads get
       ERROR until the registers see the pixel domain out of reset, and the
       tracker then clears its table (256 pixel cycles).
   * - ``ahb_hresetn``
     - The registers return to their reset values and the raster settings
       are copied to the pixel domain again. The link and pixel domains keep
       running, and no count is cleared. A transfer in the first cycle after
       ``ahb_hresetn`` rises is captured and completes with wait states.

Release 1.3
-----------

Release 1.3 is a new base, built from sources that hold release 1.2's
register change (IRQ_STATUS and IRQ_ENABLE bits 11 and 12, defined in
:doc:`interface` under Panel Replay interrupts), with spare cells for
changes made in metal only. Release 1.2 added those bits as an ECO on
release 1.1's routed top, and release 1.3 rebuilds both levels from
synthesis. Its outline, keep-out, pins and macro places are release 1.1's,
and the lane partition keeps its outline and pins. Every cell of the top and
the lane stands where this release's own placement put it, so a database of
release 1.1 or 1.2 does not carry over.

Spare cells
-----------

Both levels hold spare cells in groups, each a stretch of one row with a
tie cell and eleven spares: two INVx1, two NAND2x1, two NOR2x1, an
AOI21x1, an XNOR2x2, an AO22x1 (a multiplexer with one of the inverters on
its select), a BUFx8 and an SDFHx1 flop. The specification's floorplan
section gives the plan and how the groups were placed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
     - Lane (each copy)
     - Run
   * - Groups, spare cells, ties
     - 50, 550, 50
     - 5, 55, 5
     - r25
   * - Share of the level's placed standard cells
     - 1.38% of 39,904
     - 1.28% of 4,286
     - r25
   * - Largest distance from a register to the nearest group (bar)
     - 26.2 um (40 um)
     - 14.7 um (20 um)
     - r25
   * - Utilization with and without the spares and their ties
     - 53.83% and 53.72% of the core less the keep-out
     - 57.68% and 57.01% of the core
     - r25

.. image:: ../runs/top_routed.png
   :width: 300
   :alt: Spare groups of the top

The picture, drawn from the top's final database in run r25, marks each
group in magenta, in a box 2 um wider than its cells. The groups stand in the north strip by the
registers and the AHB interface, beside and between the lanes, in each
channel of the macro array, and one by the pixel port on the east edge.
The plan, with each spare's name, master and site, is
``build/LEVEL/spares_plan.txt``, and ``make check-spares`` prints each group
with its place.

Each spare's inputs are tied to its group's TIELO cell and its outputs are
open. The spares, their ties and the tie nets are ``dont_touch``, and the
cells are LOCKED. The spare flop has its clock, scan enable, scan input and
data tied low, so it is on no clock tree and no scan chain, and every chain
keeps its length (see :doc:`test_integration`).

A metal-only fix uses them as follows:

#. Take the nearest complete group to the logic that you change. Its cells
   are named ``spare_gNN_KIND1`` and so on, with ``spare_gNN_tie`` for the
   tie.
#. Clear ``dont_touch`` on each spare that you use, and on its group's tie
   net (``spare_gNN_tie_lo``) if you move an input off it. OpenROAD refuses
   to disconnect a pin of a ``dont_touch`` cell or net (ODB-0370, ODB-0372)
   and to move a LOCKED cell (ODB-0359).
#. Disconnect the used inputs from the tie net, connect them and the output
   to the fix's nets, and leave every unused pin as it is. An inverter whose
   input stays tied gives a constant one.
#. For a flop, connect CLK to the nearest leaf net of the clock that it
   joins. It then becomes a new sink of an existing leaf, which the ECO's
   ``[frozen]`` check must list under ``except``. Leave SE and SI tied, so
   the flop stays off the chains, and gate D with a spare NAND or NOR if it
   needs a reset.
#. Route only the touched nets, and keep the base layers, the placement and
   the clock tree as they are. The lower metals over each group are free of
   any macro's blockage, so the new wires can stay on M2 to M4.

Release 1.4 below is such a fix, and its stages (``flow/lib/eco_metal.tcl``,
``eco_route.tcl`` and ``eco_splice.tcl``) serve the next one with a new plan.

Release 1.4
-----------

Release 1.4 is a metal-only ECO on release 1.3's routed top. The packet
that wraps an SDP count in SDP_COUNT to zero now sets its IRQ_STATUS bit (0
for Adaptive-Sync, 1 for Panel Replay), so software that follows the
source's SDPs by interrupt sees every one (see :doc:`interface`, Registers,
and SDP counts and resets). A link reset or an AHB reset still sets neither
bit.

In release 1.3 each flag is an OA21 whose input B is ``count != 0``. The
fix holds B at one with the output of a spare inverter whose input stays
tied low, so each flag becomes ``count != held``. :doc:`eco` gives the
gates, the spares and the proof.

.. list-table::
   :header-rows: 1

   * - Change
     - Adaptive-Sync flag
     - Panel Replay flag
   * - Gate pin
     - ``_30174_/B`` (OA21x2)
     - ``_30159_/B`` (OA21x2)
   * - Spare that drives it
     - ``spare_g25_inv1``, 9.7 um away
     - ``spare_g15_inv2``, 1.1 um away
   * - New net
     - ``eco_one_spare_g25_inv1``
     - ``eco_one_spare_g15_inv2``
   * - Net cut from the pin, left driven and unloaded
     - ``_00382_``
     - ``_00368_``

No cell is added, removed, moved or resized, the fill stays, and the lane
partition, the clock tree, the ports and the pins are unchanged. Only these
four nets differ from release 1.3 in the final DEF. The masks to be made
again are M1, V1, M2, V2, M3, V3 and M4, and every base layer, V4 to V8 and
M5 to M9 are release 1.3's (``make check-eco-layers``, which compares the
two GDS files layer by layer). Timing is release 1.3's in every mode and
corner (see the README).

Release 1.4 is built from its commit ``0a246f7``, where ``make eco-gds``
follows release 1.3's top and ``make signoff`` builds the lane, release
1.3's top and the ECO, signs off all three, and runs the own checks and the
hand-off on the ECO's database. The stages are described in :doc:`eco`.
Release 1.5 holds the change in ``rtl/`` and is built from synthesis.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases,
the top's from ``TOP_BUILD/final.odb`` and the lane's from
``build/dprx_lane/final.odb``, into ``build/handoff/lyrebird_dprx/`` and
``build/handoff/dprx_lane/``. In release 1.4's commit ``make signoff``
set ``TOP_BUILD`` to ``build/lyrebird_dprx_eco``, so the top's views of
release 1.4 come from the ECO's database. The GDS
and SPEF are copied from the final stage, and every other view is written
afresh in an OpenROAD session of its own on the final database. Each folder
ends with a ``README.txt`` that lists the source database and its sha256,
the commit and the state of the working tree, and each file with its size,
the command that wrote it and its sha256. A view that is missing, empty or
lacks its main statement fails the target.

You need both folders. The top's netlist instantiates ``dprx_lane`` four
times (``u_lane0`` to ``u_lane3``) without defining it, and the top's SPEF
stops at the lanes' pins. The top's GDS already holds the lanes' layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - Layout. The SRAM macros are the kit's abstract fakeram cells, which
       have no layout, so their cells are empty
     - ``def2stream.py`` of KLayout on ``final.def`` (``make gds``), copied
   * - ``LEVEL.lef``
     - Abstract: outline, pins, obstructions on every occupied layer over
       the whole outline but the keep-out
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``LEVEL.v``
     - Netlist without tap, fill and decap cells
     - ``write_verilog -remove_cells``
   * - ``LEVEL_lvs.v``
     - Netlist with supply pins and every physical cell
     - ``write_verilog -include_pwr_gnd``
   * - ``LEVEL.spef``
     - Extracted parasitics, one file for SS, TT and FF
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules`` and
       ``write_spef`` in the final stage, copied
   * - ``LEVEL.MODE.sdc``
     - The mode's constraints as read on the final database (``func``,
       ``shift`` and, for the top, ``mbist``)
     - ``write_sdc -no_timestamp``, with the clocks propagated
   * - ``LEVEL_MODE_CORNER.lib``
     - Timing model for ``func`` and ``shift`` at SS, TT and FF
     - ``write_timing_model``, one corner per session, on the final SPEF

Take these caveats of the timing models, which the listing also states, into
account before you time the chip with them:

- The models carry no on-chip variation, because ``write_timing_model``
  leaves out ``set_timing_derate``. The constraints add 5% on cells and
  wires, and 10% on the SRAM macros at the top.
- Each arc is given at one input slew only, the ``BUFx4`` drive on the
  data inputs and an ideal edge on the clocks. The clock ports are undriven
  and the models have no source latency.
- One SPEF serves every corner, because the kit's extraction rules hold one
  typical process corner.
- The ``mbist`` mode uses the ``func`` models, since it differs only in the
  constant on ``mbist_en``, which the BIST port's synchronizer stops.
- Paths through the SRAM macros rest on the kit's typical-only macro view,
  so their timing is an estimate.

The lane's models in the hand-off are written the same way. They differ from
the lane views that the top's own flow reads (``make lane-views``), which
tabulate every arc on the clock pin's slew and measure the input checks on
the derated paths. To time the top with its lanes, read both netlists and
both SPEF files flat, as the project's flat timing does, rather than the
lane's models.

.. list-table::
   :header-rows: 1

   * - Hand-off figure
     - Value
     - Run
   * - Top database sha256, release 1.4 (the ECO's final database)
     - ``e3e9d621a6193fc06f0f025df8082152b68674d44804403bbfcd0b176c84bea9``
     - r26
   * - Lane database sha256, release 1.4
     - ``cd39cef1c2302595df089c72c6142bb2ed531f692204e111a1334d52f5b40b1f``
     - r26
   * - Commit in the listings, release 1.4
     - ``0a246f74ced39185910860822b32f636e2130048``, with ``runs/signoff.csv``
       rewritten by the run's record, ``doc/pins.csv`` by
       ``make integration-figures`` (its header names the ECO's database) and
       the run's own log files beside the checkout
     - r26
   * - Top database sha256, release 1.3
     - ``f73f4e6d721cacaf6301ba37c0801b7d655d29b4d57180646cb92214a2ea6163``
     - r25
   * - Lane database sha256, release 1.3
     - ``5dc41b2fccf4635284d07bf2358cde6c08498d827c31d23a8e7606af56ef82fa``
     - r25
   * - Commit in the listings, release 1.3
     - ``c8c3cf112f70686aea05f6dc03154e492ea35b6f``, with one file changed,
       ``runs/signoff.csv``, rewritten by the run's record
     - r25
   * - Top database sha256, release 1.2 (the ECO's final database), for
       reference
     - ``8e9434c574807e8300b1567c87839c465b4328ac259c51c631c8d04e3795d90b``
     - r21
   * - Top database sha256, release 1.1, for reference
     - ``e8c594482664d8e7a468a8f0b49ff5896be24d09d90c8f309bef1f483df45b60``
     - r19

A rebuild from the same commit reproduces the DEF, the netlists, the LEF,
the SDC and the lane views exactly, and the SPEF and the GDS up to their
date fields (the GDS's geometry XORs empty on every layer). The database
itself can differ in its bytes, because the global route's ``pin_access``
runs on several threads and may store the same pin access points in
another order. The lanes of r22 and r25 show this: their DEF, netlist, LEF
and views are equal, and their databases are not. The release 1.3 top that
r26 rebuilt has the same DEF, netlist and SPEF as the working build r26a,
while the databases of r25, r26a and r26 all differ in their bytes. Compare a rebuilt block by its DEF
or netlist, not by the database's sha256.
