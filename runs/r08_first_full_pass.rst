r08: the first full sign-off run of both levels
==============================================

``make signoff NUM_THREADS=8`` ran once on ``1c72eee``, from a build folder
that still held the previous session's stages. The lane partition's
floorplan came out with the same content as before, so none of its later
stages ran again, and its sign-off ran at four threads beside the top's
build. The top was built from the floorplan at eight threads with the
synchronizer stages kept plain (``2d8763d``), to GDS. The top's sign-off
then ran at eight threads beside the own checks. The items and their
verdicts, from ``build/signoff_summary.txt``:

::

  lane_flow        passed     15 s
  lane_signoff     passed    858 s  SIGNOFF PASS dprx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  top_flow         passed   8029 s
  top_signoff      FAILED   2722 s  SIGNOFF FAIL lyrebird_dprx (not signed off): 5 passed; failed: gatesim, size, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions, levels, goals; open: equiv, rtl, structure, crossings, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults
  flat_timing      FAILED    159 s
  scan_shift       passed     89 s
  four_state       passed      8 s
  bist_stuck       passed     35 s
  targets_lane     passed      2 s
  targets_top      FAILED     13 s
  targets_all      FAILED     19 s

The top's build
---------------

Stage times at eight threads: floorplan 26 s, global placement 602 s,
placement 80 s, clock tree 89 s, clock joins 695 s, global routing 1,793 s,
detailed routing 2,208 s, ECO 2,320 s, final 177 s.

- Global routing, after its repair: no overflow, 13.48% of the resources
  used, 616,875 um of global route. Setup link +152.2 ps, pixel -52.8 ps
  (2 endpoints), AHB +378.3 ps; hold link +7.5 ps, pixel -23.9 ps (17
  endpoints), AHB +10.2 ps, on the global route's estimate.
- Detailed routing ended with no marker after eight iterations (13,544,
  then 988, 24, 6, 2, 2 and 0 violations). The 12 M4 spacing markers of
  r07a at the lowest pin of each stacked macro did not come back: the
  0.96 um gap of ``2f75c36`` removed them.
- The ECO stage repaired 51 cells and routed all 43,090 signal nets again,
  to no marker.
- Final: 51,143 cells in the top (5,867.7 um2), 120 plain flops and 5,668
  scan flops, SLVT 2.2%, 53.9% of the core less the keep-out, 116,767
  fillers.

Sign-off of the top
-------------------

Of the checks that ran, only these failed on their own; every other
failure read ``nothing fails under the pending row``, since
``signoff/pending`` still listed them from the time the top had no final
database:

::

  equiv      macros fail : 8 of 2506 macro inputs differ from the synthesised netlist: u_lane3/scan_in[0], u_lane3/scan_in[1], ...
  rtl        registers fail : 1959 of 5661 registers' next states differ from the RTL: u_line_buffer.bank_addr[1][0], ...
  rtl        macros fail : 143 of 2506 macro inputs differ from the RTL: u_lane3/scan_in[0], ...
  structure  unread_input fail : 19 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[14], ...
  crossings  unlisted/func fail : 363 crossings with no [[crossing]] entry: u_ahb_rst_sync.q (ahb_hclk) to u_cdc_ahb_rst_link.sync_stage1 (link_clk), ...
  slack      setup/func/SS fail : -0.023466 ns (at least 0), u_line_buffer.u_reader.word_data[36]$_DFFE_PP_/QN to u_line_buffer.u_reader.parity_error$_SDFF_PP0_/D; 1 of 13903 endpoints miss
  slack      hold/func/FF fail : -0.027883 ns (at least 0), u_line_buffer.u_reader.word_data[52]$_DFFE_PP_/QN to u_line_buffer.u_reader.word_data[44]$_DFFE_PP_/SI; 74 of 13844 endpoints miss
  slack      hold/shift/FF fail : -0.037522 ns (at least 0), scan_in[12] to u_line_buffer.u_reader.word_data[17]$_DFFE_PP_/SI; 76 of 13861 endpoints miss
  clocks     port_skew/func/SS/pix_clk fail : 0.099964 ns (at most 0.047835), u_line_buffer.u_reader.pix_data[13]$_SDFF_PP0_/CLK at 0.499, mean 0.399; 61 of 64 port registers over
  clocks     slew/func/TT fail : 115.12 ps (at most 60), u_tracker.gen_table[1].u_sram.bist_clear_q$_SDFF_PN0_/CLK; 3 of 5788 pins over
  electrical slew/func/SS fail : 270 pins over; worst _39103_/A 1.39 ns (at most 0.32), _37024_/A 1.387 ns (at most 0.32)
  electrical port_buffers fail : 1 ports meet logic with no buffer or pad between: mbist_en
  record     run error : runs/signoff.csv has no row for lyrebird_dprx: run once with --record, and commit it

The checks that passed in substance: lock, design, bench (17 items),
coverage (99.3% of lines, 97.6% of branches), mutants, gate-level
simulation (24 of 25, the 25th being the pending row), size, placement,
macros, grid, routing (no open, short or rule violation, 543,336 um of wire,
477,896 vias), antenna, power (126.7 mW on the workload at the typical
corner, of which 111.6 mW the SRAM macros), static drop (VDD 1.41%, VSS
1.48% against 2.5%), DRC (the deck's 258 rules on 146 of the die's 726
windows, which sign-off samples: no violation, and 44,756 markers in 16
rules that stock blocks break too, which it does not judge), LVS (the kit
has no LVS deck; metal traced to the cells' pins: 0 shorts, 0 of 43,250 nets
open), corners, parasitics (every loaded net), SDC,
constrained, exceptions, levels (the lane's report says PASS) and goals
(2 pixels per cycle).

Flat timing of both levels (``scripts/flat_timing.sh``) agreed with
sign-off: pixel hold -27.9 ps at the fast corner in func (74 endpoints) and
-37.6 ps in shift (75), pixel setup -23.5 ps (1), and link hold -4.4 ps on
six lane inputs from the PHY ports at the fast corner, which sign-off reads
from the lane's views and does not show. Hold inside the lanes was the same
flat as alone (+12.8 ps).

The scan shift simulation passed all 16 chains of the final netlists, the
four-state reset test and the stuck-bit BIST test passed, and the lane's
targets passed.

Findings and what changed
-------------------------

The ECO stage timed the top without its extracted wires
  The stage ran ``extract_parasitics`` and timed the level straight after.
  A probe on a copy of the final database showed the difference: timed
  that way, the line buffer's third-level clock net ``clkbuf_3_2_0``
  carried 11.7 fF and its leaf ``clkbuf_leaf_71`` took 19.5 ps at the fast
  corner, and the path to ``word_data[44]`` had +17.3 ps of hold; with the
  final SPEF read back, the same net carried 53.4 fF, the leaf took 115.7
  ps, and the path had -29.2 ps, as sign-off says. The final stage, which
  writes and reads its SPEF, reported hold -29.2 ps on 100 endpoints, where
  the ECO stage had reported -14.1 ps on 17 after its repair. The ECO stage
  now writes a SPEF and reads it back before timing, and again after its
  repair.

The test controls had no slew repair
  ``test_mode`` reaches the clock gates' test pins and 270 other pins with
  no buffer, at 1.39 ns against 320 ps; ``mbist_en`` meets logic with no
  port buffer. Both are held at 0 by case analysis in the functional
  constraints, which every repair reads, so their nets had no slew for the
  repair to see, and ``buffer_ports`` skips inputs under case analysis. The
  ECO stage now frees both and runs ``repair_design`` before timing repair.

Hold repair stopped short of its margin
  On a copy of r08's routed database (timed without the SPEF, before the
  finding above), ``repair_timing -hold`` ended with RSZ-0064 and left 17
  scan shift endpoints between -14.1 and -1.5 ps, each with more than 780 ps
  of setup slack. The ECO stage now puts a BUFx2 ahead of each pin that is
  left under the margin, in up to six rounds, where the pin's setup slack is
  at least 50 ps. On that copy, 17 buffers and then 3 settled every
  endpoint.

Slow leaves of the line buffer's tree
  The line buffer's clock tree reaches its third level after the clock gate
  and three BUFx12 stages; ``clkbuf_3_2_0_line_buffer_clk`` then drives 12
  leaf buffers spread over 55 x 72 um with 53.4 fF of wire and pins, so its
  far leaves are reached 100 ps later than its near ones at the fast
  corner. The leaves themselves are compact (``clkbuf_leaf_71`` has 21 pins
  within 5 x 9 um). In the final database, the launch of ``word_data[36]``
  in the setup miss hangs on ``clkbuf_leaf_79``, and the capture of
  ``word_data[44]`` in the worst hold miss and the worst port register,
  ``pix_data[13]``, on ``clkbuf_leaf_71``, both below ``clkbuf_3_2_0``. The
  tree builder's settings were not changed in this run. On copies of r08's
  placed database, the clock tree stage alone was run again with
  ``-distance_between_buffers 40``, ``-branching_point_buffers_distance 30``
  and ``-sink_clustering_levels 2`` in turn: each left the line buffer's
  third-level nets as they were (``clknet_3_2_0_line_buffer_clk`` 13 pins
  over 55.3 x 61.5 to 72.3 um, ``clknet_3_3_0`` 17 pins over 77.4 x 44 um),
  so none of them is the fix. The same probe shows long thin leaves too,
  such as ``clknet_leaf_23_tracker_clk`` with 17 pins over 1.6 x 122.6 um.

Sign-off configuration of the top
  Synthesis names the holding register of each handshake after the
  ``src_held`` port that it drives, and the second stage of each reset
  synchronizer ``q``, so two crossing entries matched nothing and 363
  crossings were unlisted. The entries now use these names. The 19 unread
  AHB inputs (``htrans[0]``, which the slave does not need, and
  ``hwdata[31:14]``, above every writable field) are listed under
  ``[[allow]]``. The lanes' scan inputs, tied low in synthesis and joined to
  the top's chains by the stitch, are held low in the equivalence check.
  With these, ``signoff run --only structure,crossings`` and ``--only
  equiv`` on the r08 database passed every item but the pending rows that
  they had made stale.

The floorplan check could not read a routed wire
  ``dbWire getBBox`` returns a ``std::optional`` that Tcl cannot read, so
  ``check-final`` on the top stopped at its keep-out check, and the targets
  check with it (``invalid command name "..._p_std__optionalT_odb__Rect_t"``).
  The check now decodes each wire's paths (``0777306``), and the floorplan
  case draws an M2 wire across the keep-out to show it refused. Run again on
  r08's final database, both items passed: 53.9% utilization, 16 chains of
  514 to 540 flops (5.1%), one clock each, 120 plain synchronizer stages,
  SLVT 2.7% of the top's 40,754 standard cells and 2.8% over all levels,
  57,642 standard cells over all levels (40,754 + 4 x 4,222).

The register proof against the RTL
  The ``rtl`` check proved all 123 outputs equal to the RTL but left 1,959
  register next states and 143 macro inputs unproved, because it pairs
  registers by name and 284 RTL registers have no partner in the netlist:
  the line buffer's unpacked array ``bank_addr`` comes out of synthesis
  under other bit names, and 104 ``sdp_data`` bits, the tracker's
  ``pair_a`` and ``pair_b`` and others are merged or recoded. This stays
  open (``signoff/pending``).

r08b: the ECO stage again, on the written parasitics
-----------------------------------------------------

The ECO stage of ``e48fbd6`` ran on r08's routed database in a folder of its
own, with the command that ``make`` gives it (``openroad -exit -no_init
-threads 8 flow/lib/route_eco.tcl``, ``LEVEL=lyrebird_dprx``), since r08's
sign-off was still reading the build folder. Its database then took the
place of r08's after ``make`` had rewritten the stage's digest for the new
script, and ``make LEVEL=lyrebird_dprx gds image`` ran the final stage, the
GDS and the picture. The lane's ECO stage ran again for the same script; on
its written parasitics it read setup +26.0 ps and hold +11.9 ps, repaired
nothing and kept its routed database, so its final stage did not run again.

The stage took 41 minutes, 30 of them in detailed routing:

::

  ECO: extracted worst setup -16.9 ps, hold -32.5 ps
  [INFO RSZ-0034] Found 73 slew violations.
  [INFO RSZ-0038] Inserted 49 buffers in 73 nets.
  [INFO RSZ-0046] Found 160 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 243 hold buffers.
  [INFO RSZ-0094] Found 1 endpoints with setup violations.
  Hold buffers: round 1, 1 endpoints under 5 ps, 1 buffers
  ECO: 316 cells new or changed, 43178 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  ECO: extracted worst setup 33.3 ps, hold -18.0 ps after the repair

Timed on the written SPEF, the routed top read setup -16.9 ps and hold
-32.5 ps on 96 endpoints, against sign-off's -23.5 ps and -37.5 ps on 76 (the
stage times the scan paths of every mode together, with ``test_mode`` and
``mbist_en`` free), where it had read +121.3 ps and -38.0 ps before.
After the repair and the new routing, the final stage reported setup link
+170.5 ps, pixel +33.3 ps, AHB +393.2 ps and hold link +5.2 ps, pixel -18.0
ps (6 endpoints), AHB +7.9 ps; 51,385 cells in the top (5,886.2 um2), 53.9%
utilization. Routing every net again moves the wires that the repair was
sized for, so a few hold and slew misses come back; the stage makes one
round.

``signoff run --only electrical,clocks,slack`` on r08b:

::

  slack      hold/func/FF fail : -0.018278 ns (at least 0), u_line_buffer.gen_bank[12].u_sram.bist_addr_q[2]$_SDFF_PN0_/QN to u_line_buffer.gen_bank[12].u_sram.observe[14]$_DFF_P_/SI; 5 of 13844 endpoints miss, by 0.03883 ns in all
  slack      hold/func/TT fail : -0.001356 ns (at least 0), ... 1 of 13844 endpoints miss
  electrical slew/func/SS fail : 6 pins over; worst _47303_/C 0.3624 ns (at most 0.32), _47381_/C 0.3623 ns (at most 0.32)
  electrical port_buffers fail : 1 ports meet logic with no buffer or pad between: mbist_en
  clocks     port_skew/func/SS/pix_clk fail : 0.10161 ns (at most 0.047835), u_line_buffer.u_reader.pix_data[2]$_SDFF_PP0_/CLK at 0.4985, mean 0.3968; 61 of 64 port registers over
  clocks     slew/func/TT fail : 112.9 ps (at most 60), u_tracker.gen_table[1].u_sram.bist_clear_q$_SDFF_PN0_/CLK; 3 of 5788 pins over

Setup is met in every mode and corner. The shift and mbist modes give the
same hold and slew figures as func.

The own checks on r08b: flat timing read pixel hold -18.3 ps on 5 endpoints
at the fast corner in every mode, as sign-off does, and link hold -4.4 ps on
the six lane inputs from ``phy_rx_data`` at the fast corner (``FLAT TIMING
FAIL: 3 of 10 sessions``); hold inside each lane was within 0.2 ps of the
lane alone. The scan shift simulation passed all 16 chains, and the targets
passed (57,884 standard cells over all levels, 40,996 in the top; SLVT
2.8%).

The full sign-off run of r08b, with ``--record``:

::

  PASS  placement, size, design, structure, grid, equiv, crossings, bench, parasitics,
        corners, coverage, lvs, macros, power, exceptions, constrained, sdc, routing,
        gatesim, ir, mutants, drc, levels, goals, lock
  OPEN  electrical   15 of 19 items passed
  OPEN  slack        48 of 54 items passed
  OPEN  clocks       24 of 33 items passed
  OPEN  rtl          4 of 6 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=5583.3 wire_length_um=5.4101e+05 power_mw=126.65 period_ns=1 setup_slack_ns=0.033255 hold_slack_ns=-0.018278
  SIGNOFF OPEN lyrebird_dprx (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The line above is condensed from the run's per-check lines. The mutant draw
left six survivors, listed in the verification notes; the DRC deck sampled
146 of 726 windows, as in r08.
