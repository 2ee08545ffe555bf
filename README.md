# Lyrebird-DPRX

Lyrebird-DPRX is the link layer of a DisplayPort 2.1 receiver for a 4K 240 Hz
gaming-monitor scaler. It takes four UHBR20 lanes from the receive PHY,
recovers 128b/132b blocks, aligns the lanes, parses the transport stream and
hands the pixel pipeline two 30-bit pixels per pixel clock, with Adaptive-Sync
stretching the vertical blanking down to 48 Hz and Panel Replay letting the
link sleep. It is implemented in the ASAP7 kit at a 1.0 GHz link clock with 18
SRAM macros, memory BIST and scan, as a top level and a lane partition that is
hardened once and placed four times.

<img src="runs/placed_top.png" width="260" alt="Placed top level">

The picture shows the placed top (run r04): the four lane partitions along the
west edge above the keep-out (red), the line-buffer and replay-table macros
against the east edge, and the M8 and M9 power straps.

## Status

The design is **not signed off**. This is the trial netlist: the full-size RTL
passes its testbench with mutants, both levels are placed on the designed
floorplan at the real clocks, and placed slow-corner setup timing is met with
ideal clocks. Clock trees, routing, GDS and the full `signoff` run are the next
stage. Every check that cannot pass yet is listed with its reason in
`signoff/pending`. The figures below come from commit `5d5cd28`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock, top | 1.000 ns | placed WNS +181.0 ps, slow corner, ideal clocks | r04 |
| Pixel clock | 0.9567 ns | placed WNS +25.7 ps | r04 |
| AHB clock | 2.000 ns | placed WNS +441.5 ps | r04 |
| Link clock, lane partition | 1.000 ns | placed WNS +20.4 ps | r04 |
| Cells | about 50,000 | 54,187 at synthesis (top 37,523, lane 4,166 x 4) | r01, r04 |
| Deskew depth | 4 to 16, set from the first synthesis | 4 | r01 |
| Utilization | 54% of the core less the keep-out | 53.4% (49.0% of the whole core) | r04 |
| Outline | 1.5 times taller than wide | 219.456 x 329.184 um | r04 |
| Keep-out | south-west, a third by a quarter, no cells or routing | 73.15 x 82.30 um, blocked on M1 to M9 | r04 |
| SLVT share | at most 35% of cells | 2.1% | r04 |
| Scan | 16 chains within 10%, one domain each | 520 to 542 flops (4.2%) | r04 |
| Pixel throughput | 2 pixels per pixel cycle, sustained | 2.0 (`bench_pixels_per_cycle`) | bench `workload` |
| MBIST | March C- at 1.045 GHz on all 18 macros, simulation passes | passes; a stuck bit fails exactly its macro | bench `mbist`, `fault`; `tests/bist_stuck` |
| Blanking decision | first active line within 6 pixel cycles | within 6, checked by an RTL assertion in every run | bench |
| Testbench mutants | 26 of 30, 14 of 20 | 26 of 30 (3 proved equivalent), 18 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.2% lines, 97.3% branches | `signoff --only coverage` |
| Hold, routing, DRC, LVS, IR drop | per the specification | not run yet | |

## Using the repository

The tools are the machine's: the project's sign-off command `signoff`, Yosys
(with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog 13 and
KLayout's Python module, with the ASAP7 platform of OpenROAD-flow-scripts
under `$FLOW_HOME`. Nothing is downloaded.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top and
`--only lock,design,bench` on the lane partition, the four-state reset test and
the stuck-bit BIST test, the flow through global placement of the top with the
floorplan and scan check, and `signoff run --early` on both levels. It takes
about 20 minutes at four threads and ends with a `N passed, M failed` line.

Other targets (`LEVEL=lyrebird_dprx` by default, or `LEVEL=dprx_lane`):

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | one stage, saved as `build/LEVEL/*.odb` |
| `make lane-views` | the lane partition's LEF and Liberty for the top, one corner per session |
| `make all` | both levels placed and `build/lyrebird_dprx/placed.png` |
| `make check-floorplan` | the floorplan and scan check on the placed level |
| `make early` | `signoff run --early` on the placed level |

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
