r07: macros on the track grid, SRAM clock subtrees, and the top to detailed routing
===================================================================================

Both levels were rebuilt from an empty ``build/``. The lane partition was
built on ``91c8efc`` and ``839e0a8`` with ``make LEVEL=dprx_lane gds
lane-views`` at six threads, and signed off inside ``make signoff`` at four.
The top was built three times with ``make LEVEL=lyrebird_dprx gds image`` at
eight threads, each time from the stage that the last one's finding changed:

- r07a, on ``91c8efc``: the macros on the M4 tracks and the SRAM clock
  subtrees, to global routing and into detailed routing;
- r07b, on ``89c810f``: the long clock wires buffered inside the tree
  builder, from the clock tree to global routing;
- r07c, on ``2f75c36``: stacked macros stood apart, from the floorplan on.

Results repeat only at the same thread count, since detailed routing splits
its work by threads.

Macros off the M4 tracks
------------------------

Detailed routing of the top in r06 stopped on 64 unroutable connections at
the pins of ``gen_bank[4]`` to ``[9]``. Pin access had already warned, for
the pins of every macro, that no routing track passed through the centre of
the pin (DRT-0419). The SRAM pins are 24 nm tall M4 shapes on a 48 nm pitch,
with the first pin centred 60 nm above the macro's origin; the top's M4
tracks start at 12 nm on a 48 nm pitch. A macro's pins sit on tracks only if
its origin is a multiple of 48 nm. The floorplan stood the macro array on
row multiples (0.27 um), which put every macro 42 nm off the tracks (the
origins were 42 modulo 48 in database units), so each pin was reached off
its centre and the crowded second channel ran out of ways in.

The floorplan now snaps the top of the macro array to a multiple of 2.16 um,
which is a multiple of both the row height and the M4 pitch, as the lanes'
origins already were. The floorplan check refuses a macro whose origin is off
the M4 tracks; run on the global placement of r06 it reported 21 faults,
and on this run's it passes. The one-off move of the lanes in the global route stage is gone.

SRAM clock subtrees
-------------------

r06 joined each SRAM clock pin to the net ahead of its nearest leaf buffer.
The pins load 25 fF each (the macros' Liberty), and where two or more joined
one net they slowed it: the pins trailed their registers by up to 92 ps
against a 50 ps lead. The clock stage now builds a subtree for the SRAM pins
of each clock root: a BUFx12 leaf for each group of pins within 24 um, a
BUFx12 for each column of leaves and one BUFx12 driver at their centroid,
joined at the tree point whose arrival is the registers' mean latency less
the subtree's delay and the lead. BUFx24 leaves were tried on the line
buffer's subtree and came out 6 ps faster, which does not change the result
below, so they were not kept.

::

  SRAM subtree of line_buffer_clk: 16 pins, 177.7 ps from the driver's input, which should see 174.2 ps
  SRAM subtree of tracker_clk: 2 pins, 124.0 ps from the driver's input, which should see 240.8 ps
  Clock joins: 18 SRAMs in 2 subtrees, 6 blocks and subtree drivers in 35 moves

.. list-table:: Clock leads at the slow corner after the joins (ps)
   :header-rows: 1

   * - Pins
     - Target
     - r06, joins to leaf nets
     - r07a, subtrees
   * - four lanes
     - 102.3
     - 76.1 to 105.6
     - 72.6, 86.5, 103.9, 88.9
   * - ``gen_bank[0]`` to ``[15]``
     - 50
     - -92.2 to +14.7
     - -15.0 to +34.1
   * - ``gen_table[0]``, ``[1]``
     - 50
     - -28.7, -11.0
     - +45.4, +20.3

The line buffer's subtree needs 177.7 ps from its driver's input, and the
line buffer's gated clock reaches its registers 186 to 215 ps after the
clock gate, so the driver would have to be fed at or above the gate's output
to give a 50 ps lead. Three stages of BUFx12 cannot be made faster than the
registers' own tree by 50 ps at this load, so the SRAM lead stays a listed
miss (``signoff/pending``, row ``lyrebird_dprx:clocks``).

ECO stage on the routed database
--------------------------------

A new stage, ``route_eco``, times the routed database on extracted wires,
repairs hold and setup if either misses, routes the level again and saves
``routed_eco.odb``, which the final stage reads.

- The first version saved the database after extraction. Extraction rewrites
  the wires of every net in its own order and drops some M2 line-end
  extensions past V1 vias: the lane's GDS then gave
  ``fail rule/V1.M2.EN.2: 3322 of 'enclosure of V1 by M2 on one side : 5nm'``,
  with 21 M2.S.6 and 173 M3.S.6 markers and one wire missing from the GDS.
  The stage now saves the routed database unchanged when nothing misses, and
  a repaired one straight after routing, before extraction. The lane then
  passes ``drc`` again (3 of 3 items).
- Detailed routing has no incremental mode on a routed database. With the
  old wires in place and the changed nets taken off, it routed every guide
  again on top of the old wires and reached 32,879 markers. After a repair
  the stage now takes every signal wire off and routes the level again on
  the incremental global routes.
- Forced on a copy of the routed lane with a 25 ps hold margin, the repair
  added or changed 146 cells, routed 3,623 nets again to no marker, and moved
  the extracted hold slack from +11.9 to +14.9 ps (setup +31.3 to +21.0 ps).
  Incremental global routing left one overflowing M2 edge, which detailed
  routing settled.

The lane met timing on its extracted wires, so its stage saved the routed
database unchanged:

::

  ECO: extracted worst setup 31.3 ps, hold 11.9 ps
  ECO: nothing to repair

Lane sign-off
-------------

Inside ``make signoff``, on the lane built above:

::

  figures: ... synth_cells=4166 die_area_um2=1209.3 core_area_um2=1062.9 cell_area_um2=595.72 wire_length_um=15811 power_mw=1.8891 period_ns=1 setup_slack_ns=0.026055 hold_slack_ns=0.012816 timed_endpoints=2870 exceptions=4 excepted_endpoints=2
  SIGNOFF PASS dprx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures lie within the record's 2% of ``runs/signoff.csv`` (r05), which
was not written again.

Clock root wire buffered after balancing
----------------------------------------

The global route of r07a ended
its repair with pixel setup -94.1 ps (4 endpoints) and hold -45.8 ps (491
endpoints, -12,358 ps in all), although the repair itself had reached +20.1
and +10.0 ps on its estimate. Every failing hold path ran from a register
of the pixel tree into one of the line buffer's gated tree, at the fast
corner:

::

  13.3   13.3 ^ pix_clk (in)
  19.2   32.5 ^ delaybuf_7_pix_clk/Y (BUFx12_ASAP7_75t_L)
  ...
  49.1  190.0 ^ clkbuf_leaf_14_pix_clk_regs/Y (BUFx8_ASAP7_75t_L)
  ...
  18.0   18.0 ^ pix_clk (in)
  14.3   32.3 ^ wire7336/Y (BUFx12f_ASAP7_75t_SL)
  98.3  130.6 ^ clkbuf_0_pix_clk/Y (BUFx12_ASAP7_75t_L)
  ...
  26.6  302.3 ^ clkbuf_leaf_51_line_buffer_clk/Y (BUFx8_ASAP7_75t_L)
   3.7  306.1 ^ u_line_buffer.gen_bank[7].u_sram.bist_addr_q[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
        -45.8   slack (VIOLATED)

``wire7336`` is a long-wire buffer that ``repair_clock_nets`` put on the
pixel clock's root net after the tree builder had balanced the register
tree against the clock gates' branch with its delay buffers. It drives
36.4 fF of wire to the root buffer 110 um away, whose output then takes
98 ps, and the registers behind the clock gates arrive about 115 ps after
the registers that feed them. The stage now asks the tree builder to
buffer long wires itself (``clock_tree_synthesis -repair_clock_nets``),
ahead of its balancing. Rebuilt from the same placement (r07b), the joins
stage ends at

.. list-table:: After the clock joins and their repair, placement estimate (ps)
   :header-rows: 1

   * - Clock
     - Long wires buffered after balancing
     - Inside the tree builder
   * - ``pix_clk`` setup / hold
     - +19.3 / -42.2 (27 endpoints)
     - +12.0 / +1.8
   * - ``link_clk`` setup / hold
     - +125.0 / +8.2
     - +125.0 / +8.2
   * - ``ahb_hclk`` setup / hold
     - +489.6 / +6.2
     - +489.6 / +6.2

and the leads of the SRAM and lane clock pins are the same as above. The
hold repair of that stage had stopped at -47.3 ps with 22 buffers and now
reaches +10.0 ps with 685.

Global routing of r07b
----------------------

Global routing needed 14 extra iterations to end with no overflow (13.9%
of the M2 to M7 resources used).

.. list-table:: r07b at global route, slow-corner setup and hold over both corners (ps)
   :header-rows: 1

   * - Clock
     - Before repair
     - After repair
   * - ``link_clk`` setup / hold
     - +114.2 / -1.3 (5 endpoints)
     - +119.0 / +5.5
   * - ``pix_clk`` setup / hold
     - -7.7 (5) / -46.7 (38)
     - -20.1 (1) / -26.9 (16)
   * - ``ahb_hclk`` setup / hold
     - +472.1 / +3.5
     - +471.2 / +5.0

Hold repair inserted three buffers and stopped (``[WARNING RSZ-0064]
Unable to repair all hold checks within margin``) at -26.8 ps on the scan
input of ``gen_bank[15].u_sram.observe[13]``. The capture side of that path
runs through one slow leaf of the line buffer's tree:

::

  26.0  219.7 ^ clkbuf_3_2_0_line_buffer_clk/Y (BUFx12_ASAP7_75t_L)
 119.4  339.1 ^ clkbuf_leaf_76_line_buffer_clk/Y (BUFx8_ASAP7_75t_L)
   4.4  343.5 ^ u_line_buffer.gen_bank[15].u_sram.observe[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The leaf's 20 sinks stand in the channel at x = 177 um from y = 93 to
147 um, a cluster 54 um tall with 12.7 fF of wire, while the other leaves
of that tree take 28 to 38 ps at the fast corner. The one pixel setup miss
(-20.1 ps on ``u_reader.word_data[105]``) is a line-buffer read. The
top's sink clusters may be 50 um across (``clock_cluster_diameter``).
Why the hold repair stops on that path is not known yet. Whether smaller
clusters cure the slow leaves in the channels was tried once: with clusters
at most 25 um across, built on r07c's placement in a folder of its own (four threads, the 60
scanned synchronizer stages below still in), global routing ended its
repair at pixel setup -67.1 ps (2 endpoints) and hold -56.5 ps (189
endpoints), worse than with 50 um, so the diameter stays 50 um.

Detailed routing of the top
---------------------------------------

The detailed route of r07a, the first on the track-grid floorplan, met
none of r06's errors: no DRT-0255 and no DRT-0419 in its log. It went from 13,688
markers after the first iteration to 1,531, 1,063, 42 and then 12, and held
those 12 from its fifth iteration to its eighteenth, when it was stopped. A
second run of four iterations on the same global route wrote them out:

::

  violation type: Metal Spacing
  	srcs: inst:u_line_buffer.gen_bank\[12\].u_sram.u_macro net:u_line_buffer.gen_bank\[11\].u_sram.macro_rdata[0]
  	bbox = (169.5500, 143.0400) - (169.5740, 143.0880) on Layer M4

All 12 lie on the line where one macro stands on another (y = 143.04 and
227.04 um in the line-buffer columns, 185.04 and 227.04 um in the table
column): the wire into the upper macro's ``rd_out[0]``, the lowest M4 pin,
48 nm above its bottom edge, comes within M4 spacing of the macro below.
No routing can remove that, so the floorplan now leaves 0.96 um between
stacked macros and 0.48 um between the two table macros, both multiples of
the M4 pitch. r07b's detailed routing, on the same floorplan, was stopped
at its start, and the top was rebuilt from the floorplan with the gaps
(r07c).

Synchronizer stages in the chains
---------------------------------

After the clock joins of r07c, pixel hold stood at -51.3 ps (44 endpoints)
on the placement estimate, and the hold repair stopped after 20 buffers
(``[WARNING RSZ-0064]``). The worst path:

::

  Startpoint: u_pix_rst_sync.q$_DFF_P_
  Endpoint: u_line_buffer.gen_bank[11].u_sram.check_expect$_SDFF_PN0_
     1    0.5   21.5   61.8  387.7 v u_pix_rst_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    2.7   21.4   35.7  423.4 v hold8633/Y (BUFx2_ASAP7_75t_R)
                21.4    0.2  423.6 v u_line_buffer.gen_bank[11].u_sram.check_expect$_SDFF_PN0_/SI (SDFHx1_ASAP7_75t_L)
                             -51.3   slack (VIOLATED)

``u_pix_rst_sync.q$_DFF_P_`` is the second stage of the pixel reset
synchronizer, which synthesis names after the module's output ``q``. The
scan swap looked for ``sync_stage`` in a flop's name, so it had scanned the
second stage of all 60 two-flop synchronizers of the top, against review
finding R8, and the floorplan check, which only asked that every plain flop
be a synchronizer stage, passed them. Here the stage's output drives the
pixel reset tree, whose paths to the clock gates' enables have 18.8 ps of
setup slack, and the chain hop to the next flop on the same net, so the
repair could not delay the hop. The swap and the check now take a flop
named ``<instance>.q`` beside an ``<instance>.sync_stage1`` as a
synchronizer stage, and the check fails on a synchronizer stage that is a
scan flop:

::

  FAIL: 60 synchronizer stages are scan flops, first {u_ahb_rst_sync.q$_DFF_P_} {u_cdc_ahb_rst_link.q$_DFF_P_} ...

Rebuilt to global placement on ``2d8763d`` (floorplan and global placement
at four threads, in a folder of their own), the top keeps 120 synchronizer
stages plain and passes: ``ok: 5668 scan flops and 120 plain synchronizer
stages``, ``ok: 16 chains of 514 to 540 flops, one clock each``. r07c
itself was built before this change and still scans the 60 stages.

r07c
----

r07c was built on ``2f75c36``, before the synchronizer change above, from
the floorplan with the stacked macros apart. Its global routing needed 12
extra iterations to end with no overflow (13.6% of the M2 to M7 resources
used) and took 89 minutes with its repair.

.. list-table:: r07c at global route, slow-corner setup and hold over both corners (ps)
   :header-rows: 1

   * - Clock
     - Before repair
     - After repair
   * - ``link_clk`` setup / hold
     - +120.2 / +1.0
     - +115.7 / +3.4
   * - ``pix_clk`` setup / hold
     - -58.6 (9 endpoints) / -117.3 (55)
     - -1.0 (1) / -36.9 (17)
   * - ``ahb_hclk`` setup / hold
     - +450.6 / +5.6
     - +448.1 / +8.6

The worst pixel hold paths are the chain hops behind the scanned
synchronizer stages described above. After its clock joins the SRAM clock
pins led their registers by -21.1 to +31.7 ps and the lanes' by 76.2 to
105.8 ps. The top holds 51,008 cells besides the
lanes and macros, taps included (5,863.6 um2, SLVT 2.1%), at 53.9% of the core less the
keep-out. Its detailed routing was started and stopped after two minutes,
with the other runs of the day, so whether the gaps remove the 12 markers is
not known yet. The README's picture is r07c after global routing.

What this record leaves open: the top's detailed routing, route_eco, GDS
and sign-off on a build with the synchronizer change; the SRAM clock lead;
the slow leaves of the line buffer's tree in the channels.
