Runs r12b to r16: the release 1.1 candidate
===========================================

What was run
------------

Run r12b rebuilt release 1.0's flow (``a49730e``) from an empty build
folder at 10 threads. It reproduced r12 stage for stage (997 hold buffers at
the clock joins, the same lane and SRAM leads, 40,496 top cells, 126.6 mW)
and gave the figures before each change below. Three runs followed:

- r14 (``6d406ba``, then ``558e0b7``), in a fresh clone with an empty build
  folder at 8 threads, tried the first plan: chains stitched again in
  clock-tree order, no placer repairs kept, a resistance-aware global route,
  and leaf copies for far sinks at 40 um, the tree builder's repeaters
  included. It was stopped at detailed routing, because the pixel port
  registers stood up to 55.5 ps after the clock's mean on its global routes.
- r15 (``fc30df6``) kept release 1.0's placement, tree and plain global
  route, with the chains stitched again and three far-reaching leaves
  upsized. It ran ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone
  on a copy of r12b's build folder and was stopped in its ECO, because its
  global routes took the pixel tree's branch nets round the macro columns
  again (port registers up to 64.5 ps after the mean, clock slew 60.7 ps).
- r16 (``f4ada6a``, ``5403728`` and ``22628a8``) let the top's clock nets use M8 and copies leaves for sinks
  over 40 um away. It ran ``make signoff NUM_THREADS=10 RECORD=1`` with an empty ``HOME`` in r15's clone and build
  folder. Make rebuilt every stage whose inputs' content had changed: the
  top from synthesis on, and of the lane its clock tree and joins, which
  gave the same database, so that the lane's later stages and views were
  kept. Synthesis wrote the same netlist. The routing layers enter the
  placer's routability estimate, so the top's placement is new (legalized
  HPWL 451,203 um against 449,474 um in r12b).

Release 1.1 was not cut: no candidate reached a sign-off of its own
databases. A ``make signoff`` of a candidate from an empty build folder was
not run, because it takes about 2 hours 46 minutes.

Verdicts
--------

No candidate reached a sign-off of its own top databases. The first ``make
signoff`` of r16 stopped in the top's detailed routing: the router took M7,
the signals' top layer, as its range and refused the clock guides on M8
(DRT-0155). The script went on to its sign-off items, which read the top's
databases left from r12b and are not counted. ``-top_routing_layer`` is
refused by this OpenROAD (DRT-0510), so ``22628a8`` widened the signal range
to M8 around the detailed route. The router then also put
``phy_block_lock[1]`` on M8, into the VSS straps and lane 1's abstract, and
ended with 6 shorts:

::

  violation type: Short
  	srcs: net:VSS net:phy_block_lock[1]
  	bbox = (18.2560, 168.0960) - (34.3980, 168.1360) on Layer M8

The lane's sign-off passed in r16's ``make signoff`` (``SIGNOFF PASS
dprx_lane: 25 passed``) and ``signoff run --release`` on it passed
(``SIGNOFF PASS dprx_lane: 26 passed``, record 18 of 18); the lane's
databases there are release 1.0's. ``.ci/run`` passed on a fresh clone of
``5403728`` with an empty ``HOME``: 10 passed, 0 failed, 264 s.

The flow on ``main`` was put back to ``a49730e``'s (``1f19bcc``), which
r12b rebuilt to r12's figures. r16's top was carried on to its final
database, outside ``make signoff``, to read its figures: its ECO left 2 of
the shorts (``phy_block_lock[1]`` against lane 1, on M2 after the ECO's
routing), so it would fail ``drc``, and ``clocks`` on the raster's slew.

Clock-join hold buffers
-----------------------

``scripts/added_cells.tcl`` groups each hold buffer by the path that it
delays, following the buffer chain to the first driver and the last loads,
and reads the clock skew of each group's worst hold paths (fast corner,
``func``, OpenSTA's skew, where a negative figure means that the capture
clock arrives later). In r12b's join stage 965 of the 997 buffers sat on
scan links:

.. list-table::
   :header-rows: 1

   * - Group
     - r12b joins
     - r12b global route
     - r12b final
     - r16 joins
     - r16 global route
     - r16 final
   * - Scan links (SI pins)
     - 965
     - 1,125
     - 1,136
     - 39
     - 42
     - 43
   * - Inside the top (register to register)
     - 22
     - 89
     - 116
     - 29
     - 32
     - 46
   * - Into the SRAMs
     - 1
     - 1
     - 147
     - 3
     - 3
     - 102
   * - PHY inputs into the lanes
     - 0
     - 0
     - 21
     - 0
     - 0
     - 66
   * - Other inputs (scan and AHB ports)
     - 9
     - 11
     - 11
     - 8
     - 20
     - 20
   * - Top to lane, lane to top, SRAM outputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - All
     - 997
     - 1,226
     - 1,431
     - 79
     - 97
     - 277

In r12b's join stage the scan links' worst hold paths had a capture clock
55.9 ps later than the launch clock on average (25.5 to 108.0 ps). In r16's
they read 58.8 ps, on 37 links against 723. On r16's final database the
top holds 277 hold buffers against r12b's 1,431, 81% fewer, a quarter being
358. The rest are on the paths into the SRAMs (102) and the PHY inputs into
the lanes (66, against 21), which the ECO adds for the 15 ps margin at the
lanes' inputs.

The chains were stitched by location at global placement, ahead of the
tree, in bands of 5.4 um. Neighbours in a band mostly hang on different
leaves, so 2,240 of the top's links joined two leaves. Such a link sees the
late and early derates of every tree stage below the point where its two
clock paths part. On one link of r12b (``running_crc[17][14]`` to
``running_crc[16][14]``, 0.4 um apart on two leaves of the tracker's branch)
the capture clock read 47.7 ps later than the launch clock at the fast
corner, against 31.3 ps of clock-to-output, with 19.6 ps returned by
reconvergence pessimism removal. The lanes' leads, the lanes' views and the
inputs' budget reference were not the cause: no hold buffer of the join
stage sat on a path into or out of a lane.

From ``6d406ba`` to ``22628a8`` the join stage stitched the top's chains
again in the tree's depth-first order (``flow/lib/scan_restitch.tcl`` of
those commits). Each clock's flops are
listed leaf by leaf, siblings in bands of 20 um and each leaf's flops by
nearest neighbour, and cut into the same chains, with the same ports,
lengths and lane segments. On r12b's tree the links between leaves fell from
2,240 to 310 and the flop-to-flop wire from 17,102 um to 15,986 um, and the
stage's hold buffers from 997 to 89 (run r15), and on r16's tree to 79. The
ECO's hold buffers are not in these counts until the final stage. r15 and
r16 kept the lane's
chains stitched by location, so that its views, which the top is placed
against, stay those of release 1.0. Restitched in r14, the lane's hold
buffers fell from 151 to 77 (its scan links from 89 to 13), and the 63 on
its PHY inputs stayed.

Repair buffers
--------------

``scripts/repair_reasons.py`` reads the repairs of each stage's log by
reason, and ``scripts/added_cells.tcl`` classes each repair buffer by the
net that it serves. In r12b the top's 3,715 repair buffers were:

.. list-table::
   :header-rows: 1

   * - Source (buffer names)
     - Buffers
   * - Timing-driven global placement, kept (``place``)
     - 3,086
   * - Slew repair (``load_slew``)
     - 288
   * - Repeaters on long wires (``wire``)
     - 335
   * - Setup, ECO and other
     - 6

and by class: other logic 2,885, nets of 32 loads or more 432, scan 326,
SRAM address and controls 51, lane ports 10, SRAM write data 6, other ports
5. The logs of r12b's global placement report 349 and 143 slew violations
and 233 and 85 long wires in its two timing-driven passes. The placer kept
each pass's repairs, made on a placement still spreading at an overflow of
0.63 and 0.19.

Three changes were tried at their cause. None reached half.

1. Keep none of the placer's repairs (``-keep_resize_below_overflow 0``,
   run r14). The placement stage then repaired on the legal placement: 765
   slew nets and 1,737 buffers (1,750 repair buffers placed, 1,534 of them
   repeaters on long wires), and 2,603 at global route against r12b's
   3,671, 29% fewer. The lane's fell from 160 to 41. But the placement
   moved the pixel tree's crossing of a macro column (see the pixel tree
   below), and its wire grew from 623,966 um to 665,712 um at global route,
   so the change was taken out of the release.
2. Place denser (0.75 against 0.65) on r14's floorplan: 1,711 buffers in
   737 nets at placement, 1.5% fewer.
3. Estimate signal wires on M4, where the long nets are routed, rather than
   the kit's blended value: 1,760 buffers in 832 nets, 1% more. The slew
   misses are set by the wire's capacitance, which M4 does not lower, not by
   its resistance.

The nets that need repeaters run 60 to 170 um between the channels of the
macro array (an ``INVx4`` driving 52 loads over 110 by 170 um, single loads
100 um from their ``AO21x1``), so their count follows from the floorplan.
This class stays open with its best figure, 2,603 at global route in r14.
r15 and r16 kept the placer's repairs: 3,434 repair buffers at r16's clock
joins and 3,441 at its global route, against 3,462 and 3,671 in r12b.

Pixel tree
----------

``scripts/clock_groups.tcl`` reads each clock's arrival by group at the
typical corner, on the global routes or on the extracted final wires, with
the output port registers' distance from the mean of the clock's registers
and the worst clock-pin slew. Sign-off's port figure counts somewhat
differently (r12: 26.3 ps where this script reads 24.3 ps).

.. list-table::
   :header-rows: 1

   * - Pixel clock, typical corner
     - r12b global route
     - r12b final
     - r14 global route
     - r15 global route
     - r16 global route
     - r16 final
   * - Registers, arrival range
     - 286.2 to 388.3 ps
     - 274.8 to 374.2 ps
     - 293.4 to 438.1 ps
     - 270.5 to 387.7 ps
     - 270.2 to 350.8 ps
     - 262.6 to 342.2 ps
   * - Line buffer branch (1,719)
     - 305.4 to 356.5 ps
     - 288.5 to 344.6 ps
     - 307.1 to 407.9 ps
     - 288.3 to 387.7 ps
     - 292.5 to 337.9 ps
     - 276.2 to 321.9 ps
   * - Tracker branch (809)
     - 313.6 to 388.3 ps
     - 300.4 to 374.2 ps
     - 334.1 to 364.8 ps
     - 297.4 to 368.2 ps
     - 303.5 to 332.8 ps
     - 285.5 to 342.2 ps
   * - Raster branch (156)
     - 328.0 to 340.9 ps
     - 317.8 to 330.7 ps
     - 313.9 to 368.4 ps
     - 312.1 to 322.3 ps
     - 304.4 to 350.8 ps
     - 297.0 to 341.1 ps
   * - BIST branch (55)
     - 325.6 to 330.8 ps
     - 316.8 to 322.0 ps
     - 326.9 to 329.4 ps
     - 309.6 to 314.9 ps
     - 306.3 to 310.0 ps
     - 299.4 to 303.6 ps
   * - Ungated registers (414)
     - 286.2 to 362.4 ps
     - 274.8 to 339.9 ps
     - 293.4 to 438.1 ps
     - 270.5 to 341.3 ps
     - 270.2 to 348.7 ps
     - 262.6 to 324.7 ps
   * - SRAM clock pins (18)
     - 274.1 to 311.5 ps
     - 259.1 to 313.9 ps
     - 280.4 to 320.9 ps
     - 256.4 to 305.6 ps
     - 252.1 to 279.2 ps
     - 234.6 to 284.0 ps
   * - Output port registers (70), farthest from the mean
     - 18.8 ps
     - 24.3 ps
     - 55.5 ps
     - 64.5 ps
     - 37.6 ps
     - 42.0 ps
   * - Worst clock-pin slew, any clock
     - 62.0 ps
     - 58.4 ps
     - 41.7 ps
     - 60.7 ps
     - 114.1 ps
     - 114.8 ps

The port registers' leaves stand in the channels east of the macro
columns, and the branch nets that feed them cross columns. The macros block
M1 to M4, so a clock net crossing a column has only M6 above it, which the
signals crowd, and the router takes such nets round the columns by a margin
that changes with every change of the routes' congestion. The third-level
nets of the line buffer's branch took 225 to 227 um in r12b for spans of
104 and 107 um, and 297 and 322 um in r15, whose tree was r12b's but whose
hold buffers and scan wires were fewer. In r14, placed anew, the crossing
fell on the branch net ``clknet_2_1_0_line_buffer_clk`` (267 um for a span
of about 81 um), with the route resistance-aware. Copies of the tree
builder's own repeaters beside far sinks, also tried in r14, put the
raster's port registers 60 ps after the mean already at the clock tree,
since each copy moves the long wire onto its parent's net.

Two global routes of r15's clock tree, with clock nets on M4 to M8, were
judged before r16 (the capacitance of M8 was then still estimated at zero,
which flatters both):

::

  M4 to M8:                   port registers at most 26.3 ps from the mean, worst slew 72.2 ps (leaf 20), wire 572,498 um
  M4 to M8, resistance-aware: port registers at most 15.5 ps from the mean, worst slew 46.4 ps, wire 572,909 um

r16 routes the top's clock nets on M4 to M8 with M8 estimated at M7's
capacitance, and splits sinks over 40 um from their leaf, which removed the
72.2 ps at leaf 20. The layers also enter the placer's routability
estimate, so r16's placement and tree are new. On its global routes the
pixel branches spread over 45 ps less than in r15 (270.2 to 350.8 ps), the
port registers stood at most 37.6 ps from the mean, and no leaf buffer's
sinks had a slew over 52 ps. But the raster's three port registers
(``pix_de``, ``pix_hsync``, ``pix_vsync``), placed beside the pixel pins,
hang on ``clkbuf_4_5_0_raster_clk``, a BUFx12 of the raster's small tree
112 um away in the north strip, and read 114.1 ps. The far-sink step acts
on buffers named as leaves only, and the tree builder put no repeater on
that wire. A copy of the buffer beside them, fed from its parent, is what
put the same registers 60 ps late in r14, and a repeater on the wire adds
a buffer's delay to registers that already stand furthest from the mean,
so this is left for the next run with its cause. On r16's extracted final
wires the port registers stood at most 42.0 ps from the mean, 4.4 ps more
than on its global routes (r12b: 24.3 against 18.8 ps), and the raster's
three registers read 114.8 ps.


Power
-----

``scripts/replay_power.sh`` gives the power of the final netlists of both
levels on the bench's activity at the typical corner, split by OpenSTA's
groups. The standard cells' share is the total less the macros. Release
1.0's (run r12b, the same as r12):

::

  Group (mW)                             workload       replay
  total                                    75.598       14.220
  sequential                               11.177        7.285
  combinational                             5.219        0.643
  clock                                     6.252        3.674
  macro (SRAM Liberty, estimate)           52.950        2.618

Standard cells draw 22.6 mW on the workload and 11.6 mW over the Panel
Replay interval (82,353.9 to 85,170.8 ns), of which the clock network 6.3
and 3.7 mW. Sign-off's own figure, 126.6 mW with the stated SRAM power,
counts 15.0 mW for the standard cells on its default activity.

On r16's final netlists (not signed off, with its two shorts and the
raster's slew) the same measure gives:

::

  Group (mW)                             workload       replay
  total                                    75.490       14.261
  sequential                               11.187        7.285
  combinational                             5.081        0.662
  clock                                     6.272        3.696
  macro (SRAM Liberty, estimate)           52.950        2.618

Standard cells 22.5 mW on the workload (0.11 mW less) and 11.6 mW in
replay (0.04 mW more), the clock 6.3 and 3.7 mW (0.02 mW more). The 1,154
hold buffers that r16 saves are BUFx2 cells on scan links, which switch
only in shift, so the workload's power barely moves. The power class was
not worked on further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12b
     - r14
     - r15
     - r16
   * - Hold buffers of the top at the joins / at global route
     - 997 / 1,226
     - 141 / 295
     - 89 / not counted
     - 79 / 97
   * - Repair buffers of the top at the joins / at global route
     - 3,462 / 3,671
     - not counted (1,756 inserted at placement by its log) / 2,603
     - 3,479 / not counted
     - 3,434 / 3,441
   * - Lane hold / repair buffers
     - 151 / 160
     - 77 / 41
     - 151 / 160 (release 1.0's lane)
     - 151 / 160 (release 1.0's lane)
   * - Wire at the first global route
     - 623,966 um
     - 665,712 um
     - 613,146 um
     - 576,331 um
   * - Global route's repair, worst setup / hold
     - see r12
     - +20.1 / +10.0 ps
     - +5.0 / +10.1 ps
     - +20.4 / +9.2 ps
   * - Pixel port registers from the mean, global routes
     - 18.8 ps
     - 55.5 ps
     - 64.5 ps
     - 37.6 ps
   * - Worst clock-pin slew, global routes
     - 62.0 ps
     - 41.7 ps
     - 60.7 ps
     - 114.1 ps

Scripts
-------

The figures above come from four scripts, none of which ``make`` runs:
``scripts/added_cells.tcl`` (a stage's flow-added cells by kind, hold
buffers by group with clock skew, repair buffers by class),
``scripts/repair_reasons.py`` (the repairs of each stage's log by reason),
``scripts/clock_groups.tcl`` (clock arrival and slew by group at one
corner) and ``scripts/unit_placement.tcl`` (each unit's cells by region).
Each was seen to fail on a missing database or log, and the last also on a
database without macros, an unreadable file and a cell renamed outside the
flow's names.

What was not run
----------------

- No candidate of release 1.1 was signed off, and ``signoff run --release``
  ran only on the lane (``SIGNOFF PASS dprx_lane: 26 passed``, on the lane's
  databases, which are release 1.0's).
- No ``make signoff`` of a candidate started from an empty build folder.
- The lane's chains were restitched only in r14; the flow on ``main`` leaves
  them stitched by location.
- The lanes' 63 hold buffers on their PHY inputs, which the lane's 15 ps
  hold margin at its inputs asks for, were not looked into.
- The resistance-aware global route with M8 was judged only on r15's tree
  and with M8's capacitance at zero, which flatters it.
- The hand-off views, the integration notes and the test-integration note
  keep release 1.0's figures (run r12).
