Run r28: four function mends, laid out once
===========================================

Commit ``1bfb42a`` mends four function bugs that were found on ``e9b6dc8``
at both grades' pixel clocks, each shown by a test of the project's own
under ``tests/``. The lane and the top were rebuilt from synthesis on the
mended RTL in one run. Run r28 is ``make signoff NUM_THREADS=10 RECORD=1``
in a fresh clone of ``2555626`` (the mend and its tests) with an empty build
folder and an empty HOME, followed by ``signoff run --release`` on each
level.

The bugs and their mends
------------------------

Frames after a forced frame. The raster counted V_TIMEOUT from the forced
frame's own start, and a frame that the line writer discarded in the forced
frame did not move the next timeout. A source whose period lay between
V_TIMEOUT - V_TOTAL_MIN and V_TIMEOUT lines kept landing in the next forced
frame. The writer now reports a frame mark that it drops in a forced frame,
and the raster counts the timeout in a counter of its own that every frame
start and every such drop clear. ``tests/forced_frame`` (V_ACTIVE 8,
V_TOTAL_MIN 16, V_TIMEOUT 40, 38-line frames resumed in line 6 to 10 of a
forced frame) saw four to six frames forced where one belongs::

  FAIL 4 frames forced at the port, expected 1
  FAIL frame 2 sent 44.40 lines after the forced frame start never shown
  FAIL next forced frame 40.00 lines after the first, expected 48 or 49

One invalid sync header. A locked lane that met an invalid header set
``resync``, dropped its data blocks until its next ALIGN and held its
descrambler, so it fell a block behind the other three and the deskew
counted an alignment loss. The block is now taken as a data block and
descrambled. ``tests/sync_header`` flips one header bit of one data block::

  FAIL ALIGN_LOSS went from 00000000 to 00000001
  FAIL first frame (source frame 8) lost 13 of 16 lines

The first version of the mend took every invalid header as data. The
locked testbench's ``skew`` run then failed at the fast grade::

  85936.530 ns  ERROR  ALIGN_LOSS did not count both lane faults

That run sends bursts of 15 invalid headers on lane 0, which keeps lock,
and expects them to cost an alignment. At the standard grade it passed only
because a burst hit an ALIGN block. The lane therefore takes the first
invalid header in a window of 64 blocks as data and resyncs at the second,
which passes the locked testbench at both grades by design and the
single-header case above.

BIST restarted after a short low time. The BIST port and registers read
done and fail from the AHB side's copy of the pixel status, which kept the
last run's values for a few AHB cycles after ``mbist_en`` fell. With
``mbist_en`` low for 1 to 4 cycles, ``mbist_done`` rose at once with the old
result. They now wait for the second copy after ``mbist_en`` rises again.
``tests/bist_restart``::

  18018.530 ns  FAIL mbist_done high 8.0 ns after mbist_en fell, before a new run could end (mbist_fail 20000)

Handshakes at a reset. The sending end of ``cdc_handshake`` cleared its
request and held word at its own reset while the receiving end still ran,
which could take the cleared word. The sending end now closes, clears only
once the receiving end has seen it closed and opens again after the clear.
``tests/reset_crossing``::

  case REPLAY_DATA read, pixel reset at cycle 5.50: FAIL 1 faults, first: REPLAY_DATA read with pixel reset at cycle 5.50 ended OKAY with 00000000, expected 10fa1 or an error response
  case handshake u_cdc_link_event under resets: FAIL ... delivered 26 words that its source end never offered

.. list-table::
   :header-rows: 1

   * - Test, either grade
     - ``e9b6dc8`` (the reverse patch in ``tests/cases``)
     - ``1bfb42a``
   * - ``tests/forced_frame``
     - 3 passed, 6 failed
     - 9 passed
   * - ``tests/sync_header``
     - 4 passed, 6 failed
     - 10 passed
   * - ``tests/bist_restart``
     - 8 passed, 16 failed
     - 24 passed
   * - ``tests/reset_crossing``
     - 41 passed, 8 failed
     - 49 passed

On the mended RTL the function checks of sign-off pass at both grades
(lock, design, bench, coverage and mutants, ``signoff run --only`` in the
working checkout), as do ``four_state``, ``replay_gates`` at both grades,
``bist_stuck``, ``sdp_wrap_mutants`` and ``replay_irq_mutants``. The
``entry_on_fall`` interrupt mutant needed its patch's context line updated
for the new term of IRQ_STATUS bit 9. The mutant draw on the new sources
numbers the old survivors 0, 10, 17, 21 and 93 (0, 9, 15 or 16, 20 and 92
before), and 104 at the fast grade (102 before): 26 of 30 and 19 of 20 at
the standard grade, 26 of 30 and 18 of 20 at the fast grade, coverage
99.35% of lines and 97.53% of branches.

Layout and sign-off
-------------------

The lane and the top were built to GDS in ``make signoff`` (lane flow
1,040 s, top flow 9,947 s, beside the CI check of ``034d3f2`` for part of
it). The lane's sign-off gave ``SIGNOFF PASS dprx_lane: 25 passed``, and
``signoff run --release`` on it ``SIGNOFF PASS dprx_lane: 26 passed``. The
lane's setup is +23.8 ps and hold +13.9 ps (release 1.3: +23.9 and
+11.5 ps), with 4,285 cells placed (4,286).

The top's flow closes at the fast grade. Its stages read::

  Clock joins: 6 subtrees, drivers joined in 46 moves
  clock_joins  func_SS setup 22.5 ps, func_FF hold 9.2 ps
  global_route func_SS setup 25.3 ps, func_FF hold 10.2 ps
  Late leaves: 7 leaf buffers to hang on another branch
  ECO round 2: extracted worst setup 2.8 ps, hold 5.3 ps, 0 slew pins over

Sign-off of the top at the standard grade passed every item that finished but two::

  FAIL  crossings    9 of 12 items passed
        fail unlisted/func: 6 crossings with no [[crossing]] entry: u_cdc_config.u_open_sync.q (pix_clk) to u_cdc_config.u_open_echo.sync_stage1 (ahb_hclk), ...
  FAIL  clocks       33 of 34 items passed
        fail pending/*: nothing fails under the pending row lyrebird_dprx:clocks: remove the row

The crossing list named the open level's second synchronizer stage
``sync_stage2``, which synthesis keeps as the instance's ``q``. With the
list mended (``35ec095``), ``signoff run --only crossings`` on r28's
database passed 12 of 12. The pixel port registers read 26.2 ps from the
clock's mean at the slow corner in flat timing, where r27e read 58.1 ps on
the global routes, so the port skew passes at both grades and both
pending rows were removed. The global route hung seven late leaves of the
line buffer's tree (61.6 to 64.2 ps behind their branch buffer) on nearby
branches. Why this build escaped the detour round the third macro column
was not traced.

Own checks at the standard grade, on the final netlists:

.. list-table::
   :header-rows: 1

   * - Flat timing, slow corner setup / fast corner hold
     - r28
     - Release 1.3 (r25)
   * - Pixel clock
     - +108.2 / +5.3 ps
     - +37.6 / +5.1 ps
   * - Link clock
     - +51.7 / +8.9 ps
     - +70.3 / +9.0 ps
   * - AHB clock
     - +455.8 / +10.1 ps
     - +388.3 / +9.7 ps

Scan shift, four-state, ``replay_gates``, ``bist_stuck --final`` and the
four new tests passed at the standard grade.

The fast grade's sign-off ran beside the standard one (``signoff run
signoff/lyrebird_dprx_fast.toml --out build/fast_parallel``, on the
configuration of ``2555626``). Placement, size, grid, structure, design,
equiv, lvs, parasitics, electrical, corners, slack (54 of 54), power,
bench, macros, routing, ir, exceptions, constrained, sdc and coverage
passed, and it failed the same two items, ``clocks`` on its pending row
alone::

  FAIL  clocks       33 of 34 items passed, 3240 s
        fail pending/*: nothing fails under the pending row lyrebird_dprx_fast:clocks: remove the row

Not finished when the session ended: the remaining items of both top
sign-offs (mutants, drc and the rest, with the standard grade's own
checks of power, targets, spares and repair buffers, and the fast grade's
own checks and hand-off), a ``clocks`` run with the pending rows removed,
and ``signoff run --release`` on the top
was not run, since the two configuration faults above fail it. A full
sign-off of the top at both grades with the mended configuration, in one
run each, is the next step.
