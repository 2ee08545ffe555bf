r09: the ECO stage in rounds on the touched nets, and the second full sign-off run
=================================================================================

``make signoff NUM_THREADS=8 RECORD=1`` ran once on the working tree of
``c1b033f`` with the flow changes below, which were committed afterwards
as ``c11eb48``. The top's sign-off read the testbench of ``1309d11``, and the
lane's sign-off, which ran earlier, that of ``adef5b6``. The lane's ECO stage
first ran on an earlier draft of the ECO script. Make ran it again with the
committed script during the top's build, and its database came out with the
same content, so no later stage of the lane ran again. The synthesis, floorplan and clock tree settings file of
each level had changed, so both levels were built again from synthesis.
The lane partition's clock tree found no far sink, and its ECO stage put a
buffer on ``scan_en`` at its port. Its sign-off ran at four threads beside
the top's build, with ``--record``. The items and their verdicts, from
``build/signoff_summary.txt``:

::

  lane_flow        passed    695 s
  lane_signoff     passed    753 s  SIGNOFF PASS dprx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed   8050 s
  top_signoff      FAILED   2766 s  SIGNOFF FAIL lyrebird_dprx (not signed off): 26 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record
  flat_timing      FAILED    248 s
  scan_shift       passed     88 s
  four_state       passed      7 s
  bist_stuck       passed     32 s
  targets_lane     passed      2 s
  targets_top      passed     33 s
  targets_all      passed     39 s

What changed, and why
---------------------

r08b left four open items at the top. Each had a cause that the run records
named, and each got a fix in this run:

- ``slack``: the ECO stage repaired hold with a 5 ps margin and then routed
  every net again, clock nets included. The new route of the tree moved the
  clock arrivals that the repair had been sized for, and pixel hold came
  back at -18.3 ps. The stage now takes the wires off only the nets of the
  new and changed cells, so the tree and every other net keep their routes.
  The detailed router keeps the existing wires as its starting point: on a
  copy of r08b's top, its first iteration showed 360 violations where a
  full route shows about 13,000. The stage repairs in up to two rounds,
  each timed on its own extracted wires. A third round on that copy
  stopped in ``repair_design`` with ``RSZ-0074`` (no global route to the
  pins of a net that the earlier rounds had routed), so two is the limit.
  Each database is now extracted in an OpenROAD session of its own, since
  extraction rewrites the wires that the next round keeps.
- ``electrical``: six pins stayed over the 320 ps slew limit because
  ``repair_design`` judges slew on its own wire estimate, which saw none of
  them. After ``repair_design``, every pin that still misses the limit on
  the extracted wires gets a larger size of its driver (an OR4x1 to OR4x2,
  for example), or a BUFx4 beside a driver that has no larger size.
  ``mbist_en`` met an OR3 without a buffer, because ``buffer_ports`` skips
  inputs under case analysis. Every input port whose net meets logic now
  gets a buffer at the port, after the slew repair: put in first, on a copy
  of r08's routed top, the buffer drove ``test_mode``'s 22 loads across
  the die, and the repair left that net at 1.57 ns of slew.
- ``clocks`` (clock slew): the tree builder had hung two BIST registers of
  ``gen_table[1]`` on a leaf 104 um from its buffer (113 ps of slew at the
  typical corner against 60 ps). A leaf buffer whose sinks lie more than
  60 um away now gets a copy of itself beside them. In this run two leaves
  were split: two sinks of ``clknet_leaf_23_tracker_clk`` and three of
  ``clknet_leaf_58_link_clk``.
- ``rtl``: the check pairs registers by name, and synthesis packs the line
  buffer's ``bank_addr`` array into two 64-bit words, merges ``sdp_data``
  into the transport's ``fifo_data`` and merges or re-encodes eleven more.
  Those registers are now listed under ``[[retimed]]``, so what they feed
  is compared over random cycles. On r08b's final netlist, ``signoff run
  --only rtl`` then passed 7 of its 8 items, with 3 of 20,371 compare points
  resting on random cycles; the eighth was the stale pending row.

Flat timing had shown link hold at -4.4 ps on six lane inputs from
``phy_rx_data``, which the lanes' timing views read about 10 ps better. The
ECO stage now gives the lanes' input pins a hold margin of 15 ps; in this
run it put 9 delay buffers ahead of them.

The port skew of the pixel outputs' registers was not fixed. A trial that
held the 64 port registers back from the tree builder and hung them on a
subtree of their own, aimed at the pixel clock's mean arrival, missed the
mean by -74.8 ps on the first aim and by +82.7 ps after aiming again at the
moved mean (clock join stage on a copy of r08's placed top, slow corner,
placement estimates). The join points that the search picks from do not
reach the target within its 8 ps tolerance, so the change was left out of
the flow.

The top's build
---------------

Stage times at eight threads: synthesis 70 s, floorplan 24 s, global
placement 528 s, placement 63 s, clock tree 81 s, clock joins 705 s, global
routing 1,312 s, detailed routing 2,247 s, ECO 2,838 s (two rounds), final
150 s.

- Clock joins: 1,287 hold buffers; SRAM clock pins lead their registers by
  -9.2 to +64.3 ps against 50 ps, and the lanes by 36.6 to 158.0 ps against
  their tree latency of 102.3 ps (slow corner, placement estimates).
- Global routing: no overflow, 13.67% of the resources used, 625,008 um.
  After its repair, setup link +157.9 ps and pixel +13.8 ps, hold link
  +8.8 ps and pixel +2.1 ps, on the global route's estimate.
- Detailed routing ended with no marker after five iterations (13,193,
  then 1,626, 1,051, 20 and 0 violations).
- ECO, on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup link / pixel / AHB (ps)
     - Hold link / pixel / AHB (ps)
     - Slew pins over
     - Cells changed
     - Nets routed again
   * - routed
     - +189.7 / +16.9 / +392.2
     - +5.4 / -30.5 (94) / -9.5 (1)
     - 230
     - 
     - 
   * - after round 1
     - +13.6 worst
     - +2.1 worst
     - 0
     - 266 (46 slew buffers, 3 port buffers, 198 hold and 9 lane input buffers, resizes)
     - 534
   * - after round 2
     - +189.6 / +13.6 / +393.5
     - +5.4 / +5.2 / +7.4
     - 0
     - 3
     - 6

- Final: 51,381 cells in the top (5,891.1 um2), 120 plain flops and 5,668
  scan flops, SLVT 2.2%, 53.9% of the core less the keep-out, 116,838
  fillers; setup link +189.6 ps, pixel +13.6 ps, AHB +394.4 ps, hold +5.4,
  +5.2 and +7.4 ps, on the extracted wires at the slow and fast corners.

Sign-off of the top
-------------------

The run's verdict line reads ``FAIL`` only because ``signoff/pending`` still
listed ``electrical``, which now passes in every mode and corner (``fail
pending/*: nothing fails under the pending row``); the row is removed. With
it gone the top is open on ``slack`` and ``clocks`` alone. The misses:

::

  slack   hold/shift/SS fail : -0.011236 ns (at least 0), scan_in[15] to u_line_buffer.bank_addr[0][37]$_DFFE_PP_/SI; 1 of 13861 endpoints miss
  clocks  port_skew/func/SS/pix_clk fail : 0.06169 ns (at most 0.047835), u_pix_ctrl.pix_replay$_SDFF_PP0_/CLK at 0.3387, mean 0.4003; 10 of 64 port registers over
  clocks  slew/func/TT fail : 88.439 ps (at most 60), u_line_buffer.bank_we[10]$_SDFF_PP0_/CLK; 1 of 5788 pins over

The same port skew and clock slew misses stand in the ``mbist`` mode, and
the clock slew in ``shift``. With the row removed, ``signoff run --only
electrical,slack,clocks`` on the same databases (its own out folder) gave
``PASS electrical 19 of 19``, ``OPEN slack 53 of 54`` and ``OPEN clocks 28
of 33``. Every other item of ``slack`` (53 of 54),
``clocks`` (28 of 33) and ``electrical`` passed.

The one hold miss is a scan input. The shift constraints time
``scan_in[15]`` from the register pin that the sign-off command's
``at_mean_arrival`` picks for the pixel clock (``written_line[8]``, whose
clock arrives at 372.7 ps at the slow corner), while the chain's first flop
is clocked at 424.8 ps. The flow picks its own reference pin with the same
procedure when it frees the scan inputs, on the timing of that moment, so the
ECO stage saw this path above its margin.

.. list-table::
   :header-rows: 1

   * - Item
     - r08b
     - r09
   * - ``slack``
     - pixel hold -18.3 ps, 5 endpoints at the fast corner, every mode
     - hold -11.2 ps, 1 scan input at the slow corner in shift; setup met
   * - ``electrical``
     - 6 pins up to 362 ps against 320 ps; ``mbist_en`` without a buffer
     - passes
   * - ``clocks``, port skew
     - pixel 101.6 ps against 47.8 ps, 61 of 64 over
     - pixel 61.7 ps, 10 of 64 over
   * - ``clocks``, clock slew
     - 112.9 ps against 60 ps on 3 pins (typical corner)
     - 88.4 ps on 1 pin
   * - ``rtl``
     - 1,959 register next states unproved
     - passes (7 of 7; 3 of 20,371 compare points on random cycles)

The checks that passed: lock, placement, size, design, structure, grid,
equiv, crossings, parasitics, corners, bench (17 items), power (126.6 mW on
the workload at the typical corner), coverage (99.3% of lines, 97.5% of
branches), lvs (the kit has no LVS deck, so the metal was traced to the
cells' pins), exceptions, constrained, sdc, macros, routing (541,076 um of
wire), ir (VDD 1.41%, VSS 1.48% against 2.5%), gatesim (24 items), mutants
(26 of 30 and 19 of 20), drc (no violation on the 146 of 726 windows that
the deck samples; 45,089 markers in 16 rules that stock blocks break too,
not judged), rtl, levels (49,380 cells over all levels from the synthesized
netlists) and goals. ``--record`` wrote both levels' rows of
``runs/signoff.csv``.

Own checks
----------

The scan shift simulation passed all 16 chains, the four-state and BIST
stuck-bit tests passed, and the targets passed (57,884 standard cells over
all levels, 40,992 in the top; SLVT 2.7%; chains 514 to 540 flops).

Flat timing failed 4 of its 10 sessions (``FLAT TIMING FAIL``): the scan
input hold at the slow corner in shift (-11.3 ps), and link hold at the fast
corner on 6 lane 0 inputs from ``phy_rx_data`` (-5.1 ps, was -4.4 ps). The
ECO's 15 ps margin at the lanes' inputs buffered 9 endpoints, but not these:
timed from the lane's views, their hold already stood above 15 ps, so the
views read these paths more than 20 ps better than flat timing does.

A clean clone of ``1309d11`` ran ``.ci/run`` with an empty ``HOME`` while the
top's sign-off ran beside it: 9 passed, 0 failed, the top's mutant check at
26 of 30 and 19 of 20. The same check on ``c1b033f``, before the SDP test,
had failed with 25 of 30, as the last CI run did.

Left open
---------

- The scan input's hold: the flow should time the scan inputs from the
  same reference pin as the shift constraints, on the extracted wires.
- Port skew at the pixel outputs' registers (61.7 ps against 47.8 ps) and
  one clock pin's slew (88.4 ps against 60 ps).
- Flat timing's link hold at lane 0's PHY inputs, which the lanes' views do
  not show: the margin at the lanes' inputs needs to come from flat timing.
- The RTL fault that ``tests/replay_reset_cut/run.sh`` shows stays open
  under the freeze; the fix that passed on a copy of the RTL is described in
  the verification notes.
- The mutant draw over all modules stands at its bar (26 of 30); the five
  survivors change nothing that the interface defines.
