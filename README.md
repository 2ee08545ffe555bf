# Lyrebird-DPRX

Lyrebird-DPRX is the link layer of a DisplayPort 2.1 receiver for a 4K 240 Hz
gaming-monitor scaler. It takes four UHBR20 lanes from the receive PHY,
recovers 128b/132b blocks, aligns the lanes, parses the transport stream and
hands the pixel pipeline two 30-bit pixels per pixel clock, with Adaptive-Sync
stretching the vertical blanking down to 48 Hz and Panel Replay letting the
link sleep. It is implemented in the ASAP7 kit at a 1.0 GHz link clock with 18
SRAM macros, memory BIST and scan, as a top level and a lane partition that is
hardened once and placed four times.

<img src="runs/top_routed.png" width="260" alt="Top level, routed">

The picture shows the routed top of run r28 (commit `2555626`, `make
image`), built from synthesis on the mended RTL and signed off at both
grades by run r29. It shows
the four lane partitions along the west edge above the keep-out (red), the
line-buffer and replay-table macros against the east edge, stacked with a
small gap between them, the flops (green) and other cells (grey) in the
channels and strips, the spare-cell groups (magenta, each in a box 2 um
wider than its cells) and the M8 and M9 power straps. It is drawn from the
final database by `flow/lib/image.tcl` and `flow/lib/image.py`.

## Status

`main` is signed off at both speed grades at commit `38418f2` by run r29
(later commits change only documents, run records and one comment in the
lane's RTL; in run r30 both levels synthesized from it to netlists
byte-identical to r28's, so `make` reran synthesis alone and found every
later stage current): `SIGNOFF PASS` on
the lane (25 passed) and on the top at the standard grade (28 passed) and
at the fast grade (28 passed) in one `make signoff NUM_THREADS=10
RECORD=1`, with every own check passed, and then `SIGNOFF PASS` with
`signoff run --release` on the lane (26 passed), the top at the standard
grade (29 passed) and at the fast grade (29 passed), `record` among them.
Run r29 signs off the layout that run r28 built from synthesis on the
mended RTL (a fresh clone of `2555626`, whose flow inputs `38418f2` keeps
unchanged, so `make` reused r28's databases), with the configuration that
mends r28's two configuration faults (see `runs/r29_signoff.rst` and
`runs/r28_mends.rst`).

`main` is not a release. Release 1.5 was planned to keep release 1.4's
outline, keep-out and pins (below), and this layout does not: the die is
sized from the synthesized area in 4-site steps, and the fast grade's
synthesis and the mended RTL came out one step larger, 219.672 x 329.508 um
against 219.456 x 329.184 um, with the keep-out 73.224 x 82.620 um
(73.170 x 82.350 um), the 66 east pins one pitch higher, 25 west pins moved
by about 2.2 um and the north pins placed in another order
(`runs/r29_pins.csv` against `doc/pins.csv`). The latest release is
therefore still 1.4 (commit `0a246f7`, run r26), at the standard grade,
and it and every earlier release carry the four function bugs that commit
`1bfb42a` mends:

- Frames after a forced frame (`tests/forced_frame`). A frame discarded in
  a forced frame now restarts the timeout, so a source whose period lies
  between V_TIMEOUT - V_TOTAL_MIN and V_TIMEOUT lines no longer lands in
  forced frame after forced frame.
- One invalid sync header (`tests/sync_header`). A locked lane takes the
  first block with an invalid header in a 64-block window as a data block,
  and stays aligned if it was one. A second one in the same window resyncs
  the lane, because a burst of invalid headers more likely means lost bits
  than one bit error.
- A BIST run after a short `mbist_en` low time (`tests/bist_restart`).
  `mbist_done`, `mbist_fail` and the BIST registers wait for a status copy
  taken after the sequencer's clear, so they never show the last run's
  result.
- Handshakes at a reset (`tests/reset_crossing`). The sending end of each
  `cdc_handshake` clears only once the receiving end has seen it closed,
  so a REPLAY_DATA read at a pixel reset ends with ERROR or its region's
  entry, never OKAY with 0, and no handshake delivers a cleared word.

Each test fails on the sources of `e9b6dc8` (the reverse patch in
`tests/cases/`) and passes on `1bfb42a` at both grades, and `make signoff`
and CI run all four at both grades. The documents give the rules as the
mended design has them (`doc/interface.rst`, `doc/specification.rst`).

Release 1.5 is to add a fast speed grade on one layout: the same database
and GDS of the top signed off at the standard grade's pixel clock of
1.045 GHz (0.9567 ns, 4K at up to 240 Hz) and at the fast grade's 1.150 GHz
(0.8695 ns, 4K at up to 264 Hz, for a panel clock of 1.14975 GHz), with
parts binned into their grade by test. The link clock, the AHB clock and
scan shift stay as they were. The plan keeps the outline, the keep-out,
the macro and pin places, the power grid, the lane partition and the spare
plan of release 1.4. r29's layout does not keep the outline, keep-out and
pins; the floorplan places the macro array from the core's east edge and
the straps span the core, so they move with the outline too, and they were
not compared with release 1.4's. `main` holds for it the fold of release 1.4's
change (`4a25919`), the fast grade's locked limits and its configuration
`signoff/lyrebird_dprx_fast.toml` reading the same database and GDS, the
fast grade's testbench copies (`make fast-bench`), a flow that closes the
top at the fast grade (run r27b met 869.5 ps after release 1.3's layout
missed it by 49.6 ps, run r27a), and own checks at both grades. A
fast-grade part must be programmed with a V_TIMEOUT of 12,232
(`doc/interface.rst`); no test runs a full 48 Hz frame with it.

The pixel port registers. Sign-off holds them within 5% of
the period of the pixel clock's mean, 47.8 ps at the standard grade and
43.5 ps at the fast grade. The flow holds their clock pins back from the
tree and joins them at the mean, but the 60 `pix_data` registers stand
east of the third macro column, whose branch nets cross the column from
the west and are taken round it by the global router. Four joins missed
the bar in development (`runs/r27_fast_grade.rst`, best 58.1 ps at the slow
corner on the global routes, run r27e). Run r28's layout reads 24.2 ps at
the slow corner in sign-off (run r29, both grades): its global route hung
seven late leaves of the line buffer's tree (61.6 to 64.2 ps behind their
branch) on nearby branches. Why this build escaped the detour that r27e
met was not traced, so the margin rests on this placement, and the cause
(branch nets that cross the third macro column) stays for a later build.

Release 1.4 is a metal-only ECO on release 1.3's routed top (commit
`0a246f7`, run r26), so that the SDP which wraps SDP_COUNT to zero sets its
interrupt (`doc/eco.rst`). Its ECO configuration, patches and make rules
are in `0a246f7` only, and it is built from there.

Release 1.3 is commit `c8c3cf1` (run r25), a new base for the next
tape-out, built from synthesis on sources that hold release 1.2's register
change (IRQ_STATUS and IRQ_ENABLE bits 11 and 12) and carrying spare cells
at both levels. Release 1.2 is commit `d18a14a` (run r21), release 1.1
commit `db92e06` (run r19) and release 1.0 commit `c0d806e` (run r12), and
each stays buildable from its commit. Release 1.2's ECO configuration,
patches and make rules are in `d18a14a` only, and its ECO stages stay in the
flow library (`flow/lib/eco_function.tcl`, `eco_cones.py`,
`eco_netlist.tcl`), which runs them at that commit. Release 1.4's metal-only
stages (`flow/lib/eco_plan.py`, `eco_metal.tcl`, `eco_route.tcl`,
`eco_splice.tcl`, `eco_final.tcl`) stay there too and run at `0a246f7`.
Neither set is used by the build or CI of `main`, whose layout is built from
synthesis. A release is named by its signed-off commit, so a clone
of `main` finds it without a tag (a tag `v1.0` on `a49730e`, whose design
and flow are `c0d806e`'s, is a convenience only).

| Release | Signed-off commit | Run | Verdicts | Main figures |
|---|---|---|---|---|
| 1.0 | `c0d806e` | r12 | `SIGNOFF PASS` on both levels, lane 25 passed and top 28 passed in `make signoff`, and 26 and 29 passed with `signoff run --release` | top setup +27.9 ps and hold +5.3 ps over every mode and corner, lane setup +26.1 ps and hold +12.8 ps, pixel port registers within 26.3 ps of their clock's mean, worst clock slew 58.4 ps, power 126.6 mW on the workload at the typical corner, 57,388 cells placed (top 40,496, lane 4,223 x 4), 1,431 hold buffers in the top |
| 1.1 | `db92e06` | r19 | `SIGNOFF PASS` on both levels, lane 25 passed and top 28 passed in `make signoff`, and 26 and 29 passed with `signoff run --release` | top setup +43.9 ps and hold +5.5 ps over every mode and corner, lane setup +26.1 ps and hold +12.8 ps, pixel port registers within 32.0 ps of their clock's mean, worst clock slew 45.3 ps, power 126.6 mW on the workload at the typical corner, 56,166 cells placed (top 39,274, lane 4,223 x 4), 200 hold buffers in the top |
| 1.2 | `d18a14a` | r21 | `SIGNOFF PASS` on the lane (25 passed), the top as released (28 passed) and the ECO (29 passed, `frozen` and its targets among them) in `make signoff`, and on the lane (26) and the ECO (30) with `signoff run --release`, which compares the figures that `make signoff` recorded | ECO on release 1.1's top: 138 cells added (132 gates, 6 scan flops), 30 removed, 0 moved, 343 nets routed again; setup +43.9 ps and hold +5.5 ps over every mode and corner before and after; AHB flat timing setup +452.1 to +460.8 ps and hold +9.1 to +8.3 ps; 39,382 cells placed in the top (39,274 before); chain 0 521 flops (515 before) |
| 1.3 | `c8c3cf1` | r25 | `SIGNOFF PASS` on the lane (25 passed) and the top (28 passed) in `make signoff`, and on the lane (26) and the top (29) with `signoff run --release` | new base with spare cells: top 50 groups, 550 spares and 50 ties (none in 1.2), lane 5 groups, 55 spares and 5 ties in each copy (none); top setup +37.6 ps and hold +5.1 ps over every mode and corner (1.2: +43.9 and +5.5), lane +23.9 and +11.5 ps (+26.1 and +12.8); cells placed 57,048 (top 39,904, lane 4,286 x 4; 1.2: 56,274, top 39,382, lane 4,223); hold buffers top 315, lane 154 (200 and 151); repair buffers top 3,615, lane 160 (3,713 and 160); standard cells 22.641 mW on the workload and 11.610 mW over Panel Replay (22.618 and 11.592 mW) |
| 1.4 | `0a246f7` | r26 | `SIGNOFF PASS` on the lane (25 passed), release 1.3's top (28 passed) and the ECO (29 passed, `frozen`, `equiv` and its goals among them) in `make signoff`, and on the lane (26 passed) and the ECO (30 passed, `record` among them) with `signoff run --release` | metal-only ECO on release 1.3's top: spares used 2 INVx1 of the 100 (no other type); 0 cells added, removed, moved or resized; 4 nets rerouted (2 new, 2 cut); masks changed M1, V1, M2, V2, M3, V3, M4, masks held every base layer, V4 to V8 and M5 to M9; setup +37.6 ps and hold +5.1 ps over every mode and corner before and after (1.3: +37.6 and +5.1); pixel port registers 43.8 ps from the mean before and after (1.3: 43.8 ps) |
| (main) | `38418f2`, signed off, not released | r29 (r28's layout) | `SIGNOFF PASS` on the lane (25 passed), the top at the standard grade (28 passed) and at the fast grade (28 passed) in `make signoff`, and on the lane (26 passed), the top (29 passed) and the fast grade (29 passed) with `signoff run --release` | the four mends of `1bfb42a` built from synthesis (r28); top setup +108.9 ps at the standard grade and +21.7 ps at the fast grade, hold +5.3 ps, over every mode and corner; lane +23.8 and +13.9 ps; pixel port registers 24.2 ps from the mean; worst clock slew 42.2 ps; power 126.8 mW (standard) and 133.0 mW (fast) on the workload at the typical corner; 57,141 cells placed (top 40,001, lane 4,285 x 4), 332 hold buffers in the top; outline 219.672 x 329.508 um, one sizing step over release 1.4's, and pins moved |

The spare cells follow a plan in the specification's floorplan section.
A group is one stretch of a row with a TIELO and eleven spares (two
inverters, two NAND2, two NOR2, an AOI21, an XNOR2, an AO22 that serves as
a multiplexer, a BUFx8 and a scan flop), each inputs tied and outputs
open, `dont_touch` and LOCKED. The stage `flow/lib/spares.tcl` places the
groups after global placement where the logic is, and nearer where it is
denser: in the north strip, beside and between the lanes, in each channel of the macro
array and by the pixel port on the east edge, never under a macro's
blockage or in the keep-out. The spare flops' clocks are tied low, so they
are on no clock tree and no scan chain, and a fix that uses one hangs it
on the nearest leaf of its clock. `scripts/check_spares.tcl` (`make
check-spares`, run by `make signoff` on both final databases) finds every
spare as planned, tied, unloaded and unmoved, and measures the largest
distance from a register to the nearest group: 26.2 um at the top
against a bar of 40 um, and 14.7 um in the lane against 20 um, both set
before the first run. The integration note gives the plan, a picture of the
groups and how a metal-only fix uses them.

Run r22 (commit `da7bd00`) failed the top's `clocks` check: seven pixel
port registers read 86.9 ps from the clock's mean against 47.8 ps, because
the global route's repair rounds took one branch net of the pixel tree
170 um round the macro columns. The global-route stage hangs the leaves
that a branch reaches over 50 ps late on a nearby branch of the same tree,
and release 1.3 read the port registers at most 43.8 ps from the mean.
Release 1.5's flow takes the port registers off the tree builder's hands;
r28's layout reads 24.2 ps, though the cause of r27e's misses is not yet
removed (see above).

The classes that release 1.1 left open, with release 1.5's development
figures:

- Repair buffers. Release 1.3's top holds 3,612 on 1,999 nets, plus 3
  buffers that the tree stage put on clock nets (3,615 counted by name).
  The first build at the fast grade holds 3,776 on 2,123 nets (run r27b,
  `make repair-nets`), and r28's layout 3,693 on 2,106 nets (run r29,
  `scan_en` alone 308). About 38% of them sit on nets of 400 um and more,
  `scan_en` alone carrying 305, and the nets that carry most of them run
  on M3, M5 and M6.
- Agreement of the pixel port registers' skew on the global routes and on
  the extracted wires. In run r27b they read 55.9 ps on the global routes
  and 48.4 ps extracted at the slow corner.
- Hold buffers. Release 1.2's top held 200 and release 1.3's 315. The
  builds at the fast grade put 116 at the joins and 228 (r27b) to 546 (r27)
  in the global route, where the line buffer's late branches and the port
  registers' joins meet; r28's layout holds 332, 156 of them from the
  joins (run r29). No change aimed at them yet.
- Power. Release 1.3's standard cells take 22.641 mW on the workload and
  11.610 mW over a Panel Replay interval at the typical corner at the
  standard grade, and 23.713 and 11.836 mW on the same netlist at the fast
  grade's clock and bench (leakage 0.053 and 0.061 mW at both, run r27c).
  r28's layout takes 22.842 and 11.752 mW at the standard grade and 23.926
  and 11.989 mW at the fast grade (run r29). No change aimed at power.

The RTL in `rtl/` was frozen at commit `5d5cd28` and changed four times
since: at `bab9f32`, for a failing test (an AHB reset that cut a
REPLAY_DATA read during Panel Replay let the tracker's clock gate close
before the tracker answered), at `3cc17fb`, which takes release 1.2's
signed-off register change into `rtl/` and its test into `tb/` and `model/`
as they were, at `4a25919`, which does the same with release 1.4's SDP
wrap change, and at `1bfb42a`, which mends four function bugs, each with an
own test under `tests/` that fails without the mend (see below). The
testbench's `replay_irq` and `sdp_wrap` runs cover the second and third.
The RTL is frozen again from there.

`signoff/pending` holds no open item since run r28.
The figures in the table below are those of `main` as run r29 signed it
off (r28's layout), at the standard grade unless the fast grade is named,
with release 1.3's from run r25 in brackets where they differ. The
metal-only ECO of release 1.4 left release 1.3's figures as they were
(run r26).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock, lane partition | 1.000 ns | sign-off setup +23.8 ps, hold +13.9 ps (release 1.3: +23.9 and +11.5 ps) | r29 |
| Link clock, top | 1.000 ns | flat timing setup +51.7 ps, hold +8.9 ps, in every mode, at both grades (+70.3 and +9.0 ps) | r29 |
| Pixel clock | 0.9567 ns, and 0.8695 ns at the fast grade | sign-off setup +108.9 ps and hold +5.3 ps over every mode and corner at the standard grade, +21.7 and +5.3 ps at the fast grade (release 1.3: +37.6 and +5.1 ps at the standard grade); flat timing +108.2 and +5.3 ps, and +21.0 and +5.3 ps | r29 |
| AHB clock | 2.000 ns | flat timing setup +455.8 ps, hold +10.1 ps (+388.3 and +9.7 ps) | r29 |
| Port registers | skew at port registers within sign-off's bar of their clock's mean (47.8 ps for the pixel clock, 43.5 ps at the fast grade) | pixel ports within 24.2 ps of the mean at the slow corner in `func` and `mbist` at both grades (release 1.3 and 1.4: 43.8 ps; r22: 86.9 ps; r27e, on the global routes: 58.1 ps); every clock's port skew passes in every mode and corner | r29 |
| SRAM clock lead | 0 to 100 ps ahead of the registers, 50 ps aimed at; at the fast grade 52.8 to 123.1 ps against the pixel registers' mean, 80 ps aimed at against the registers nearby | 38.7 to 89.6 ps at the clock joins against the 80 ps aim, 15 of the 18 macros more than 5 ps short (release 1.3: 33.4 to 83.3 ps against 50 ps); reads and writes meet timing at both grades in sign-off | r28's flow log, r29 |
| Lane clock lead | the lane's tree latency | 71.9 to 80.4 ps at the clock joins against the lane's 99.0 ps, 18.6 to 27.1 ps short (release 1.3: 85.2 to 93.3 ps against 102.3 ps); hold buffers at the joins 156 (129) | r28's flow log |
| Cells | about 49,700 from synthesis and 57,400 placed (the specification's Sizes and margins) | 57,141 standard cells placed (top 40,001, lane 4,285 x 4), 49,737 of them from synthesis with scan and 840 spare cells with their ties (600 in the top, 60 in each lane); sign-off counts 49,421 from the synthesized netlists, buffers and ties aside (57,048, 49,755 and 49,401) | r29 |
| Deskew depth | 4 to 16, set from the first synthesis | 4 | r01 |
| Utilization | 54% of the core less the keep-out | 53.8% with the spare cells and their ties and 53.7% without, in the targets check (lane 57.7% and 57.0% of its core) | r29 |
| Outline | 1.5 times taller than wide, 71,500 to 73,000 um2 | 219.672 x 329.508 um (72,384 um2); releases 1.1 to 1.4: 219.456 x 329.184 um (72,241 um2) | r29, r19 |
| Keep-out | south-west, a third by a quarter, no cells or routing | 73.224 x 82.620 um, blocked on M1 to M9, no cell, row, wire or pin in it (releases 1.1 to 1.4: 73.170 x 82.350 um) | r29, r19 |
| SLVT share | at most 35% of cells | 2.8% of the top with LVT at 27.3%, 2.8% of the lane (release 1.3: 2.8% and 2.7%) | r29 |
| Scan | 16 chains within 10%, one domain each, no synchronizer stage | 520 to 541 flops (chain 0 529), one clock each, 144 synchronizer stages plain (120 before the mended handshakes), the 50 spare flops of the top and 5 of each lane on no chain; all 16 chains shift in simulation of the final netlists | r29 |
| Static IR drop | 2.5% top, 0.5% lane | top 1.71% on the worse rail (1.55%); lane 0.45% | r29 |
| DRC, LVS | no error beyond a stock block's | top: sign-off's deck ran 258 rules on 146 of the die's 726 windows, which it samples: no violation, and 69,585 markers in 17 rules that stock blocks break too, which it does not judge; the kit has no LVS deck, so the GDS's metal was traced to the cells' pins: no short, no open among 41,947 nets. Lane: passes `drc` and `lvs` | r29 |
| Power | on the workload, typical corner | top 126.8 mW on the workload at the standard grade and 133.0 mW at the fast grade, of which 51.0 mW is stated SRAM power (an estimate); on the SRAM Liberty basis 75.8 mW on the workload and 14.4 mW over a Panel Replay interval (`make replay-power`), 82.0 and 14.6 mW at the fast grade; standard cells 22.842 and 11.752 mW, and 23.926 and 11.989 mW at the fast grade; the clock 6.447 and 3.786 mW (release 1.3: 126.6 mW; standard cells 22.641 and 11.610 mW) | r29 |
| Pixel throughput | 2 pixels per pixel cycle, sustained | 2.0 (`bench_pixels_per_cycle`) at both grades | bench `workload`, r29 |
| MBIST | March C- at 1.045 GHz on all 18 macros, simulation passes, and at 1.150 GHz at the fast grade | `mbist` mode met at every corner in sign-off at both grades; all 18 pass in RTL simulation and in sign-off's gate-level runs of each grade's testbench, and in `tests/bist_stuck --final` on the final netlists (zero delay, behavioral SRAM models); a stuck bit fails exactly its macro | r29 |
| Blanking decision | first active line within 6 pixel cycles | within 6, checked by an RTL assertion in every run | bench |
| Testbench mutants | 26 of 30, 14 of 20 | top 26 of 30 (86.7%) and 19 of 20 (95%) at the standard grade, 26 of 30 and 18 of 20 at the fast grade; the survivors listed with their reasons in the verification notes (the tracker gate stuck open is seen by `tests/replay_gates`); the six hand-made mutants of the Panel Replay interrupts all fail `replay_irq` (`tests/replay_irq_mutants`, in CI), and the nine of the SDP flags all fail `sdp_wrap` (`tests/sdp_wrap_mutants`, in CI); lane 30 of 30, 20 of 20 | r29 |
| Coverage | 90% of lines and branches | top 99.35% lines, 97.53% branches; lane 100%, 100% | r29 |
| Equivalence | final netlist against synthesis and RTL | final netlist equal to synthesis (5,864 of 5,864 registers' next states); 5,987 of the top's 5,990 registers' next states proved against the RTL and the other 3 resting on 64 random runs of 20,000 cycles, at both grades | r29 |

## Using the repository

The tools are the machine's: the project's sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Nothing is downloaded.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
at the standard grade and on the lane, `signoff run --only
design,bench,coverage,mutants` at the fast grade (on the testbench copies
that `make fast-bench` writes, with the script's bad-input case), the six
hand-made mutants of the Panel Replay interrupts
(`tests/replay_irq_mutants/run.sh`), release 1.3's RTL and nine hand-made
mutants of the SDP wrap flags (`tests/sdp_wrap_mutants/run.sh`, each must
fail) and the project's own simulations, `replay_gates` at both grades,
beside the flow through global placement and spare cells of the top. Then
it runs `signoff run --early` on both levels, the floorplan and scan checks,
and the spare check on the placed lane with its bad-input case, and beside
them the own tests `forced_frame`, `sync_header`, `bist_restart` and
`reset_crossing` at both grades. The steps
share 14 cores (5 for the flow, 3 each for the checks of the standard
grade, the fast grade and the lane), because the mutant check's equivalence
proofs have a time limit. CI places the top on an abstract of the placed
lane, whose LEF, scan chains and Liberty are written from placement with
estimated wires and ideal clocks. Only the full flow waits for the routed
lane's views. The top's CI stages and its early check run in
`build/ci/tree`, so that check compares no lock, while the function checks
compare it from the checkout. CI took 12 min 29 s on a fresh clone of
`fb4c561` with an empty `HOME` on an idle machine (17 steps passed), and
28 min 36 s on a fresh clone of `034d3f2`, with the four new tests at both
grades, while a full sign-off run used 10 threads beside it (25 steps
passed), 25 min 44 s on a fresh clone of `0876c9f` and 26 min 32 s on a
fresh clone of `6a91e80`, each on an otherwise idle machine (25 steps
passed).
It ends with a `N passed, M failed` line, and a failed step shows its
verdict lines and notes.

Other targets (`LEVEL=lyrebird_dprx` by default, or `LEVEL=dprx_lane`):

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-eco`, `final`, `gds` | one stage, saved as `build/LEVEL/*.odb`; `route-eco` times the routed level on its extracted and written parasitics and, if it misses, repairs slew, hold and setup and routes the nets that the repair touched again, in up to two rounds; `final` also writes the hand-off netlist, DEF, LEF, SDC and SPEF |
| `make lane-views` | the routed lane partition's LEF, GDS, chains, tree latency and Liberty for the top, one corner per session |
| `make handoff`, `integration-figures` | the hand-off views of both levels from their final databases in `build/handoff/LEVEL/` (GDS, LEF, Liberty at SS, TT and FF for `func` and `shift`, netlist with and without the physical cells, SPEF, resolved SDC for each mode, and a listing of sources), and the figures that chip integration needs (outline, pins, straps, clock insertion, scan chains, BIST placement) in `build/handoff/integration_figures.txt`, with the pin list `doc/pins.csv` |
| `make all` | the level to GDS, and for the top `build/lyrebird_dprx/final.png` |
| `make check-floorplan`, `check-final` | the floorplan and scan check on the placed or final level |
| `make early` | `signoff run --early` on the placed level |
| `make spares` | the spare cells of the level placed after global placement, with their plan in `build/LEVEL/spares_plan.txt` |
| `make signoff` | both levels rebuilt to GDS, `signoff run` on the lane (beside the top's build), on the top at the standard grade (beside the own checks below) and on the same top at the fast grade (beside the fast grade's flat timing, power and `replay_gates`, and the hand-off views), with a summary of verdicts in `build/signoff_summary.txt`; it takes hours |
| `make flat-timing`, `scan-shift`, `check-targets`, `replay-power`, `check-spares` | flat timing across both levels, the scan shift simulation of every chain, the targets that `signoff` does not measure (the SLVT share among them), power on the workload and over Panel Replay, and the spare cells of the level, on the final netlists and databases; `FLAT_GRADE=fast` and `POWER_GRADE=fast` take the fast grade's constraints and bench |
| `make flat-timing-case`, `scan-shift-case`, `check-spares-case`, `check-targets-case` | the same checks shown refusing a bad input |
| `make fast-bench`, `fast-bench-case` | the fast grade's copies of the testbench and model in `build/fast` (`scripts/fast_bench.py`: the pixel period 0.8695 ns and the source line of 1,704 link cycles, each found exactly once), and the script refusing a testbench whose period it finds twice or not at all |

A stage is redone when the content of its inputs changes. `build/` holds every
result and can be deleted at any time.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `designs/` | the lane's and the fast grade's design files, beside the top's `design.json` |
| `sim/` | the project's own simulation models of the SRAM macros and the clock gate |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | own tests, with their inputs in `tests/cases/` |
| `constraints/` | SDC by level, mode and grade |
| `flow/` | Tcl flow library (with the ECO stages of releases 1.2 and 1.4) and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, verification notes, integration note with its generated pin list (`pins.csv`), and test-integration note |
| `runs/` | run table and records |
