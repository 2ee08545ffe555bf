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

The picture shows the routed top (run r09): the four lane partitions along
the west edge above the keep-out (red), the line-buffer and replay-table
macros against the east edge, stacked with a small gap between them, the
flops (green) and other cells (grey) in the channels and strips, and the M8
and M9 power straps. It is drawn from the final database by
`flow/lib/image.tcl` and `flow/lib/image.py`.

## Status

The design is **not signed off**. The RTL is frozen at commit `5d5cd28`:
a later RTL change needs a reason from a report, a review or a failing test.

Both levels are routed to GDS. `make signoff` ran in full twice, last in
run r09: the lane partition gives `SIGNOFF PASS` in both of its modes at
every corner, and the top passes every check of `signoff` in all three modes
(`func`, `shift`, `mbist`) at the slow, typical and fast corners but two,
`slack` and `clocks`. Setup is met everywhere. Hold misses by 11.2 ps on one
scan input in shift mode at the slow corner, the pixel outputs' registers
sit up to 61.7 ps from their clock's mean against 47.8 ps, and one clock pin
has 88.4 ps of slew against 60 ps. Its verdict line read `SIGNOFF FAIL`
because `signoff/pending` still listed `electrical`, which now passes, so
the row was removed. The run wrote both levels' rows of `runs/signoff.csv`.
Every open item stands with its figure and cause in `signoff/pending`, and
the closed and open targets are below. After run r09 the RTL changed once:
an AHB reset that cut a REPLAY_DATA read during Panel Replay let the
tracker's clock gate close before the tracker answered, and the gate now
stays open for two pixel cycles after the request falls. The bench's
`replay` run covers it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock, lane partition | 1.000 ns | sign-off setup +26.1 ps, hold +12.8 ps | r09 (as r07, r08) |
| Link clock, top | 1.000 ns | final setup +189.6 ps, hold +5.4 ps; flat hold -5.1 ps on 6 lane 0 inputs from the PHY ports (open) | r09 |
| Pixel clock | 0.9567 ns | final setup +13.6 ps, hold +5.2 ps; sign-off setup met, hold met in every mode and corner but shift at the slow corner, -11.2 ps on 1 scan input (open) | r09 |
| AHB clock | 2.000 ns | final setup +394.4 ps, hold +7.4 ps | r09 |
| Port registers | skew at port registers within sign-off's bar of their clock's mean (47.8 ps for the pixel clock) | pixel ports up to 61.7 ps from the mean against 47.8 ps, 10 of 64 over (open) | r09 |
| SRAM clock lead | 40 to 60 ps ahead of the registers | -9.2 to +64.3 ps at the clock joins (open) | r09 |
| Lane clock lead | the lane's tree latency, 102.3 ps | 36.6 to 158.0 ps at the clock joins (open) | r09 |
| Cells | about 50,000 | 57,884 standard cells placed (top 40,992, lane 4,223 x 4); sign-off counts 49,380 from the synthesized netlists, buffers and ties aside (open) | r09 |
| Deskew depth | 4 to 16, set from the first synthesis | 4 | r01 |
| Utilization | 54% of the core less the keep-out | 53.9% (lane 57.0% of its core) | r09, r07 |
| Outline | 1.5 times taller than wide | 219.456 x 329.184 um | r08 |
| Keep-out | south-west, a third by a quarter, no cells or routing | 73.15 x 82.30 um, blocked on M1 to M9, no cell, row, wire or pin in it | r09 |
| SLVT share | at most 35% of cells | 2.7% (lane 2.8%) | r09 |
| Scan | 16 chains within 10%, one domain each, no synchronizer stage | 514 to 540 flops (5.1%), one clock each, 120 synchronizer stages plain; all 16 chains shift in simulation of the final netlists | r09 |
| Static IR drop | 2.5% top, 0.5% lane | top VDD 1.41%, VSS 1.48%; lane 0.45% | r09, r08 |
| DRC, LVS | no error beyond a stock block's | top: sign-off's deck ran its 258 rules on 146 of the die's 726 windows, which it samples: no violation, and 45,089 markers in 16 rules that stock blocks break too, which it does not judge; the kit has no LVS deck, so the GDS's metal was traced to the cells' pins: no short, no open. Lane: passes `drc` and `lvs` | r09 |
| Power | on the workload, typical corner | top 126.6 mW, of which 111.6 mW the SRAM macros (their Liberty and the stated macro power, so an estimate) | r09 |
| Pixel throughput | 2 pixels per pixel cycle, sustained | 2.0 (`bench_pixels_per_cycle`) | bench `workload` |
| MBIST | March C- at 1.045 GHz on all 18 macros, simulation passes | passes in RTL simulation and in sign-off's gate-level runs of the bench; a stuck bit fails exactly its macro | bench `mbist`, `fault`; `tests/bist_stuck` |
| Blanking decision | first active line within 6 pixel cycles | within 6, checked by an RTL assertion in every run | bench |
| Testbench mutants | 26 of 30, 14 of 20 | top 26 of 30 (86.7%), 19 of 20 (95%), five survivors that change nothing the interface defines, listed in the verification notes; lane 30 of 30, 18 of 20 | r09 |
| Coverage | 90% of lines and branches | top 99.3% lines, 97.5% branches; lane 100%, 100% | r09 |
| Equivalence | final netlist against synthesis and RTL | equal to synthesis and to the RTL, with 3 of 20,371 compare points resting on random cycles and 13 registers that synthesis packs or merges listed under `[[retimed]]` | r09 |

## Using the repository

The tools are the machine's: the project's sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Nothing is downloaded.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top
and on the lane, and then the project's own simulations, beside the flow
through global placement of the top. Then it runs `signoff run --early` on
both levels and the floorplan and scan checks. The steps share 14 cores (7
for the flow, 4 for the top's checks and 3 for the lane's), because the
mutant check's equivalence proofs have a time limit. CI places the top on
an abstract of the placed lane, whose LEF, scan chains and Liberty are
written from placement with estimated wires and ideal clocks. Only the full
flow waits for the routed lane's views. The top's CI stages and its early
check run in `build/ci/tree`, so that check compares no lock, while the
function checks compare it from the checkout. CI takes about 16 minutes
when other jobs leave the machine mostly free, and more when they load it.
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
| `make signoff` | both levels rebuilt to GDS, `signoff run` on the lane (beside the top's build) and on the top (beside the own checks below), with a summary of verdicts in `build/signoff_summary.txt`; it takes hours |
| `make flat-timing`, `scan-shift`, `check-targets` | flat timing across both levels, the scan shift simulation of every chain, and the targets that `signoff` does not measure, on the final netlists and databases |
| `make flat-timing-case`, `scan-shift-case` | the same checks shown refusing a bad input |

A stage is redone when the content of its inputs changes. `build/` holds every
result and can be deleted at any time.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's own simulation models of the SRAM macros and the clock gate |
| `model/`, `tb/` | reference model and top-level testbench |
| `tests/` | own tests, with their inputs in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `doc/` | specification, interface, design review, verification notes, integration note with its generated pin list (`pins.csv`), and test-integration note |
| `runs/` | run table and records |
