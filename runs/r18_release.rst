Runs r17 and r18: release 1.1
=============================

What was run
------------

- r17 ran ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone of
  ``ca32f0a``, with an empty build folder and an empty ``HOME``. Its flow
  was r16's (:doc:`r16_release`): the top's chains stitched again in
  clock-tree order, clock nets of the top on M4 to M8 and leaf copies for
  sinks over 40 um away. Two changes fixed r16's misses: M8 over each lane
  was taken out of the global router's capacity, which had routed
  ``phy_block_lock[1]`` across lane 1 on M8 (6 shorts), and a buffer of a
  small tree's last level that drives registers got the far-sink copy too,
  for the raster's port registers 112 um from their buffer (114.8 ps of
  clock slew).
- Two global routes of the same joined database followed r17 as probes:
  release 1.0's placement, r17's clock-tree steps on M4 to M7, the chains
  stitched again, routed once plainly and once resistance-aware.
- r18 ran ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone of
  ``387cc59``, with an empty build folder and an empty ``HOME``: r17's flow
  with the clock nets back on M4 to M7 and the top's global route
  resistance-aware. The top's ECO stopped in its first round (see below).
  After the fix, ``22d09c4``, the same command ran again in the same clone
  and build folder. Make redid only what the ECO's script feeds: the ECO of
  both levels, and the top's final stage, sign-off, own checks and hand-off.
  The lane came out the same, so the top's earlier stages were kept.
  ``signoff run --release`` then ran on each level in the same clone, each
  with its own ``--out``.

Release 1.1 is not cut. r18 signs the candidate off on its own databases,
but its last stages were rebuilt in a build folder that was not empty, and
the release asks for one ``make signoff`` of the release commit from an
empty one. That run takes about 90 minutes (r18: lane 464 s, top flow to
routing about 60 minutes, ECO 1,252 s, sign-off 1,056 s beside the own
checks and the hand-off) and was not run.

Run r17
-------

Every item of r17 passed but the top's sign-off, which failed one item:

::

  top_signoff      FAILED    990 s  SIGNOFF FAIL lyrebird_dprx (not signed off): 27 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fail top_layer: 66 nets above M7: _12420_ on M8 at 137.616 157.236 um, _13071_ on M8 at 174.992 167.076 um, ...

The specification allows M1 to M7 for signals and keeps M8 and M9 for
power, and sign-off's layer limit counts clock nets as signals. The
plan of r16 and r17 broke that rule from the start, and r16 never reached a
sign-off of its own databases, where it would have shown. In r17's final
database no clock net has a wire on M8 (the highest, on M7, on 7 nets),
while 66 signal nets do: with the clock range reaching M8, the global
router's grid reaches M8 for every net and counts no blockage there (M8's
capacity reduced by 0.00% in r16's log). The signals that took M8 eased M6
over the macro columns, which is the likely cause of the pixel tree's
shorter detours in r16 and r17, since no clock wire crossed on M8. That was
not measured apart.

The rest of r17 met its aims. Detailed routing ended with no violation in
750 s, the ECO at setup +30.0 ps and hold +6.6 ps on the extracted wires,
sign-off's ``clocks`` passed 33 of 33 items (pixel port registers 22.0 ps
from the mean at the slow corner, worst clock slew 46.1 ps), and the joins
inserted 80 hold buffers (997 in r12b). Its figures are in the tables below
beside r18's, as a run that does not count.

Probes after r17
----------------

Both probes route the database that r17's clock-tree and join steps give
on release 1.0's placement (89 hold buffers at the joins), with the clock
nets on M4 to M7:

::

  plainly:            port registers at most 59.9 ps from the mean, line buffer branch 309.9 to 424.4 ps, worst slew 56.7 ps, wire 617,641 um
  resistance-aware:   port registers at most 11.8 ps from the mean, line buffer branch 276.9 to 319.0 ps, worst slew 46.6 ps, wire 610,048 um

Routed plainly, the line buffer's branch nets went round the macro columns
again and put the port registers over sign-off's 47.8 ps, as in r15 (64.5
ps). The resistance-aware route gave less wire and a narrower spread, so
r18 routes the top resistance-aware. The route took 6 min 57 s against
3 min 11 s plainly. The lane, which has no macros, is routed as before.

Run r18
-------

The ECO's first round stopped in detailed routing, 30 s in:

::

  [ERROR DRT-1231] Pin u_tracker.last_line_index\[1\]$_SDFF_PP0_/SE does not have access point
  Error: route_eco.tcl, 410 DRT-1231

The pin's cell was not changed, and its net kept its wires beside the cells
that the round had moved. The ECO now reads such pins from the router's
messages, takes their nets' wires off and routes again, up to three times.
In the second pass:

::

  ECO: extracted worst setup 45.0 ps, hold -6.9 ps, 209 slew pins over
  ECO round 1: 127 cells new or changed, 183 nets to route again
  ECO round 1: u_tracker.last_line_index\[1\]$_SDFF_PP0_/SE has no access point, net7784 routed again
  ECO round 1: extracted worst setup 43.9 ps, hold 5.5 ps, 0 slew pins over

Every item of the second ``make signoff`` passed:

::

  lane_flow        passed     53 s
  lane_signoff     passed    301 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed   1624 s
  top_signoff      passed   1056 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  flat_timing      passed     62 s
  scan_shift       passed     41 s
  four_state       passed      3 s
  replay_gates     passed     12 s
  bist_stuck       passed     98 s
  replay_power     passed    864 s
  targets_lane     passed      2 s
  targets_top      passed     12 s
  targets_all      passed     15 s
  handoff          passed    499 s

``signoff run --release`` on the same databases, each level with its own
``--out``:

::

  SIGNOFF PASS dprx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS lyrebird_dprx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The hand-off of r18 names ``22d09c4`` in its listings. The integration and
test-integration notes keep release 1.0's figures (run r12), since 1.1 is
not cut.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r17 (not counted)
     - r18
   * - Top setup / hold, every mode and corner
     - +27.9 / +5.3 ps
     - +30.0 / +6.6 ps
     - +43.9 / +5.5 ps
   * - Pixel port registers from the mean (sign-off, slow corner)
     - 26.3 ps
     - 22.0 ps
     - 32.0 ps (``clocks`` 33 of 33, 47.8 ps allowed)
   * - Worst clock-pin slew (typical corner, final wires)
     - 58.4 ps
     - 46.1 ps
     - 45.3 ps
   * - Top cells placed
     - 40,496
     - not counted
     - 39,274
   * - Cell area (sign-off)
     - 5,548 um2
     - 5,438 um2
     - 5,460 um2
   * - Signal wire (sign-off)
     - 539,426 um
     - 505,126 um
     - 535,120 um
   * - Power on the workload (sign-off, typical corner)
     - 126.6 mW
     - 126.5 mW
     - 126.6 mW
   * - Flat timing, link / pixel / AHB hold
     - +7.6 / +5.3 / +7.4 ps
     - passed
     - +9.5 / +5.5 / +9.1 ps

Detailed routing of the top ended with no violation (793 s). The global
route's first repair round left setup at -38.4 ps on its new routes, and
the second round brought it to +22.7 ps and hold to +10.1 ps.

Clock-join hold buffers (class 1)
---------------------------------

``scripts/added_cells.tcl`` groups each hold buffer by the path that it
delays and reads the clock skew of each group's worst hold paths (fast
corner, ``func``, a negative figure means that the capture clock arrives
later). Release 1.0's figures are run r12b's, which rebuilt r12 to the same
cells.

.. list-table::
   :header-rows: 1

   * - Group
     - r12b joins
     - r12b global route
     - r12b final
     - r18 joins
     - r18 global route
     - r18 final
   * - Scan links (SI pins)
     - 965
     - 1,125
     - 1,136
     - 46
     - 51
     - 52
   * - Inside the top (register to register)
     - 22
     - 89
     - 116
     - 32
     - 42
     - 51
   * - Into the SRAMs
     - 1
     - 1
     - 147
     - 2
     - 2
     - 86
   * - PHY inputs into the lanes
     - 0
     - 0
     - 21
     - 0
     - 0
     - 0
   * - Other inputs (scan and AHB ports)
     - 9
     - 11
     - 11
     - 9
     - 11
     - 11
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
     - 89
     - 106
     - 200

The cause was the scan links. The chains are stitched by location at global
placement, before the tree exists, and 2,238 of the top's links joined two
leaves. Such a link sees the late and early derates of every tree stage
below the point where its two clock paths part (skew -55.9 ps on average
over r12b's scan groups). The join stage now stitches the top's chains
again in the tree's depth-first order (``flow/lib/scan_restitch.tcl``), with
the same ports, lengths and lane segments:

::

  Scan restitch: links between leaves 313, was 2238; flop to flop wire 15898 um, was 17102 um; 49 idle buffers removed
  [INFO RSZ-0032] Inserted 89 hold buffers.

The joins' hold buffers fell from 997 to 89 (91%), and the final top's from
1,431 to 200 (86%, a quarter being 358). The lanes' leads, the lanes' views
and the inputs' budget reference were not the cause: no hold buffer of the
join stage sits on a path into or out of a lane. The lane keeps its chains
stitched by location, so that its views stay those that the top is placed
against. Its 151 hold buffers are release 1.0's. r17, on another
placement, gave 80 at the joins and 327 in its final top.

Repair buffers (class 2)
------------------------

``scripts/repair_reasons.py`` reads the repairs of each stage's log by
reason. r18's top:

::

  stage             port bufs    slew nets  fanout nets     cap nets   long wires  design bufs   setup bufs    hold bufs      resized
  global_place            244          349            0            1          233         1131            0            0          182
  place                     0           15            0            5            0           57            0            0           10
  clock_joins               0           18            0           10            0          377            2           89           27
  global_route              0          131            0            1            0          218            0           17           55
  route_eco                 0           16            0            0            0           19            0           10            0

The final top holds 3,715 repair buffers, as r12b did, 3,086 of them the
timing-driven global placement's, which the placer keeps. By the net that
each serves: other logic 2,871 (2,885 in r12b), nets of 32 loads or more
433 (432), scan 339 (326), SRAM address and controls 51 (51), lane ports
10, SRAM write data 6, other ports 5. r17, on another placement, held
3,454.

This class stays open. The nets that need repeaters run 60 to 170 um
between the channels of the macro array, so the count follows from the
floorplan. Three attempts are in :doc:`r16_release`. The best, keeping none
of the placer's repairs, gave 2,603 at global route in r14 (29% fewer) but
moved the pixel tree's crossing of a macro column and added 6.7% of wire,
and was not carried into the candidate.

The pixel tree (class 3)
------------------------

``scripts/clock_groups.tcl`` reads each clock's arrival by group at the
typical corner, on the global routes or on the extracted final wires, with
the output port registers' distance from the mean of the clock's registers
and the worst clock-pin slew.

.. list-table::
   :header-rows: 1

   * - Pixel clock, typical corner
     - r12b global route
     - r12b final
     - r18 global route
     - r18 final
   * - Registers, arrival range
     - 286.2 to 388.3 ps
     - 274.8 to 374.2 ps
     - 263.9 to 362.8 ps
     - 256.6 to 365.1 ps
   * - Line buffer branch (1,719)
     - 305.4 to 356.5 ps
     - 288.5 to 344.6 ps
     - 286.8 to 362.8 ps
     - 276.8 to 352.3 ps
   * - Tracker branch (809)
     - 313.6 to 388.3 ps
     - 300.4 to 374.2 ps
     - 294.8 to 354.6 ps
     - 288.8 to 365.1 ps
   * - Raster branch (156)
     - 328.0 to 340.9 ps
     - 317.8 to 330.7 ps
     - 306.4 to 318.7 ps
     - 301.1 to 311.4 ps
   * - BIST branch (55)
     - 325.6 to 330.8 ps
     - 316.8 to 322.0 ps
     - 303.9 to 309.5 ps
     - 300.6 to 306.0 ps
   * - Ungated registers (414)
     - 286.2 to 362.4 ps
     - 274.8 to 339.9 ps
     - 263.9 to 337.7 ps
     - 256.6 to 317.7 ps
   * - SRAM clock pins (18)
     - 274.1 to 311.5 ps
     - 259.1 to 313.9 ps
     - 249.8 to 280.6 ps
     - 241.2 to 284.1 ps
   * - Output port registers, farthest from the mean
     - 18.8 ps
     - 24.3 ps
     - 23.0 ps
     - 30.7 ps
   * - Worst clock-pin slew, any clock
     - 62.0 ps
     - 58.4 ps
     - 61.7 ps
     - 45.3 ps

The macros block M1 to M4, so a clock net that crosses a macro column has
only M6 to cross on, which the signals crowd. Routed plainly, the router
took the branch nets round the columns by a margin that changed with every
change of congestion (port registers 18.8, 55.5, 64.5 and 59.9 ps from the
mean on the global routes of r12b, r14, r15 and the plain probe). The top is
now routed resistance-aware, so that the router weighs a clock wire's
detour by its resistance. On the same joined database that took the port
registers from 59.9 to 11.8 ps. In r18 the global route's two repair rounds
moved nets again, and the port registers read 23.0 ps on its saved routes
and 30.7 ps on the extracted final wires, 17.1 ps inside sign-off's
47.8 ps. The two readings differ by 7.7 ps (r12b: 5.5 ps), which is more
than the few ps that the aim allows, so the class is met on slew and
margin but not on agreement, and stays open on that.

The worst slew on the global routes, 61.7 ps at
``u_pix_rst_sync.sync_stage1``, is on a net that the tree builder does not
build: the pixel reset synchronizer hangs on a repeater (``wire7478``) that
repair puts on the clock port's net, and the ECO's slew step brings it to
44.4 ps on the extracted wires, as it did in r12b. On the final wires every
clock pin is within 45.3 ps, 14.7 ps under the 60 ps limit, which meets the
aim of 5 ps. The far-sink copy for a small tree's last level acted once in
r18, for three sinks of ``clknet_4_4__leaf_raster_clk``. Sign-off reads the
pixel port registers at 32.0, 28.0 and 25.4 ps from the mean at the slow,
typical and fast corners, all 64 within 47.8 ps.

Power (class 4)
---------------

``scripts/replay_power.sh`` gives the power of the final netlists of both
levels on the bench's activity at the typical corner, split by OpenSTA's
groups (``make replay-power``, run by ``make signoff``). The standard cells'
share is the total less the macros.

.. list-table::
   :header-rows: 1

   * - mW, typical corner
     - r12b workload
     - r12b replay
     - r18 workload
     - r18 replay
   * - Total, SRAM Liberty basis
     - 75.598
     - 14.220
     - 75.562
     - 14.204
   * - Macros (SRAM Liberty, estimate)
     - 52.950
     - 2.618
     - 52.950
     - 2.618
   * - Standard cells
     - 22.648
     - 11.602
     - 22.612
     - 11.586
   * - Of which the clock network
     - 6.252
     - 3.674
     - 6.268
     - 3.666

The replay interval is 82,353.9 to 85,170.8 ns of the bench's ``replay``
run in both. The standard cells draw 0.04 mW less on the workload and
0.02 mW less in replay, and the clock 0.02 mW more on the workload. The
hold buffers that the restitch saves are BUFx2 cells on scan links, which
switch only in shift, so the workload's power hardly moves. No change aimed
at power itself, and this class stays open.

What was not run
----------------

- The lane was not changed. Its chains stay stitched by location, so that
  its views stay those that the top is placed against, and its 63 hold
  buffers on the PHY inputs, which its 15 ps input margin asks for, were
  not looked into.
- The probes after r17 ran the global route alone, without its repairs,
  on a database of 8 threads where the flow runs 10.
- No ``make signoff`` of the candidate from an empty build folder, so
  release 1.1 is not cut, and the integration and test-integration notes
  and the README's picture stay release 1.0's. r18's layout picture is the
  same, byte for byte, as r19's (``runs/top_routed.png``).
- The resistance-aware route is not applied to the global route's repair
  rounds, whose incremental routes moved the port registers from the
  probe's 11.8 ps to 23.0 ps.
