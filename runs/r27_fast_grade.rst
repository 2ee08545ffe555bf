Run r27: the fast grade
=======================

Release 1.5 signs one layout of the top off at two pixel clocks, the
standard grade's 1.045 GHz (956.7 ps) and the fast grade's 1.150 GHz
(869.5 ps). The flow closes the top against the fast grade's constraints.
Run r27a times release 1.3's final top at the fast grade before any stage
runs there, and gives the estimate below. The later runs of r27 build the
top at the fast grade.

Estimate from release 1.3's layout (r27a)
-----------------------------------------

Run r27a reads the final top of run r26 (release 1.3's commit ``c8c3cf1``
rebuilt from an empty folder, the database that release 1.4's ECO starts
from) with its extracted wires, in one session per mode at the slow corner,
with ``constraints/lyrebird_dprx_fast.func.sdc`` and ``.mbist.sdc``.
``scripts/grade_paths.tcl`` lists every endpoint under 200 ps with its
worst path, and ``scripts/grade_paths.py`` sorts them into classes. The
standard grade's column comes from the same layout with the standard
constraints. The two modes give the same 48 failing endpoints, because
``mbist_en``'s synchronizer stops its constant and both modes time the same
paths::

  # grade_paths: build/lyrebird_dprx/final.odb, constraints/lyrebird_dprx_fast.func.sdc, corner SS
  # worst setup slack -49.6 ps, hold 19.4 ps

.. list-table::
   :header-rows: 1

   * - Class (pixel domain, slow corner)
     - Failing, func / mbist
     - Worst slack, fast (ps)
     - Worst slack, standard (ps)
     - Cause of the failing paths
   * - Line-buffer read (macro to the east strip)
     - 0 / 0
     - +52.3
     - +139.5
     - 
   * - Line-buffer write and address
     - 7 / 7
     - -49.6
     - +37.6
     - the writer's arbitration, from ``u_reader.read_macro[0]``
   * - Pixel port
     - 0 / 0
     - +45.4
     - +132.6
     - 
   * - BIST
     - 0 / 0
     - +26.8
     - +114.0
     - 
   * - Raster and blanking decision, with the clock gates
     - 2 / 2
     - -41.2
     - +46.0
     - pixel reset into the line buffer's and tracker's gate enables
   * - Replay tracker
     - 11 / 11
     - -21.1
     - +66.1
     - pixel reset
   * - Crossings (handshakes, pixel FIFO)
     - 28 / 28
     - -11.1
     - +76.1
     - pixel reset

The raster's own registers keep +12.1 ps and the SRAMs' write and address
pins +118.0 ps (bank 12, ``wd_in[4]``). Hold is unchanged at +19.4 ps at the
slow corner, because no hold check depends on the period.

Causes and fixes
~~~~~~~~~~~~~~~~

Forty-one of the 48 paths start at ``u_pix_rst_sync.q``, which drives about
3,000 synchronous resets. Its flop takes the clock on an ungated leaf at
391 ps, and the net then passes three BUFx5 placement buffers of 125 to
135 ps each at slews of 66 to 107 ps::

  u_pix_rst_sync.q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)   71.0  461.9
  place7220/Y (BUFx5_ASAP7_75t_L)                     134.5  626.7
  place7218/Y (BUFx5_ASAP7_75t_L)                      46.0  672.7
  place7217/Y (BUFx5_ASAP7_75t_L)                     124.7  797.4
  u_pix_ctrl.u_cg_line_buffer.u_icg/ENA                       936.7  (required 895.5)

The clock gates take the clock on the trunk at 165 to 184 ps and have 72 ps
of setup, so the gate enables lose about 210 ps to skew as well. The
release's flow met the standard grade here without touching the buffers.
The fix is sizing and buffering of the reset net by the flow's timing
repair, now against 869.5 ps: a BUFx12 in LVT takes 30 to 45 ps where the
BUFx5 stages take 125 to 135, so the expected gain is 100 to 150 ps against
the 41.2 ps missing.

The other seven paths run from the reader's ``read_macro[0]`` through the
writer's port arbitration to ``word_count``, ``slot_tag`` and ``write_valid``.
The worst has 17 levels of logic, 11 of them RVT (OR3x1 at 54 to 59 ps
each), and 793 ps of data path. A threshold swap of the RVT cells by slack,
about 20% faster in LVT and 35% in SLVT, gains about 110 ps against the
49.6 ps missing. No pipeline stage is needed, and none of the fixed
latencies is touched (the read to the pixel port within 5 pixel cycles,
stretched blanking ended within 6, the single-cycle 14-bit blanking
compare, and the replay tracker's read latency and gate hold).

The threshold mix of release 1.3's top is 28,050 RVT, 10,735 LVT and
1,119 SLVT cells (2.8%). About 1,800 pixel endpoints lie under 200 ps at the
fast grade against 763 at the standard. The plan keeps SLVT under 10% of the
top's cells, well inside the limit of 35%, and lets the repair take LVT
first.

Read path and the SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 869.5 ps less 30 ps of uncertainty a read has 839.5 ps. The macro's
218 ps, derated by 10%, takes 239.8 ps and leaves 599.7 ps (686.9 ps at the
standard grade) for the wrapper's bypass level, the two read-select levels,
the wire to the east strip and the register's setup. The worst read of r27a
(bank 12 to ``u_reader.word_data[58]``) spends them as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - Bypass level (AO21x1)
     - 55.1
   * - Wire to the east strip and first select level (a BUFx2 placement buffer drives the wire, and the AO222x2 takes its 165 ps slew)
     - 231.3
   * - Second select level (OR4x1, OR3x1)
     - 140.0
   * - Wire buffers
     - 109.9
   * - Register input (NAND2x1, INVx1)
     - 51.1
   * - Setup
     - 14.4
   * - Macro clock lead on the capture register, less pessimism removed
     - -54.6
   * - Slack
     - 52.3

The lead moves slack between reads and writes. Counted against the mean
arrival of all pixel registers (411.2 ps at the slow corner), each macro's
read slack less its lead and write slack plus its lead are what it keeps
with no lead. The worst of both is bank 12, with -2.8 ps of read and
173.1 ps of write slack with no lead. A lead L therefore leaves every read
and write at least S of slack when L lies between S + 2.8 ps and
173.1 ps - S. For S = 50 ps the window is 52.8 to 123.1 ps. Reads and writes
balance at 88 ps, where both keep 85 ps. In r26 the macros led that mean by
24.2 to 76.1 ps, so banks 0, 1 and 3 to 10 stood below the window, and
bank 12 kept 52.3 ps of read slack only through the capture register's own
late clock. The join stage counts a macro's lead against the branch's
registers within 40 um, which for bank 12 read 7.8 ps less than the mean
above (47.3 against 55.1 ps). The joins now aim at 80 ps against those
registers, about 88 ps against the mean, at the balance point.

Pixel port registers
~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers on port paths within 5% of the period of the
clock's mean arrival, 43.5 ps at the fast grade. In r27a the 64 pixel port
registers stand from -35.0 to +47.8 ps off the mean at the slow corner
(-13.6 to +39.0 ps at the fast one):

.. list-table::
   :header-rows: 1

   * - Registers
     - Leaf
     - Off the mean, slow corner (ps)
   * - ``pix_data`` registers, 60
     - line buffer leaves 65, 66 and 70 to 74
     - +30.8 to +47.8
   * - ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - raster, ``clkbuf_4_5__f_raster_clk_far_east``
     - +5.5 to +5.6
   * - ``pix_replay``
     - ungated pixel clock, leaf 13
     - -35.0

The ``pix_data`` registers hang on the leaves of ``clknet_3_2_0`` and its
neighbours, the branch that r26's record traced round the macro column, and
on the line buffer's late branch. Their lateness follows the branch's route,
and the leaf moves of the global route cover it only while a nearby branch
happens to arrive sooner. The fix takes them off the tree builder's hands.
The tree stage holds back the clock pins of the registers that drive
``pix_*`` as it holds back the SRAMs', and the join stage hangs them on a
subtree of their own below their own gated branch, joined where the subtree
gives them the pixel clock's mean arrival (a lead of 0). The joins settle
within 8 ps on the placement estimate, and one subtree spreads its pins by a
few picoseconds, so the port registers should stand within about 15 ps of
the mean at every corner, against the 33.5 ps that the 10 ps margin allows.

The tree of the line buffer itself comes out of a new placement, since the
RTL and the synthesis period change. If its branches come out as in r25,
the top keeps about 315 hold buffers; a tree without the late branch and the
detour gave 200 in release 1.2, which is the count to expect once the
branch no longer trails its sibling.

Function checks at both grades (r27c)
-------------------------------------

Run r27c ran ``signoff run --only design,bench,coverage,mutants`` on both
grades' configurations at ``4a25919``, the fast one on the copies that
``scripts/fast_bench.py`` writes, one after the other at four jobs and then
side by side at three:

.. list-table::
   :header-rows: 1

   * - Figure
     - Standard grade
     - Fast grade
   * - Bench, 12 runs
     - passed
     - passed
   * - ``bench_pixels_per_cycle``
     - 2
     - 2
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 19 of 20
     - 18 of 20 (number 102 survives, see the verification notes)
   * - Line and branch coverage
     - 99.34% and 97.46%
     - 99.34% and 97.46%
   * - Time alone at ``-j 4``, side by side at ``-j 3``
     - 321 s, 410 s
     - 326 s, 427 s

The own checks that take the period ran in r27c on release 1.3's final top
from r26, at both grades (``make flat-timing``, ``FLAT_GRADE=fast``,
``make replay-power``, ``POWER_GRADE=fast``, ``make check-targets``), and
``tests/replay_gates/run.sh`` ran in both grades on the RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Standard grade
     - Fast grade
   * - Flat timing, pixel setup at SS
     - +37.6 ps, passes
     - -49.6 ps on 48 endpoints, fails (as r27a)
   * - Power at TT, standard cells, workload and Panel Replay
     - 22.641 and 11.610 mW
     - 23.713 and 11.836 mW
   * - Standard-cell leakage, workload and Panel Replay
     - 0.053 and 0.061 mW
     - 0.053 and 0.061 mW
   * - All of the top on the SRAM Liberty basis, workload
     - 75.591 mW
     - 81.740 mW
   * - ``replay_gates``, 15 cases with period and bench checks
     - 17 passed
     - 17 passed, 8 wait states on every read in Panel Replay

The SLVT share was 2.8% of the top's cells, 2.7% of the lane's and 2.8% of
all levels, and ``make check-targets-case`` failed the share against a
limit lowered to 1%.

First build at the fast grade (r27b)
------------------------------------

Run r27b built the top from synthesis in the working checkout at
``ddc310f`` (the flow closing at 869.5 ps, the SRAMs aimed at 80 ps of
lead and the port registers held back and joined on one subtree per
branch), on the lane views of release 1.4. Timing closed at the fast grade
with little SLVT, but the pixel port registers did not:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - r27b
   * - Setup, ``func`` and ``mbist``, slow corner (flow's extraction)
     - met, with no pipeline stage
     - +10.6 ps (global route +20.4 ps after its third round)
   * - Hold, fast corner
     - unchanged
     - +6.0 ps
   * - SLVT share of the top's cells
     - under 10%
     - 2.8% (1,106 of 40,168), LVT 27.2%
   * - Utilization of the core less the keep-out
     - 
     - 53.9%
   * - Pixel port registers from the mean, slow corner
     - within about 15 ps
     - up to +55.9 ps on the global routes and +48.4 ps extracted (the 64 pixel port registers; the 70 registers on pixel-clock port paths -20.3 to +55.9 ps on the global routes)
   * - Hold buffers (joins, global route, route ECO)
     - about 315, or 200 with a better tree
     - 116, 228 and 17, with 63 more on block inputs
   * - Repair buffers (``scripts/repair_nets.tcl``)
     - 
     - 3,776 on 2,123 nets (release 1.3: 3,612 on 1,999)

The join stage put the 60 ``pix_data`` registers within 8 ps of the mean
on the placement estimate::

  Subtree port_clk_line_buffer_clk_driver: 60 pins, whose driver's input should see 419.1 ps
  u_line_buffer.u_reader.pix_data\[59\]$_SDFF_PP0_/CLK    415.9    423.0     -7.1      0.0

The subtree's BUFx24 driver stood at (180.6, 158.2) um in the east strip
and joined ``clknet_2_3_0_line_buffer_clk`` at its buffer at
(132.6, 239.5) um, 129 um away across the macro column. The placement
estimate prices that wire at 0.05 ps a micron, and on the global routes and
the extracted wires the subtree's leaves arrived 40 to 56 ps after the mean.
The raster's and the ungated subtrees, joined nearer, stayed within 10 ps.

Attempt 2 gives the port registers one stage of leaves, up to 16 registers
each, and joins each leaf within 60 um of it (widened to 120 and 240 um
where the branch has no point that near), so that no join wire crosses the
macro column and the estimate holds.

The global route added 216 hold buffers in its first round against 5 in
release 1.3's build, on the new routes of the same kinds of path (``hold
-17.7 ps on the new routes``). That was not traced in this run.

Leaves joined near the port registers (r27d)
--------------------------------------------

Run r27d rebuilt the top at ``75deff2``, where every port register's
branch took leaves of up to 16 registers, each joined within 60 um. On the
placement estimate the 60 ``pix_data`` registers stood 4 ps after the mean,
but the raster's three found only two points of ``raster_clk`` within reach
and stood 50.5 ps after it. The run was stopped after global route, where
the ``pix_data`` registers read -6.0 to +3.5 ps from the mean at the slow
corner, ``pix_hsync``, ``pix_de`` and ``pix_vsync`` +25.6 ps and
``pix_replay`` -20.5 ps::

  Clock joins: port_clk_line_buffer_clk_leaf_3 drives 12 port registers, 35 points of line_buffer_clk within reach
  Clock joins: port_clk_raster_clk_leaf_0 drives 3 port registers, 2 points of raster_clk within reach
  Global route repair round 3: worst setup 24.8 ps, hold 10.1 ps on the new routes

The near leaves are therefore kept for the line buffer's branch alone
(``bf951bd``), and the raster's and the ungated registers keep the subtree
of r27b, which put them within 10 ps on the extracted wires.

Release run stopped (r27)
-------------------------

Run r27 started the release run on ``bf951bd`` (a fresh clone, an empty
build folder and an empty ``HOME``, ``make signoff NUM_THREADS=10
RECORD=1``). The lane passed its flow (420 s) and its sign-off (25 passed,
407 s), and its final DEF, netlist and views came out identical to release
1.4's. The top's clock joins put the ``pix_data`` registers 3 ps and the
raster's 18 ps after the mean on the placement estimate. On the global
routes three of the four ``pix_data`` leaves came 117 to 118 ps after the
mean at the slow corner. They had joined ``clknet_3_2_0_line_buffer_clk``
within 60 um, at the input of one of its leaves in the channel east of the
third macro column, but the net's buffer stands at (133.1, 144.2) um, west
of that column, and the global router took the net round it::

  Late leaves: clkbuf_leaf_74_line_buffer_clk 121.8 ps after its branch buffer
  Late leaves: clkbuf_leaf_73_line_buffer_clk 121.1 ps after its branch, no branch nearby in time
  Global route repair round 1: worst setup -12.8 ps, hold -66.4 ps on the new routes
  [INFO RSZ-0032] Inserted 481 hold buffers.

This is the detour of release 1.3's record again, on another net and now
121 ps long, and it also filled the line buffer's late leaves with hold
buffers (65 and 481 in the first two rounds). The run was stopped in
detailed routing, since the ``clocks`` check could not pass at either
grade (118.5 ps against 43.5 and 47.8 ps).

Attempt 4 (run r27e) keeps the near leaves but refuses a join point on a
net whose driver stands across a macro from the leaf, so that no port leaf
hangs on a net that crosses a macro column. It reruns r27's build from the
clock joins with that change alone.

Join points on the leaves' side of the macros (r27e)
----------------------------------------------------

Run r27e reran r27's top from its clock tree with the join stage of
attempt 4: a port leaf may not join a net whose driver stands across a
macro from it. Each ``pix_data`` leaf then found 15 or 16 points within
reach, all on leaf nets of the channel east of the third macro column, and
the joins left the registers 35 to 42 ps after the mean on the placement
estimate. On the global routes they came 49.6 to 58.1 ps after it at the
slow corner, because every point of ``line_buffer_clk`` in that channel
takes the clock over a net that crosses the column from the west, and those
nets reach their leaves late::

  Late leaves: clkbuf_leaf_74_line_buffer_clk 68.4 ps after its branch buffer
  Global route repair round 3: worst setup 24.9 ps, hold 10.0 ps on the new routes

.. list-table::
   :header-rows: 1

   * - Registers on pixel-clock port paths, global routes
     - Slow corner
     - Typical
     - Fast
   * - r27e, at most from the mean (ps)
     - 58.1
     - 48.9
     - 43.2
   * - Bar, fast grade and standard grade (ps)
     - 43.5 and 47.8
     - 43.5 and 47.8
     - 43.5 and 47.8

Without the port leaves on ``clknet_3_2_0``, the global route added 64 hold
buffers in its second round against r27's 481, and the detour of that net's
leaves fell from 121 to 68 ps. The run was not taken further.

What limits the port registers
------------------------------

Four joins of the pixel port registers have missed the bar of 43.5 ps, at
the slow corner on the global routes or extracted:

.. list-table::
   :header-rows: 1

   * - Run
     - Join
     - ``pix_data`` registers from the mean
   * - r27b
     - one subtree, its driver joined 129 um away across the third macro column
     - +56 ps (global routes), +48.4 ps (extracted)
   * - r27d
     - leaves within 60 um of any point
     - -6.0 to +3.5 ps (global routes), but the raster's +25.6 ps
   * - r27
     - the same for the line buffer's registers alone
     - +117 to +118 ps (global routes), on a net that crosses the column
   * - r27e
     - the same, refusing nets that cross a macro
     - +49.6 to +58.1 ps (global routes)

The cause is the line buffer's tree, not the joins. The registers east of
the third macro column, the pixel port's among them, are fed by branch nets
whose buffers stand west of the column. The macros block M1 to M4, so such
a net crosses on M6 alone, and the global router takes it round the column
by 60 to 122 ps, a margin that changes with the congestion of each build
(r27d's routes happened to cross directly). The same detour put 481 hold
buffers into r27's global route. Release 1.3's layout passed the standard
grade's bar by 4.0 ps through the global route's leaf moves, and no join
of the port registers can mend a channel whose whole tree arrives late.

The routing guides of ``clknet_3_2_0_line_buffer_clk`` show the detour.
In r27 the net's only M6 crossing of the third column lies at its south
end, at y = 62 um from x = 130 to 173 um, so the net runs about 80 um down
the channel west of the column and back up the channel east of it (200 um
of guides on M5 against 43 on M6), to leaves at y = 108 to 167 um. In r27e
it crosses in steps between y = 136 and 144 um, the same column with
another congestion, and reaches the same leaves 68 ps after its buffer::

  r27   M6:130,62-173,62
  r27e  M6:132,143-141,143 M6:143,142-149,143 M6:148,136-153,137 M6:152,137-174,138

The next step is at the cause: M6 over the column is full where the
channel's branch nets need to cross, so those nets need either a crossing
that the router keeps for them or a path into the channel that does not
cross the column at all, such as a branch fed down the channel from the
north strip, where no macro stands. Either is judged at global route by the
lateness of the leaves east of the column. No release run was made with this flow, and the flow on
``main`` keeps attempt 4's joins, whose result does not depend on the
router's luck.
