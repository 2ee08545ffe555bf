Runs
====

Each row is a build with ``make``, at four threads up to r04 and at eight
from r05. Slack is setup at the slow corner with 30 ps uncertainty and 5%
derates (10% on the SRAM macros), with ideal clocks up to r04 and propagated
clocks from r05. Hold is the worst over the slow and fast corners. Area is
the standard-cell area of the top without the lanes and macros, taps
included. Sign-off figures of a level are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS link / pixel / AHB (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - ``008a643``
     - synthesis, both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - r02
     - ``008a643``
     - top placed, depth 8
     - +155.9 / +22.7 / +440.9
     - 0
     - not run
     - not run
     - not run
     - 5,605 (floorplan)
   * - r03
     - ``8e3eb1c`` with uncommitted unit edits
     - both levels placed, depth 4
     - +177.1 / +26.3 / +444.6 (lane +20.4)
     - 0
     - not run
     - not run
     - not run
     - 5,579 (floorplan)
   * - r04
     - ``5d5cd28``
     - both levels placed, chains balanced
     - +181.0 / +25.7 / +441.5 (lane +20.4)
     - 0
     - not run
     - not run
     - not run
     - 5,541
   * - r05
     - ``5479a2e``
     - lane routed, GDS, ``SIGNOFF PASS``
     - lane +25.6 (sign-off)
     - 0
     - +11.5 (fast corner)
     - 0
     - 0 beyond a stock block's
     - 596 (lane)
   * - r06
     - ``2e41644`` and the grid changes of this record
     - top global route; detailed routing stops (DRT-0255)
     - +162.5 / -53.2 / +391.4
     - -53.2
     - +4.4
     - 0
     - not run
     - 5,988 (after the clock tree)
   * - r07a
     - ``91c8efc``
     - top macros on the tracks, SRAM subtrees; detailed routing holds 12 markers
     - +119.3 / -94.1 / +473.1
     - -219.1
     - -45.8 (491 endpoints)
     - 0
     - 12 (M4 spacing, stopped)
     - 
   * - r07b
     - ``89c810f``
     - clock wires buffered in the tree builder; top global route
     - +119.0 / -20.1 / +471.2
     - -20.1
     - -26.9 (16 endpoints)
     - 0
     - not run
     - 5,864
   * - r07
     - ``839e0a8``, signed off on ``349e8ee``
     - lane rebuilt, ``SIGNOFF PASS`` in ``make signoff``
     - lane +26.1 (sign-off)
     - 0
     - +12.8 (fast corner)
     - 0
     - 0 beyond a stock block's
     - 596 (lane)
   * - r07c
     - ``2f75c36``
     - stacked macros apart; top global route, detailed routing stopped
     - +115.7 / -1.0 / +448.1
     - -1.0
     - -36.9 (17 endpoints)
     - 0
     - not run
     - 5,864

   * - r08
     - ``1c72eee``
     - both levels to GDS and sign-off in ``make signoff``; lane ``SIGNOFF PASS``, top open
     - +171.2 / -23.5 / +388.2 (final stage; sign-off -23.5)
     - -23.5
     - -37.5 (76 endpoints, fast corner, shift mode)
     - 0
     - 0 violations (top and lane)
     - 5,867.7 (final stage, top)
   * - r08b
     - ``e48fbd6``
     - ECO stage on r08's routed top, timed on its written parasitics
     - +170.5 / +33.3 / +393.2 (final stage; sign-off setup met)
     - 0
     - -18.3 (5 endpoints, fast corner)
     - 0
     - 0 violations (router)
     - 5,886.2 (final stage, top)

   * - r09
     - ``c11eb48`` and ``1309d11`` (testbench)
     - both levels rebuilt from synthesis to GDS and sign-off in ``make signoff``; ECO in two rounds on the touched nets; lane ``SIGNOFF PASS``, top open
     - +189.6 / +13.6 / +394.4 (final stage; sign-off setup met)
     - 0
     - -11.2 (1 endpoint, slow corner, shift mode; +5.2 at the final stage)
     - 0
     - 0 violations (router)
     - 5,891.1 (final stage, top)
   * - r10
     - ``1a3f9d0`` (fresh clone)
     - both levels rebuilt from synthesis to GDS and sign-off in ``make signoff``; every mode timed from its own constraints; lane ``SIGNOFF PASS``, top open on ``clocks`` and ``electrical``
     - +68.2 / +7.1 / +456.2 (flat timing; sign-off setup met)
     - 0
     - +5.6 (fast corner, every mode; sign-off hold met)
     - 0
     - 0 violations (router)
     - 5,852.3 (final stage, top)
   * - r11
     - ``1a3f9d0`` (r10's databases)
     - probes: the pixel tree's branch nets on estimated and extracted wires, two clock-tree changes judged at global route (both worse, neither kept), and the ECO's slew repeaters on r10's routed top (both pins pass)
     - not timed in full
     - not run
     - not timed in full
     - not run
     - not run
     - not run
   * - r12
     - ``dccfeb4`` (fresh clone), and ``c0d806e`` in the same clone
     - both levels rebuilt from synthesis to GDS and sign-off in ``make signoff``; top open only on a stale ``clocks`` row in pending; after the row was removed, ``make signoff`` again, rebuilding nothing: both levels ``SIGNOFF PASS``, release 1.0
     - +68.2 / +27.9 / +460.2 (flat timing; sign-off setup met)
     - 0
     - +5.3 (fast corner, every mode; sign-off hold met)
     - 0
     - 0 violations (router)
     - 5,851.0 (final stage, top)
   * - r13
     - ``6881dae`` on a copy of r12's build folder
     - resistance-aware global route of the top; the lane routed again to the same views; stopped during the top's global-route repair once r12 met ``clocks``
     - not timed
     - 0 (global route)
     - not timed
     - not run
     - not run
     - not run
   * - r12b
     - ``a49730e`` (empty build folder)
     - release 1.0's flow rebuilt from synthesis to the final stage at 10 threads; the same joins, leads, cell counts, clock slew and power as r12; the figures before release 1.1's changes
     - not run (no sign-off)
     - not run
     - not run
     - 0
     - not run
     - not measured
   * - r14
     - ``6d406ba``, ``558e0b7`` (fresh clone, empty build folder)
     - chains stitched again in tree order, no placer repairs kept, resistance-aware global route, leaf copies at 40 um; stopped at detailed routing with the pixel port registers up to 55.5 ps from the mean on the global routes
     - not timed in full (global route +20.1 ps setup after its second repair)
     - 0 (global route)
     - +10.0 (global route)
     - 0
     - not run
     - not measured
   * - r15
     - ``fc30df6`` (fresh clone, on a copy of r12b's build folder)
     - release 1.0's placement and tree, chains stitched again, three leaves upsized; stopped in the ECO with the pixel port registers up to 64.5 ps from the mean on the global routes
     - not timed in full (global route +5.0 ps setup after its second repair)
     - 0 (global route)
     - +10.1 (global route)
     - 0
     - not run
     - not measured
   * - r16
     - ``f4ada6a``, ``5403728``, ``22628a8`` (r15's clone and build folder)
     - clock nets of the top on M4 to M8, leaf copies at 40 um; the top rebuilt from synthesis, the lane kept; detailed routing stopped at the M8 guides, then with the range widened routed a signal on M8 (6 shorts); no sign-off of its own databases
     - global route +20.4 ps setup after its repair
     - 0 (global route)
     - +9.2 (global route)
     - 0
     - 6 shorts on M8 (router)
     - not measured
   * - r17
     - ``ca32f0a`` (fresh clone, empty build folder)
     - r16's flow with M8 over the lanes kept from the global router and far-sink copies for a small tree's last level; signed off in every item but routing, which found 66 signal nets on M8 against the layer rule
     - pixel setup +30.0 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,438
   * - r18
     - ``387cc59`` (fresh clone, empty build folder), then ``22d09c4`` from the ECO in the same clone
     - clock nets back on M4 to M7, the top's global route resistance-aware; the ECO stopped on DRT-1231, and with the fix ``make signoff`` passed every item on both levels, and ``signoff run --release`` on both; not a release, since the build folder was not empty
     - link +68.2 (flat), pixel +43.9 (sign-off), AHB +452.1 (flat)
     - 0
     - +5.5 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,460
   * - r20
     - ``dc2c48c`` (ECO on r19's top)
     - release 1.2's ECO with whole cones: 212 cells added, 448 nets routed again against a target of 400; sign-off of the ECO failed frozen (no except list yet), goals and record
     - pixel +43.9 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,475
   * - r20b
     - ``9772230`` (ECO on r19's top)
     - released gates reused: 138 cells added, 30 removed, 0 moved, 343 nets routed again; ``SIGNOFF PASS`` on the ECO configuration, own checks passed on the ECO
     - link +68.2, pixel +43.9, AHB +460.8 (flat)
     - 0
     - +5.5 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,471
   * - r22
     - ``da7bd00`` (fresh clone, empty build folder)
     - release 1.3 candidate: both levels with spare cells to GDS and signed off; the lane passed, the top failed ``clocks`` (7 pixel port registers up to 86.9 ps from the mean against 47.8 ps, a branch net detoured round the macro columns) and flat timing failed on the unclocked spare flops
     - link +70.3, pixel +29.5, AHB +376.5 (flat)
     - 0
     - +5.4 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,537
   * - r23
     - ``53aa62f``
     - stopped in the top's global route, whose late-leaf step stopped with EST-0104 in a copy run beside it
     - 
     - 
     - 
     - 
     - 
     - 
   * - r24
     - ``65dd858``
     - stopped at the top's clock joins, the late-leaf step inside the third repair round having stopped with EST-0104 in a copy
     - 
     - 
     - 
     - 
     - 
     - 
   * - r25
     - ``c8c3cf1`` (fresh clone, empty build folder)
     - release 1.3: both levels with spare cells to GDS, every item of ``make signoff`` passed (lane 25, top 28), then ``signoff run --release`` on both levels; five late leaves of the pixel tree moved at global route, pixel port registers 43.8 ps from the mean
     - link +70.3, pixel +37.6, AHB +388.3 (flat)
     - 0
     - +5.1 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,538
   * - r19
     - ``db92e06`` (fresh clone, empty build folder)
     - release 1.1: r18's flow in one ``make signoff``, every item passed on both levels, and ``signoff run --release`` on both; r18's figures but the wire (535,117 um)
     - link +68.2 (flat), pixel +43.9 (sign-off), AHB +452.1 (flat)
     - 0
     - +5.5 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,460
   * - r21
     - ``d18a14a`` (fresh clone, empty build folder)
     - release 1.2: one ``make signoff`` built release 1.1's databases (the top's final database has r19's sha256), applied the ECO and passed every item on the lane, the released top and the ECO, then ``signoff run --release`` on the lane and the ECO; r20b's figures to the last digit
     - link +68.2, pixel +43.9, AHB +460.8 (flat)
     - 0
     - +5.5 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,471
   * - r26a
     - ``0a246f7`` and before (working checkout)
     - release 1.3's top rebuilt, then the first metal-only ECO: two B pins held at one by spare inverters, four nets rerouted, masks M1 to M4 changed; the ECO's sign-off passed every item but ``levels`` and ``record``, since no lane sign-off had run in that folder
     - pixel +37.6 (ECO's sign-off)
     - 0
     - +5.1 (ECO's sign-off)
     - 0
     - none in the sampled windows
     - cells 5,538
   * - r26
     - ``0a246f7`` (fresh clone, empty build folder)
     - release 1.4: the lane, release 1.3's top and the ECO in one ``make signoff``, every item passed (lane 25, top 28, ECO 29, own checks with the ECO's spare check and layer comparison), then ``signoff run --release`` on the lane and the ECO; ECO: no cell changed, 4 nets rerouted, masks M1 to M4
     - link +70.3, pixel +37.6, AHB +388.3 (flat, on the ECO)
     - 0
     - +5.1 (sign-off)
     - 0
     - none in the sampled windows
     - cells 5,538
   * - r27a
     - ``2745893`` (release 1.3's top from r26, timed again)
     - estimate of the fast grade: release 1.3's routed top timed at 869.5 ps, 48 pixel endpoints failing in ``func`` and ``mbist`` (41 from the pixel reset, 7 in the writer's arbitration), pixel port registers -35.0 to +47.8 ps from the mean
     - pixel -49.6 at 869.5 ps (+37.6 at 956.7 ps)
     - 
     - +19.4 at the slow corner
     - 
     - 
     - 
   * - r27b
     - ``ddc310f`` (working checkout, release 1.4's lane views)
     - first build at the fast grade, to GDS: timing met at 869.5 ps with 2.8% SLVT, but the pixel port registers' subtree, joined 129 um away across the macro column, came 40 to 56 ps after the mean on the global routes and 48.4 ps extracted
     - pixel +10.6 at 869.5 ps (flow's extraction)
     - 0
     - +6.0 (flow)
     - 0
     - not run
     - 
   * - r27d
     - ``75deff2`` (working checkout)
     - port registers on leaves joined within 60 um: ``pix_data`` -6.0 to +3.5 ps from the mean on the global routes, the raster's +25.6 ps; stopped after global route
     - pixel +24.8 at 869.5 ps (global route)
     - 0
     - +10.1 (global route)
     - 0
     - not run
     - 
   * - r27
     - ``bf951bd`` (fresh clone, empty build folder)
     - release run stopped in detailed routing: lane built, identical to release 1.4's, and signed off (25 passed); the top's ``pix_data`` leaves joined a branch net that the global router took round the third macro column, 117 to 118 ps after the mean, and 546 hold buffers in the global route
     - pixel +22.9 at 869.5 ps (global route)
     - 0
     - +10.1 (global route)
     - 0
     - not run
     - 
   * - r27e
     - ``8203028`` (r27's tree, joins again)
     - port leaves refused points on nets that cross a macro: ``pix_data`` 49.6 to 58.1 ps after the mean on the global routes at the slow corner (43.2 at the fast corner); stopped after global route
     - pixel +24.9 at 869.5 ps (global route)
     - 0
     - +10.0 (global route)
     - 0
     - not run
     - 

   * - r28
     - ``2555626`` (fresh clone, empty build folder)
     - the four mends of ``1bfb42a`` to GDS at both levels in ``make signoff``: lane signed off (25 passed, 26 with ``--release``); top at both grades every item that finished but ``crossings`` (list naming) and ``clocks`` (stale pending row), pixel port registers 26.2 ps from the mean
     - link +51.7, pixel +108.2, AHB +455.8 (flat timing, standard grade); pixel +2.8 at 869.5 ps (the flow's extraction)
     - 0
     - +5.3
     - 0
     - sign-off ``drc`` (see the record)
     - 
   * - r29
     - ``38418f2`` (r28's clone and layout, every stage current)
     - sign-off of r28's layout with the mended configuration in ``make signoff``: lane 25, top 28 at the standard grade and 28 at the fast grade passed, every own check passed; ``--release``: lane 26, top 29 and fast grade 29 passed
     - link +51.7, pixel +108.2 (+21.0 at 869.5 ps), AHB +455.8 (flat timing)
     - 0
     - +5.3
     - 0
     - 0 in 146 of 726 windows
     - cells 5,574
   * - r30
     - ``6a91e80`` (r28's clone and layout after a pull)
     - ``make LEVEL=dprx_lane all`` and ``make LEVEL=lyrebird_dprx all`` after a change to one comment in the lane's RTL: synthesis alone reran (15 s and 65 s), both netlists byte-identical to r28's (sha256 ``2f95e71b`` lane, ``cd6492d0`` top), every later stage current; no sign-off run
     - 
     - 
     - 
     - 
     - 
     - 

Records: :doc:`r01_first_synthesis`, :doc:`r02_first_placement`,
:doc:`r03_placement_depth4`, :doc:`r04_balanced_chains`,
:doc:`r05_routed_lane`, :doc:`r06_top_clock_and_route`,
:doc:`r07_top_routed` (r07, r07a to r07c), :doc:`r08_first_full_pass` (r08, r08b),
:doc:`r09_eco_rounds`, :doc:`r10_closure`,
:doc:`r11_tree_probes`, :doc:`r12_release` (r12, r13), :doc:`r16_release` (r12b, r14,
r15, r16), :doc:`r18_release` (r17, r18), :doc:`r19_release`, :doc:`r20_eco` (r20, r20b, r21), :doc:`r22_spares` (r22 to r25), :doc:`r26_eco` (r26a, r26), :doc:`r27_fast_grade` (r27a to r27d, r27), :doc:`r28_mends`, :doc:`r29_signoff`; CI's step times: :doc:`ci_time`.
