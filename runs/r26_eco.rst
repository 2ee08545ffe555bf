Runs r26a and r26: release 1.4, a metal-only ECO
=================================================

Release 1.4 makes the SDP that wraps SDP_COUNT to zero set its interrupt
(the interface document, Registers, and SDP counts and resets). It is made
in metal only on release 1.3's routed top, with two of release 1.3's spare
inverters. The estimate, the stages and the procedure are in the ECO's
document (``doc/eco.rst``). Run r26a is the development build in the
working checkout, in which the ECO stages first ran. Run r26 is the release
run, ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone of
``0a246f7`` with an empty build folder and an empty ``HOME``, followed by
``signoff run --release`` on the lane and on the ECO.

Estimate and result
-------------------

The sign-off targets and the held layers were committed in ``1e2e869``
before any ECO stage ran on the top. The estimate in the ECO's document was
written from the plan and the reconnection session of r26a, before the
first sign-off run of the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Target
     - r26a
     - r26
   * - Cells added, removed, moved, resized
     - 0
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Spares used
     - 2 INVx1 (``spare_g25_inv1``, ``spare_g15_inv2``)
     - within 40 um
     - the same, 9.7 and 1.1 um away
     - the same
   * - Nets rerouted
     - 4 (2 new, 2 cut)
     - 4 at most
     - 4
     - 4
   * - Masks changed
     - M1, V1, M2, V2, M3, V3, M4
     - M1 to M4 at most
     - M1, V1, M2, V2, M3, V3, M4
     - M1, V1, M2, V2, M3, V3, M4
   * - Masks held
     - base layers, V4 to V8, M5 to M9
     - V4 to M9
     - base layers, V0, V4 to V8, M5 to M9
     - base layers, V0, V4 to V8, M5 to M9
   * - Setup, hold over every mode and corner
     - unchanged
     - not negative
     - +37.6 ps, +5.1 ps (release 1.3 in r25: the same)
     - +37.6 ps, +5.1 ps (release 1.3 in r26: the same)
   * - Pixel port registers from the clock's mean
     - unchanged
     - 47.8 ps
     - 43.8 ps (release 1.3 in r25: 43.8 ps)
     - 43.8 ps (release 1.3 in r26: 43.8 ps)

The stages' own lines in r26a:

::

  as_sdp: _30174_/B held at 1 gives the patched flag
  as_sdp: cut net _00382_ from _30174_/B; 2 released gates left without a load: _30172_ _30173_
  pr_sdp: _30159_/B held at 1 gives the patched flag
  pr_sdp: cut net _00368_ from _30159_/B; 2 released gates left without a load: _30157_ _30158_
  as_sdp: _30174_/B (OA21x2_ASAP7_75t_R) at (75.00, 308.74) takes spare_g25_inv1, 9.73 um away
  pr_sdp: _30159_/B (OA21x2_ASAP7_75t_R) at (73.70, 319.28) takes spare_g15_inv2, 1.12 um away
  as_sdp: _30174_/B now on eco_one_spare_g25_inv1; _00382_ had wires on M1 M2 M3 V1 V2
  pr_sdp: _30159_/B now on eco_one_spare_g15_inv2; _00368_ had wires on M1 M2 M3 V1 V2
  Window (52.832, 279.997) to (96.122, 329.184) um
  151734 obstructions from the wires of 41848 dropped nets
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 0.
  eco_one_spare_g25_inv1: 54 points, vias and patches copied
  eco_one_spare_g15_inv2: 22 points, vias and patches copied

The scratch route took 45 s, and the whole ECO from the plan to the GDS
about 9 minutes, most of it in extraction and timing. The layer comparison
(``make check-eco-layers``) of r26a:

::

  shapes  M1           19/0        2485278    2485278       0.000198 um2 changed
  shapes  M2           20/0        1532976    1533001       0.031878 um2 changed
  shapes  V1           21/0        4136223    4136223       0.001296 um2 changed
  shapes  V2           25/0         846232     846252       0.004536 um2 changed
  shapes  M3           30/0        1192567    1192597       0.168084 um2 changed
  shapes  V3           35/0         224006     224010       0.000864 um2 changed
  shapes  M4           40/0         333482     333487       0.033792 um2 changed
  shapes  V4           45/0         175182     175182       0.000000 um2 same
  masks changed: M1, M2, V1, V2, M3, V3, M4

A comparison of r26a's final DEF with release 1.3's, made once by hand and
not kept as a check, found the components, special nets, pins and header
identical and exactly the four nets of the estimate different. The sign-off
``frozen`` check makes the same comparison on the databases in every run.

Run r26
-------

r26 rebuilt release 1.3 from an empty build folder and made the ECO from
it. Its top came out the same as r26a's in the final DEF, the netlist and
the SPEF (all but the SPEF's date), while the bytes of the two final
databases differ. The plan, the spares, the scratch route's lines and the
ECO's final DEF are r26a's exactly.

::

  lane_flow        passed    648 s
  lane_signoff     passed    507 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed   4685 s
  top_signoff      passed   2021 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  eco_flow         passed    489 s
  eco_signoff      passed   1480 s  SIGNOFF PASS lyrebird_dprx_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  flat_timing      passed    114 s
  scan_shift       passed     65 s
  four_state       passed      4 s
  replay_gates     passed     16 s
  bist_stuck       passed    152 s
  replay_power     passed   1157 s
  targets_lane     passed      1 s
  targets_top      passed     15 s
  targets_all      passed     17 s
  spares_lane      passed      1 s
  spares_top       passed      6 s
  spares_eco       passed      6 s
  spares_eco_case  passed      6 s
  eco_layers       passed    170 s
  eco_layers_case  passed    204 s
  handoff          passed    499 s

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make signoff NUM_THREADS=10 RECORD=1``
     - 9,787 s (2 h 43 min), exit status 0
   * - ``signoff run --release``, lane and ECO side by side
     - 1,281 s (21 min): ``SIGNOFF PASS dprx_lane: 26 passed`` and ``SIGNOFF PASS lyrebird_dprx_eco: 30 passed``, whose ``record`` passed 19 of 19 items

What failed on the way
----------------------

- The first ECO design file had 13 bench runs, and sign-off's design check
  refused it (``bench/runs: 13 runs (at most 12)``). The ``sdp_wrap`` run now
  begins with the released ``sdp_ecc`` steps and takes that run's place.
- The mutant that leaves the held copy uncleared by a link reset survived
  the first ``sdp_wrap``, which reset the link once. It slips through in 4
  of the crossing's 16 phases, so the run now resets the link at four
  phases (the verification notes).
- On a lane trial, the scratch session stopped at ODB-0364 and ODB-0370,
  because the spares and their tie nets are ``dont_touch``. The scratch copy,
  which is never saved, now clears ``dont_touch`` before it drops nets.
- r26a's sign-off of the ECO failed ``levels`` and ``record`` only: no lane
  sign-off had run in that build folder, so the lanes' 7.6 mW were missing
  from the power (119.06 against 126.61 mW recorded), and the run was not
  recorded. Every other check passed, 29 in all.

Hold buffers of release 1.3
---------------------------

The top held 200 hold buffers in release 1.1 and 1.2 (run r19, ``db92e06``)
and 315 in release 1.3 (run r25, ``c8c3cf1``). Both commits were built
again from empty build folders, release 1.1 up to its route ECO. The
rebuilds gave the recorded counts, 89 and 129 hold buffers at the clock joins
and 200 and 315 at the end, with 106 and 219 after global route. The groups below are
those of ``scripts/added_cells.tcl`` on the clock join database and on the
last database of each build, and the stage counts come from each stage
log's repair lines.

No single change of release 1.3 adds the buffers. The pixel clock's tree
and the global routes of its branches came out differently on the new
placement. The new skew falls on paths into the line buffer's writer and
reader and on the lane 0 outputs into the deskew registers, and the hold
repair of each stage fills it with buffers.

Buffers by stage and group
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Group
     - r19
     - r25
   * - Clock joins
     - Inside the top
     - 32
     - 84
   * - Clock joins
     - Scan joins
     - 46
     - 40
   * - Clock joins
     - Other inputs
     - 9
     - 5
   * - Clock joins
     - Into the SRAMs
     - 2
     - 0
   * - Global route, rounds 1 and 2
     - Inside the top
     - 10
     - 36
   * - Global route, rounds 1 and 2
     - Scan joins
     - 5
     - 15
   * - Global route, rounds 1 and 2
     - Lane to top
     - 0
     - 26
   * - Global route, rounds 1 and 2
     - Other inputs
     - 2
     - 0
   * - Global route, round 3 (after the leaf moves)
     - Inside the top, scan joins
     - none
     - 8, 5
   * - Route ECO, ``repair_timing -hold``
     - Inside the top, scan joins
     - 9, 1
     - 24, 0
   * - Route ECO, block inputs under 15 ps
     - Into the SRAMs
     - 84
     - 72
   * - All stages
     - Inside the top
     - 51
     - 152
   * - All stages
     - All groups
     - 200
     - 315

Of the 115 more buffers, 40 come at the clock joins, 73 in global route and
2 in the route ECO. Rounds 1 and 2 of the global route run in one session,
and their buffers were told apart by name (5 and 72 in r25, 9 and 8 in
r19).

Clock joins
~~~~~~~~~~~

The join stage was run again on each build's tree database up to its hold
repair, and the repair then inserted the same 89 and 129 buffers. Under the
10 ps margin stood 87 endpoints in r19 and 113 in r25. Of these, 51 pixel
endpoints inside the top stood under the margin in r25 alone. Their mean
hold slack fell from 26.6 to 3.5 ps at the fast corner, because their
capture clock came later (261.9 against 278.5 ps) and their launch clock
slightly sooner (233.6 against 229.1 ps). Their data paths were unchanged
(55.2 against 54.8 ps). The means cover the 39 endpoints that r19 also
had under 40 ps.

Thirty of them are ``u_line_buffer.u_writer.queue_data[0][*]`` registers,
which capture ``u_pixel_fifo.rd_data`` through one gate. The pixel FIFO
hangs on leaves 0 to 4 of the ungated pixel root, and the writer's
registers hang on leaves 11 to 14 and 29 of the line buffer's branch
``clknet_3_1_0_line_buffer_clk``. In r25 the tree builder placed that
branch's buffer at (83.3, 142.3) um, south of its leaves (y = 174 to
214 um), and those leaves take the clock at 276 to 286 ps at the fast
corner against 250 to 255 ps on the sibling branch ``clknet_3_0_0``. In
r19 the branch buffer stood at (126.8, 169.6) um and the same leaves took
the clock at 260 to 262 ps, 8 ps before the sibling branch. On these 30
paths the capture clock is 22.2 ps later in r25 and the slack went from
27.4 ps (mean of the 25 seen in r19) to 0.6 ps.

Global route
~~~~~~~~~~~~

In r19 both repair rounds added 17 buffers. In r25 the first round's
incremental routes left hold at -39.1 ps on paths into the line buffer's
reader, and round 2 added 72 buffers. By the end of round 2,
``clknet_3_2_0_line_buffer_clk`` reached its leaves 74 to 78 88.8 to
93.0 ps after its buffer, the detour round the macro column that r22
showed:

::

  Global route repair round 1: worst setup -6.1 ps, hold -39.1 ps on the new routes
  [INFO RSZ-0046] Found 61 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -39.107 | -125.610 | u_line_buffer.u_reader.upper_hold[1]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 72 hold buffers.
  Late leaves: clkbuf_leaf_75_line_buffer_clk 93.0 ps after clknet_3_2_0_line_buffer_clk, to hang on clknet_3_3_0_line_buffer_clk

r19's first round ended at ``hold -1.4 ps``. The worst hold path through each
of r25's 72 buffers, read on the stage's saved database, gives three causes
and three other endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints of round 2
     - Buffers
     - Hold with them
     - Hold without them
   * - Registers on leaves 74 to 79 (the detoured branch), 7 endpoints
     - 18
     - 18.9 to 111.6 ps
     - -8.6 to 50.2 ps
   * - Line buffer writer registers, 23 of them on ``clknet_3_1_0``, 25 endpoints
     - 25
     - 11.0 to 23.9 ps
     - 3.8 to 11.4 ps
   * - ``u_deskew.word_data`` from ``u_lane0/beat_data``, 26 endpoints
     - 26
     - 17.6 to 21.7 ps
     - 5.9 to 9.9 ps
   * - Other, 3 endpoints
     - 3
     - 20.9 to 24.2 ps
     - 8.9 to 9.9 ps

The last column comes from a copy of the database with the 72 buffers
joined out, the changed nets routed incrementally and timed on the global
routes. ``remove_buffers`` refused them (RSZ-0097), so each buffer's loads
were moved onto its input net by hand. Without them, 52 of the 54 endpoints
outside the detoured leaves fall back under the 10 ps margin and none under
zero, so those buffers are still needed. The detoured leaves' 18 buffers
leave 19 to 112 ps, well over the margin, although two of their endpoints
would miss without any (-8.6 and -3.0 ps). The writer group is the skew of
the clock joins again. The joins repaired it to 10 ps on the placement
estimate, and the global routes took up to 6 ps of that back. The deskew registers on link leaves 96 to 98 had
20.1 ps of hold at the joins against 27.0 ps in r19 (capture 168.4 against
161.6 ps), and their skew went from -84.4 ps at the joins to about -98 ps on
the global routes.

The leaf moves came after round 2 and took none of its buffers back. The
third round started at ``-19.132`` ps at ``gen_bank[12].u_sram.check`` and
added 13. Eight of them serve paths from leaf 79, which stayed on
``clknet_3_2_0``, into leaf 78, which moved to ``clknet_3_3_0``, at a skew of
-110 to -112 ps.

Route ECO
~~~~~~~~~

The route ECO's ``repair_timing -hold`` added 24 buffers against 10, and its
worst endpoint was a writer register again::

  ECO: extracted worst setup 37.5 ps, hold -5.0 ps, 211 slew pins over
          0 |       0 |       0 |            0 |    +0.0% |  -4.953 |  -4.953 | u_line_buffer.u_writer.queue_data[0][212]$_DFF_P_/D
  Hold buffers: round 1, 72 endpoints under 15 ps, 72 buffers

The buffers on block inputs fell from 84 (75 and 9 in two rounds) to 72.

Release 1.3's changes
~~~~~~~~~~~~~~~~~~~~~

- None of the six new AHB registers is an endpoint under the margin at the
  joins. The AHB domain had 12 endpoints under the margin there in r19 and 5
  in r25.
- The spare cells change little of the tree. Release 1.3's place, tree and
  join stages were run again on its own global placement without the spare
  stage. The line buffer's tree came out the same, with 358 of 394 tree
  cells in the same place, and the joins found 103 endpoints and inserted
  119 buffers, against 113 and 129 with spares. Between r19 and r25, 368 of
  the 371 tree cells that both builds hold stand elsewhere.
- The late-leaf moves add round 3's 13 buffers only. They follow round 2
  and leave its buffers in place.
- The RTL fold gives global placement a different netlist, and the tree and
  the global routes that follow from that placement account for most of
  the rise. Note that this is an inference from the two builds and the
  trial without spares, not a traced cause.

What was not established
~~~~~~~~~~~~~~~~~~~~~~~~

- Why the tree builder put ``clkbuf_3_1_0_line_buffer_clk`` south of its
  leaves, and why round 1's incremental routes took ``clknet_3_2_0`` round
  the column, was not traced inside the tools.
- The trial without spares ran to the clock joins only. The spares' share
  in global route and in the route ECO was not measured, nor were the 10
  join buffers between 119 and 129 traced.
- Whether the detour of ``clknet_3_2_0`` came with round 1's routes or with
  round 2's was not read directly, since the stage saves no database between
  them.
- The loss of about 14 ps on the lane 0 to deskew paths between the joins
  and round 2 was not split between the lane clock pin and the deskew
  leaves.
- The figures without round 2's buffers rest on global-route parasitics in
  a copy. They were not checked on extracted wires, and the design was not
  changed.
- Release 1.1's build stopped at the route ECO, so its last groups were read
  on the route ECO database. Its final stage repairs nothing, and the sum
  (200) equals the released count.

Settings
--------

The late clock leaf threshold of the global route is now a committed
setting, ``set late_leaf_ps 50`` in ``flow/lib/route_repair.tcl``, with no
environment override. Release 1.3's run r25 used the same 50 ps as the
default of that override.
