Integration note
================

``lyrebird_dprx`` is the link layer of a DisplayPort 2.1 receiver, delivered
as a hard block in the ASAP7 kit. It takes four UHBR20 lanes from the receive
PHY on its west edge and hands the pixel pipeline two 30-bit pixels per pixel
clock on its east edge. AHB-Lite, the interrupt, the BIST port and the scan
ports are on the north edge. It runs on three asynchronous clocks (link
1.0 GHz, pixel 1.045 GHz, AHB 500 MHz), holds 18 SRAM macros and four copies
of the hardened lane partition ``dprx_lane``, routes its signals on M2 to M7
and its power on M8 and M9. This note gives what you need to place, power,
time and wire the block into the chip. Scan and memory BIST are covered in
:doc:`test_integration`.

Release 1.2 adds two interrupt bits to the registers as an ECO on release
1.1's routed top, and leaves the lane partition as it was (see Release 1.2
below). Every figure below comes from a run's final databases, its sign-off
or its hand-off listing, and names that run. Run r19 signed off release 1.1
(commit ``db92e06``), and a figure that names r19 is unchanged in release
1.2. Run r21, the release run of release 1.2 (commit ``d18a14a``), signed
off the ECO's configuration and gives each figure that release 1.2 changes;
the development run r20b gave the same figures.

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
     - 1.53% (10.7 mV at a leaf buffer of the line buffer's gated pixel
       clock, 125.0, 322.9 um)
     - r19
   * - Lane partition, worst drop
     - 0.5%
     - 0.45% (3.15 mV)
     - 0.33% (2.3 mV)
     - r19
   * - Block power on the workload, typical corner, 0.70 V
     - 
     - 126.6 mW, with each macro at its stated power (an estimate)
     - 
     - r19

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
     - 161.4
     - 143.2 to 175.3
     - 192.7
     - r21
   * - ``link_clk``
     - FF
     - 2,088
     - 105.5
     - 90.8 to 120.2
     - 115.1
     - r21
   * - ``pix_clk``
     - SS
     - 3,153
     - 382.2
     - 323.0 to 450.0
     - 382.9
     - r21
   * - ``pix_clk``
     - FF
     - 3,153
     - 232.1
     - 192.4 to 281.5
     - 231.8
     - r21
   * - ``ahb_hclk``
     - SS
     - 555
     - 122.7
     - 111.8 to 133.0
     - 145.8
     - r21
   * - ``ahb_hclk``
     - FF
     - 555
     - 79.1
     - 67.5 to 90.3
     - 86.5
     - r21
   * - ``link_clk`` inside ``dprx_lane``, from its own pin
     - SS
     - 699
     - 97.5
     - 94.7 to 102.0
     - 
     - r19
   * - ``link_clk`` inside ``dprx_lane``, from its own pin
     - FF
     - 699
     - 59.1
     - 56.4 to 63.6
     - 
     - r19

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
     - ``pix_clk`` (ns)
     - ``ahb_hclk`` (ns)
     - ``test_mode``
     - ``scan_en``
     - ``mbist_en``
   * - ``func``
     - 1.000
     - 0.9567
     - 2.000
     - 0
     - 0
     - 0
   * - ``shift``
     - 5.000
     - 5.000
     - 5.000
     - 1
     - 1
     - not held
   * - ``mbist``
     - 1.000
     - 0.9567
     - 2.000
     - 0
     - 0
     - 1

The constraints drive every input with a ``BUFx4_ASAP7_75t_R``. The
maximum delay of an input is the time after the budget reference of its
clock (see Clocks) by which the data must reach the pin, and that of an
output is the time that the chip may take from the pin to its next register.
Every minimum delay is 0, so inputs must hold until the budget reference,
and outputs change no earlier than that.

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
     - worst output setup +117.5 ps at SS (``pix_de``), worst output hold
       +54.9 ps at FF (``ahb_hrdata[24]``)
     - r21
   * - Port register skew, ``pix_clk``, sign-off
     - The 64 registers that drive ``pix_data``, ``pix_de``, ``pix_hsync``,
       ``pix_vsync`` and ``pix_replay`` are within 32.0 ps at SS (28.1 ps
       at TT, 25.5 ps at FF) of the sign-off mean given under Clocks
       (382.9 ps at SS, over the top's 3,153 ``pix_clk`` registers), against
       47.8 ps, 5% of the pixel period
     - r21
   * - Port register distance from the mean, ``pix_clk``, flat timing
     - 52.9 ps at SS, for the first stage of the ``pix_rst_n`` synchronizer
       (``u_pix_rst_sync.sync_stage1``). The flat timing takes its mean
       (382.7 ps) over every ``pix_clk`` clock pin, the 18 SRAM macros'
       included, and counts the 65 registers that capture from an input or
       drive an output, that stage among them. The stage's input is bounded
       by one pixel period regardless of clock latency and counts no budget
       from the mean, so sign-off leaves it out of the skew check. This
       figure is not held to 47.8 ps and is not a failure
     - r19
   * - Clock slew at register clock pins
     - 45.3 ps at most, against 60 ps
     - r19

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
       so lines that the raster does not find count as underruns. CTRL
       writes with WAKE or RELOCK get ERROR until the link domain is out of
       reset. The pixel and AHB domains keep running.
   * - ``pix_rst_n``
     - The line buffer, raster, replay tracker and BIST sequencer are reset,
       and the raster restarts in its stretch. The crossing FIFO is flushed
       and the link side waits for the next frame start. REPLAY_DATA reads
       get ERROR until the pixel domain is out of reset, and the tracker
       then clears its table (256 pixel cycles).
   * - ``ahb_hresetn``
     - The registers return to their reset values and the raster settings
       are copied to the pixel domain again. The link and pixel domains keep
       running. A transfer in the first cycle after ``ahb_hresetn`` rises is
       captured and completes with wait states.

Release 1.2
-----------

Release 1.2 adds two interrupt sources, Panel Replay entered and Panel
Replay ended, as bits 11 and 12 of IRQ_STATUS and IRQ_ENABLE.
:doc:`interface` defines them under Panel Replay interrupts. The change adds
no port, pin, clock or crossing. The registers take ``pix_replay`` from the
copy on ``ahb_hclk`` that STATUS bit 7 already shows, and ``irq`` stays the
same pin with the same budget, now also raised by an enabled bit 11 or 12.
If your software enables every bit of IRQ_ENABLE, note that these two bits
now take part.

The change is an ECO on release 1.1's routed top, so the outline, pins,
power grid, macros and clock tree buffers stay as they were, and the lane
partition is the same database. The ECO moves no cell, hangs its six new
flops on existing leaves of the ``ahb_hclk`` tree and routes again only the
nets that it touches. Its new cells are standard cells placed in the rows,
so release 1.2 needs new masks for the base layers as well as for the metal
(see Known limits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run
   * - Top cells placed
     - 39,382 (39,274 in release 1.1), with 138 cells added (132 gates and
       6 scan flops) and 30 removed
     - r21
   * - Cells moved, nets routed again
     - 0, 343
     - r21
   * - Scan chains
     - chain 0 (``ahb_hclk``) 521 flops (515 in release 1.1), chains 1 to 9
       540 each, chain 10 516 and chains 11 to 15 515 each, as in release
       1.1
     - r21

:doc:`test_integration` gives every chain of release 1.2 and where the six
new flops sit in chain 0. The top's hand-off views of release 1.2 come from
the ECO's final database (see Hand-off views).

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/lyrebird_dprx/`` and ``build/handoff/dprx_lane/``. For
release 1.2 the top's views are written from the ECO's final database,
``build/lyrebird_dprx_eco/final.odb``, which ``make signoff`` selects by
setting ``TOP_BUILD=build/lyrebird_dprx_eco``. The GDS and SPEF are copied
from the final stage, and every other view is written afresh in an OpenROAD
session of its own on the final database. Each folder ends with a
``README.txt`` that lists the source database and its sha256, the commit and
the state of the working tree, and each file with its size, the command that
wrote it and its sha256. A view that is missing, empty or lacks its main
statement fails the target.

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
   * - Top database sha256, release 1.2 (the ECO's final database)
     - ``8e9434c574807e8300b1567c87839c465b4328ac259c51c631c8d04e3795d90b``
     - r21
   * - Top database sha256, release 1.1
     - ``e8c594482664d8e7a468a8f0b49ff5896be24d09d90c8f309bef1f483df45b60``
     - r19
   * - Lane database sha256, release 1.1, and release 1.2's lane rebuilt
       alone from ``d18a14a``
     - ``a1aa2161c54b18a871f4fe3939ce7e350b19fb0e1ccaa6adc882eaa2a3ea3ab0``
     - r19
   * - Lane database sha256 in release 1.2's hand-off listing (same DEF,
       netlist and SPEF as the one above, see the run record)
     - ``85664e3a28d650dbcc8c072286055569a294fbb7006b9fbc6c06987e58bf06b0``
     - r21
   * - Commit in the listings, release 1.1
     - ``db92e0619cfc72b8357012297fe767b417f5eb03``, with one file changed,
       ``runs/signoff.csv``, rewritten by the run's record
     - r19
   * - Commit in the listings, release 1.2
     - ``d18a14acdcf1b5c75620548c23c19ac685819bf9``, clean tree (``make
       integration-figures`` rewrites ``doc/pins.csv`` after the views, and its
       new header names the ECO's database)
     - r21

Known limits
------------

The layout of release 1.1 (run r19) contains no spare cells. Of the top's
39,274 logic cells and each lane's 4,223, none is named as a spare and none
has an output that drives nothing, and the rest of the rows hold only tap,
filler and decap cells. A change after the masks are made can therefore not
be made in the metal layers alone. It needs new base layers as well, so
plan for that if your chip may need a late fix in this block. This is a
known limit of this base.
