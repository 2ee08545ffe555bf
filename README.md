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

The picture shows the routed top of release 1.2, the ECO's final database
(run r21, `make eco-image`), which looks as release 1.1's: the four lane
partitions along the west edge above the keep-out (red), the line-buffer and
replay-table macros against the east edge, stacked with a small gap between
them, the flops (green) and other cells (grey) in the channels and strips,
and the M8 and M9 power straps. It is drawn from the final database by
`flow/lib/image.tcl` and `flow/lib/image.py`.

## Status

Release 1.2 is commit `d18a14a`, which run r21 signed off
(`make signoff NUM_THREADS=10 RECORD=1` from a fresh clone with an empty
build folder and an empty `HOME`, 2 h 1 min, then `signoff run --release`
on the lane and the ECO side by side, 15 min). It adds two
interrupt sources, IRQ_STATUS and IRQ_ENABLE bits 11 and 12 for the start
and end of Panel Replay (`doc/interface.rst`, Panel Replay interrupts), as a
functional ECO on release 1.1's routed top. One `make signoff` from a fresh
clone with an empty build folder builds release 1.1's databases, applies the
ECO and gives `SIGNOFF PASS` for the lane partition, for the top as released
in 1.1 and for the ECO's configuration, `signoff/lyrebird_dprx_eco.toml`,
whose `frozen` check holds the ECO to release 1.1's ports, pins, outline,
placement and clock tree. Every own check of `make signoff` runs on the
ECO's database and patched sources and passes, and `signoff run --release`
gives `SIGNOFF PASS` on the lane and on the ECO. The top's hand-off views
come from the ECO's database.

Release 1.1 is commit `db92e06` (run r19) and release 1.0 commit `c0d806e`
(run r12), and each stays buildable from its commit. A release is named by
its signed-off commit, so a clone of `main` finds it without a tag (a tag
`v1.0` on `a49730e`, whose design and flow are `c0d806e`'s, is a
convenience only).

| Release | Signed-off commit | Run | Verdicts | Main figures |
|---|---|---|---|---|
| 1.0 | `c0d806e` | r12 | `SIGNOFF PASS` on both levels, lane 25 passed and top 28 passed in `make signoff`, and 26 and 29 passed with `signoff run --release` | top setup +27.9 ps and hold +5.3 ps over every mode and corner, lane setup +26.1 ps and hold +12.8 ps, pixel port registers within 26.3 ps of their clock's mean, worst clock slew 58.4 ps, power 126.6 mW on the workload at the typical corner, 57,388 cells placed (top 40,496, lane 4,223 x 4), 1,431 hold buffers in the top |
| 1.1 | `db92e06` | r19 | `SIGNOFF PASS` on both levels, lane 25 passed and top 28 passed in `make signoff`, and 26 and 29 passed with `signoff run --release` | top setup +43.9 ps and hold +5.5 ps over every mode and corner, lane setup +26.1 ps and hold +12.8 ps, pixel port registers within 32.0 ps of their clock's mean, worst clock slew 45.3 ps, power 126.6 mW on the workload at the typical corner, 56,166 cells placed (top 39,274, lane 4,223 x 4), 200 hold buffers in the top |
| 1.2 | `d18a14a` | r21 | `SIGNOFF PASS` on the lane (25 passed), the top as released (28 passed) and the ECO (29 passed, `frozen` and its targets among them) in `make signoff`, and on the lane (26) and the ECO (30) with `signoff run --release`, which compares the figures that `make signoff` recorded | ECO on release 1.1's top: 138 cells added (132 gates, 6 scan flops), 30 removed, 0 moved, 343 nets routed again; setup +43.9 ps and hold +5.5 ps over every mode and corner before and after; AHB flat timing setup +452.1 to +460.8 ps and hold +9.1 to +8.3 ps; 39,382 cells placed in the top (39,274 before); chain 0 521 flops (515 before) |

Release 1.2 keeps `rtl/`, `tb/`, `constraints/`, the locked limits and
release 1.1's flow stages as they are, so `make` still builds release 1.1's
databases from them. The register change is the patch
`eco/replay_irq_rtl.patch`, with its test in `eco/replay_irq_tb.patch`.
`flow/eco.mk` applies both to a copy in `build/eco`, synthesizes the
patched RTL with the released script, compares its netlist with the
released one cone by cone (`flow/lib/eco_cones.py`), and takes the changed
cones into release 1.1's final database (`flow/lib/eco_function.tcl`),
reusing the released gates of the same structure. The released route ECO
and final stages then time the extracted wires, which missed nothing, and
fill. The ECO's targets on cells added, removed and moved and on nets
routed again were set from the cone estimate before its first run. That
run took the cones whole and routed 448 nets again, over the target of
400, and reusing the released gates brought it to 343. `runs/r20_eco.rst`
records the runs, and the base's lack of spare cells is a known limit in
the integration note.

Release 1.1 changes the flow, the clock tree and the documents, and keeps
the RTL, the testbench, the constraints and the locked limits of 1.0. Run
r19 (`make signoff NUM_THREADS=10 RECORD=1`, 1 h 43 min with the hand-off)
gave r18's figures to the last digit but the wire length (535,117 against
535,120 um). `runs/r19_release.rst` records it, and `runs/r18_release.rst`
gives each class against release 1.0 (run r12b, which rebuilt r12):

- Hold buffers. In release 1.0, 965 of the 997 hold buffers of the clock
  joins sat on scan links between flops of different leaves, because the
  chains are stitched by location before the tree exists. The join stage
  now stitches the top's chains again in the tree's order, and the joins
  insert 89 hold buffers, the final top holds 200 (1,431 in r12b).
- The pixel tree. The macros block M1 to M4, so a clock net that crosses a
  macro column has only M6 to cross on, and routed plainly the router took
  the pixel tree's branch nets round the columns by a margin that changed
  with every change of congestion (port registers 18.8 to 64.5 ps from the
  clock's mean on the global routes of r12b to r15). The top is now routed
  resistance-aware: on one joined database that took the port registers
  from 59.9 to 11.8 ps. In r19 they read 23.0 ps on the global routes and
  30.7 ps on the extracted wires (typical corner), and every clock pin is
  within 45.3 ps of slew. The two readings still differ by 7.7 ps, more
  than the few ps aimed at, so this class stays open on agreement.
- Repair buffers. The top holds 3,715, as in release 1.0, and this class
  stays open. The nets that need repeaters run 60 to 170 um between the
  channels of the macro array. Keeping none of the placer's repairs cut
  them by 29% at global route (run r14) but moved the pixel tree.
- Power (bench activity, typical corner, the total less the macros).
  Standard cells 22.6 mW on the workload and 11.6 mW over a Panel Replay
  interval in both r12b and r19 (22.648 and 11.602 against 22.612 and
  11.586 mW), of which the clock 6.3 and 3.7 mW. The hold buffers saved sit
  on scan links, which switch only in shift. No change aimed at power
  itself, and this class stays open.

The RTL in `rtl/` was frozen at commit `5d5cd28` and changed once since, at
`bab9f32`, for a failing test: an AHB reset that cut a REPLAY_DATA read
during Panel Replay let the tracker's clock gate close before the tracker
answered, and the gate now stays open for two pixel cycles after the
request falls. The testbench's `replay` run covers it. Release 1.2 leaves
`rtl/` as it is: its register change is the patch in `eco/`, applied to a
copy under `build/eco`.

`signoff/pending` is empty. The figures in the table below are release
1.2's, measured on the ECO's top by run r21. A row whose run is r19 is
release 1.1's and is one that the ECO leaves as it is (the lane, the clock
joins, the outline).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock, lane partition | 1.000 ns | sign-off setup +26.1 ps, hold +12.8 ps | r19 (as r07 to r18) |
| Link clock, top | 1.000 ns | flat timing setup +68.2 ps, hold +9.5 ps, in every mode | r21 |
| Pixel clock | 0.9567 ns | sign-off setup +43.9 ps, hold +5.5 ps over every mode and corner; flat timing the same | r21 |
| AHB clock | 2.000 ns | flat timing setup +460.8 ps, hold +8.3 ps (release 1.1: +452.1 and +9.1 ps) | r21 |
| Port registers | skew at port registers within sign-off's bar of their clock's mean (47.8 ps for the pixel clock) | pixel ports within 32.0 ps of the mean at the slow corner (26.3 ps in r12, 63.3 ps in r10); every clock's port skew passes in every mode and corner | r21 |
| SRAM clock lead | 0 to 100 ps ahead of the registers, 50 ps aimed at | 31.3 to 84.1 ps at the clock joins | r19 |
| Lane clock lead | the lane's tree latency, 102.3 ps | 83.7 to 91.8 ps at the clock joins, 10.5 to 18.6 ps short of the aim (119 to 240 ps in r09); hold buffers at the joins 89 (997 in r12, 1,287 in r09) | r19 |
| Cells | about 49,700 from synthesis and 57,400 placed (the specification's Sizes and margins) | 56,274 standard cells placed (top 39,382, lane 4,223 x 4), 49,852 of them from synthesis with scan; sign-off counts 49,401 from the synthesized netlists, buffers and ties aside (release 1.1: 56,166, 49,742 and 49,386) | r21 |
| Deskew depth | 4 to 16, set from the first synthesis | 4 | r01 |
| Utilization | 54% of the core less the keep-out | 53.7% at the final stage and in the targets check (lane 57.0% of its core) | r21 |
| Outline | 1.5 times taller than wide, 71,500 to 73,000 um2 | 219.456 x 329.184 um (72,241 um2) | r19 |
| Keep-out | south-west, a third by a quarter, no cells or routing | 73.15 x 82.30 um, blocked on M1 to M9, no cell, row, wire or pin in it | r19 |
| SLVT share | at most 35% of cells | 2.9% (lane 2.8%) | r21 |
| Scan | 16 chains within 10%, one domain each, no synchronizer stage | 515 to 540 flops (chain 0 521 with the ECO's six flops), one clock each, 120 synchronizer stages plain; all 16 chains shift in simulation of the final netlists | r21 |
| Static IR drop | 2.5% top, 0.5% lane | top VDD 1.41%, VSS 1.53%; lane 0.45% | r21 |
| DRC, LVS | no error beyond a stock block's | top: sign-off's deck ran its rules on 146 of the die's 726 windows, which it samples: no violation, and 44,985 markers in 17 rules that stock blocks break too, which it does not judge; the kit has no LVS deck, so the GDS's metal was traced to the cells' pins: no short, no open. Lane: passes `drc` and `lvs` | r21 |
| Power | on the workload, typical corner | top 126.6 mW on the workload, of which about 104.0 mW the SRAM macros (53.0 mW from their Liberty and 51.0 mW of stated macro power, so an estimate; earlier releases gave 111.6 mW here, which counted the four lanes' 7.6 mW with the macros); over a Panel Replay interval 14.2 mW against 75.6 mW on the workload, both on the SRAM Liberty basis, since the gates stop the macros' clocks (estimates, `make replay-power`); standard cells 22.6 and 11.6 mW of these, the clock 6.3 and 3.7 mW (22.618 and 11.592 mW on the ECO's top against release 1.1's 22.612 and 11.586) | r21 |
| Pixel throughput | 2 pixels per pixel cycle, sustained | 2.0 (`bench_pixels_per_cycle`) | bench `workload` |
| MBIST | March C- at 1.045 GHz on all 18 macros, simulation passes | `mbist` mode met at every corner in sign-off; all 18 pass in RTL simulation, in sign-off's gate-level runs of the testbench and in `tests/bist_stuck --final` on the final netlists (zero delay, behavioral SRAM models); a stuck bit fails exactly its macro | r21 |
| Blanking decision | first active line within 6 pixel cycles | within 6, checked by an RTL assertion in every run | bench |
| Testbench mutants | 26 of 30, 14 of 20 | top 26 of 30 (86.7%), 19 of 20 (95%) on the released sources and on the ECO's patched ones, the same five survivors listed with their reasons in the verification notes (the tracker gate stuck open is seen by `tests/replay_gates`), none in the ECO's logic; lane 30 of 30, 20 of 20 | r21 |
| Coverage | 90% of lines and branches | top 99.3% lines, 97.5% branches, on the released and the patched sources; lane 100%, 100% | r21 |
| Equivalence | final netlist against synthesis and RTL | the ECO's final netlist equal to the patched synthesis and to the patched RTL: 5,922 of the top's 5,925 registers' next states proved against the RTL and the other 3 resting on 64 random runs of 20,000 cycles, with 13 registers that synthesis packs or merges listed under `[[retimed]]` (release 1.1: 5,916 of 5,919) | r21 |

## Using the repository

The tools are the machine's: the project's sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Nothing is downloaded.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and on the lane, `signoff run --only design,bench,coverage,mutants` on the
ECO's patched sources (after `make eco-sources`), and then the project's
own simulations, beside the flow through global placement of the top. Then it runs `signoff run --early` on
both levels and the floorplan and scan checks. The steps share 14 cores (7
for the flow, 4 for the top's checks and then the ECO's, and 3 for the
lane's), because the mutant check's equivalence proofs have a time limit. CI places the top on
an abstract of the placed lane, whose LEF, scan chains and Liberty are
written from placement with estimated wires and ideal clocks. Only the full
flow waits for the routed lane's views. The top's CI stages and its early
check run in `build/ci/tree`, so that check compares no lock, while the
function checks compare it from the checkout. CI took 9 min 52 s on a fresh clone of `b9032dd` with an empty `HOME`,
on a machine that ran nothing else, and 8 min 21 s on a fresh clone of
`d18a14a` while the release run's lane flow ran beside it; it takes longer
when other jobs load it.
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
| `make eco-sources`, `eco-synth`, `eco-route`, `eco-final`, `eco-gds`, `eco-image` | the ECO in `build/lyrebird_dprx_eco`: the patched sources in `build/eco`, their synthesis, the cones taken into release 1.1's final top and routed, the released route ECO and final stages on it, its GDS, and the picture of its final top (`final.png`) |
| `make signoff` | both levels rebuilt to GDS and the ECO made on the top, `signoff run` on the lane (beside the top's build), on the top as released (beside the ECO's build) and on the ECO (beside the own checks below, which take the ECO's top and patched sources), with a summary of verdicts in `build/signoff_summary.txt`; it takes hours |
| `make flat-timing`, `scan-shift`, `check-targets`, `replay-power` | flat timing across both levels, the scan shift simulation of every chain, the targets that `signoff` does not measure, and power on the workload and over Panel Replay, on the final netlists and databases; `TOP_BUILD=build/lyrebird_dprx_eco SOURCE_ROOT=build/eco` points them (and `handoff`, `integration-figures`) at the ECO's top and patched sources, with outputs under `build/lyrebird_dprx_eco/checks` |
| `make flat-timing-case`, `scan-shift-case` | the same checks shown refusing a bad input |

A stage is redone when the content of its inputs changes. `build/` holds every
result and can be deleted at any time.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1's) |
| `eco/` | release 1.2's RTL and testbench change, as patches that `make eco-sources` applies to a copy |
| `designs/` | design files of the lane and of the ECO's patched sources, beside the top's `design.json` |
| `sim/` | the project's own simulation models of the SRAM macros and the clock gate |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | own tests, with their inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, verification notes, integration note with its generated pin list (`pins.csv`), and test-integration note |
| `runs/` | run table and records |
