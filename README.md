# Lyrebird-DPRX

Lyrebird-DPRX is the link layer of a DisplayPort 2.1 receiver for a 4K 240 Hz
gaming-monitor scaler. It takes four UHBR20 lanes from the receive PHY,
recovers 128b/132b blocks, aligns the lanes, parses the transport stream and
hands the pixel pipeline two 30-bit pixels per pixel clock, with Adaptive-Sync
stretching the vertical blanking down to 48 Hz and Panel Replay letting the
link sleep. It is implemented in the ASAP7 kit at a 1.0 GHz link clock with 18
SRAM macros, memory BIST and scan, as a top level and a lane partition that is
hardened once and placed four times.

<img src="runs/top_global_route.png" width="260" alt="Top level after global routing">

The picture shows the top after its clock trees and global routing (run
r07c): the four lane partitions along the west edge above the keep-out
(red), the line-buffer and replay-table macros against the east edge, stacked
with a small gap between them, the flops (green) and other cells (grey) in
the channels and strips, and the M8 and M9 power straps. It is drawn from the
database by `flow/lib/image.tcl` and `flow/lib/image.py`.

## Status

The design is **not signed off**. The RTL is frozen at commit `5d5cd28`:
a later RTL change needs a reason from a report, a review or a failing test.
The lane partition is routed to GDS and gives `SIGNOFF PASS` in both of its
modes at every corner (run r07, inside `make signoff`). The top stands its
macros on the M4 tracks and apart from each other, feeds the SRAM clock pins
from subtrees of their own and routes globally with no overflow (run r07c),
but it has no routed database yet. Its last detailed routing, on abutting
macros, held 12 M4 spacing markers between them (r07a), and the build with
the macros apart was stopped at the start of detailed routing. That build
also still scanned the 60 second stages of the synchronizers, which the flow
now keeps plain. Detailed routing, GDS and the first full sign-off run of
the top are the next step. `make signoff` has been started once and stopped
at the top's build. Every check that does not pass yet is listed with its
reason in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock, lane partition | 1.000 ns | routed, sign-off setup +26.1 ps, hold +12.8 ps | r07 |
| Link clock, top | 1.000 ns | global route setup +115.7 ps, hold +3.4 ps | r07c |
| Pixel clock | 0.9567 ns | global route setup -1.0 ps (1 endpoint), hold -36.9 ps (17 endpoints, behind scanned synchronizer stages) | r07c |
| AHB clock | 2.000 ns | global route setup +448.1 ps, hold +8.6 ps | r07c |
| SRAM clock lead | 40 to 60 ps ahead of the registers | -21.1 to +31.7 ps (r07a: -15.0 to +45.4 ps) | r07c |
| Lane clock lead | the lane's tree latency, 102.3 ps | 76.2 to 105.8 ps | r07c |
| Cells | about 50,000 | 54,187 at synthesis (top 37,523, lane 4,166 x 4) | r01, r04 |
| Deskew depth | 4 to 16, set from the first synthesis | 4 | r01 |
| Utilization | 54% of the core less the keep-out | 53.9% after global routing (lane 57.0% of its core) | r07c, r07 |
| Outline | 1.5 times taller than wide | 219.456 x 329.184 um | r04 |
| Keep-out | south-west, a third by a quarter, no cells or routing | 73.15 x 82.30 um, blocked on M1 to M9 | r04 |
| SLVT share | at most 35% of cells | 2.1% (lane 2.7%) | r07c, r05 |
| Scan | 16 chains within 10%, one domain each, no synchronizer stage | 514 to 540 flops (5.1%), 120 synchronizer stages plain, at global placement | r07 (`2d8763d`) |
| Static IR drop | 2.5% top, 0.5% lane | lane passes (0.45% in r05); top not run | r07, r05 |
| DRC, LVS | no error beyond a stock block's | lane clean; top not run | r07 |
| Pixel throughput | 2 pixels per pixel cycle, sustained | 2.0 (`bench_pixels_per_cycle`) | bench `workload` |
| MBIST | March C- at 1.045 GHz on all 18 macros, simulation passes | passes in RTL simulation; a stuck bit fails exactly its macro | bench `mbist`, `fault`; `tests/bist_stuck` |
| Blanking decision | first active line within 6 pixel cycles | within 6, checked by an RTL assertion in every run | bench |
| Testbench mutants | 26 of 30, 14 of 20 | top 26 of 30 (3 proved equivalent), 18 of 20; lane 30 of 30, 18 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | top 99.3% lines, 97.6% branches; lane 100%, 100% | `signoff --only coverage` |

## Using the repository

The tools are the machine's: the project's sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Nothing is downloaded.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the four-state reset test and the stuck-bit BIST test, and meanwhile
builds the lane partition to its views and the top through global placement,
with the floorplan and scan check and `signoff run --early` on both levels.
It takes about 25 minutes at four threads and ends with a `N passed, M
failed` line.

Other targets (`LEVEL=lyrebird_dprx` by default, or `LEVEL=dprx_lane`):

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `route-eco`, `final`, `gds` | one stage, saved as `build/LEVEL/*.odb`; `route-eco` times the routed level on extracted wires and, if it misses, repairs it and routes it again; `final` also writes the hand-off netlist, DEF, LEF, SDC and SPEF |
| `make lane-views` | the routed lane partition's LEF, GDS, chains, tree latency and Liberty for the top, one corner per session |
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
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | run table and records |
