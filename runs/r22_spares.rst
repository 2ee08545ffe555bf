Runs r22 to r25: release 1.3, a new base with spare cells
=========================================================

Release 1.3 rebuilds both levels from synthesis on sources that hold
release 1.2's register change (commit ``3cc17fb``), with spare cells placed
by the new stage ``flow/lib/spares.tcl`` after global placement. Each run
below is ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone with an
empty build folder and an empty ``HOME``, followed by ``signoff run
--release`` on each level with its own ``--out``.

Spare stage, before the first run
---------------------------------

The stage was first run on release 1.2's global placements of the top and
the lane (copies of r21's databases) and on the lane's own flow, to set the
method before any full run. These attempts failed or were changed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was seen
     - Change
   * - Group centres at the weighted centre of the logic only
     - The top's largest register distance read 44.0 um, at the pixel
       reset synchronizer's first stage by the ``pix_rst_n`` pin on the
       east edge, against the bar of 40 um set before
     - The lightest group is moved onto the registers farthest from every
       group while they lie over the bar less 10 um
   * - The same pass over every logic bin, not only registers
     - 26 of 50 groups were pulled to port buffers at the die's edges
     - The pass looks at register bins only: three passes, 26.6 um
   * - The pass on the lane, 5 groups
     - Each pass made the farthest register worse (13.7, 16.7, 21.9, 15.0,
       20.0 and 30.0 um) as every group was held in turn
     - The arrangement whose farthest register is nearest is kept (13.7 um
       in the lane, pass 0)
   * - First lane flow with spares
     - The cells were named ``spare_g00_invinv 1`` and so on, since ``dict
       incr`` returns the whole dictionary. The spare check's bad-input
       case could not find ``spare_g00_inv1``
     - Names come from the count after the increment
   * - Bad-input case on the placed lane
     - Moving a LOCKED cell stopped with ODB-0359, and editing a pin of a
       ``dont_touch`` cell or net with ODB-0370 and ODB-0372
     - The case clears the status first, as a metal-only fix must
       (:doc:`../doc/integration`, Spare cells)

A first spare stage on the top took 171 s, almost all of it searching every
row against every obstacle. Taking only the obstacles near the group's
centre brought it to 77 s.

Run r22, commit ``da7bd00``
---------------------------

``make signoff`` took 5,600 s and ``signoff run --release`` 925 s. The lane
passed (25 items in ``make signoff``, 26 with ``--release``). The top failed
one sign-off check and one own check::

  FAIL  clocks       27 of 33 items passed, 256 s
          fail port_skew/func/SS/pix_clk: 0.086884 ns (at most 0.047835), u_line_buffer.u_reader.pix_data[9]$_SDFF_PP0_/CLK at 0.4719, mean 0.385; 7 of 64 port registers over
  SIGNOFF FAIL lyrebird_dprx (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

  lyrebird_dprx_SS_func: 70 registers reached by no clock, first spare_g00_flop1/CLK spare_g01_flop1/CLK ...
  FLAT TIMING FAIL: 10 of 10 sessions

Every other item passed: scan shift, four-state, replay gates, BIST stuck
bits, replay power, the targets of each level and of all levels, the spare
check of both levels and the hand-off.

The flat-timing check counted the 70 spare flops (50 at the top and 5 in
each lane), whose clock pin the group's TIELO holds low, as registers that
no clock reaches. It now counts a flop named as a spare whose clock net is
driven by a TIELO apart (``scripts/flat_timing.tcl``). On r22's databases
it then passed all ten sessions.

The port skew has the cause that :doc:`r18_release` gives for the pixel
tree. The seven late registers, ``pix_data[0, 1, 2, 5, 7, 9, 13]``, hang
on ``clkbuf_leaf_74_line_buffer_clk`` in the east channel. Its branch net
``clknet_3_2_0_line_buffer_clk`` is driven from the next channel west, at
(133.1, 153.4) um, and reaches six leaves on each side of the macro
column between them. The global route's guides for that net cross the
column on M6 at y = 66 um, below the macros, instead of over them beside
the leaves, about 170 um further::

  clknet_3_2_0_line_buffer_clk guides M6 7 M5 24 M4 36 M3 13 M2 13 M1 13 M7 2 bbox 124.83 66.12 180.12 153.9
     M6 130.53 66.12 170.43 66.69

Its six eastern leaves took their clock 80 ps after the branch buffer on
the extracted wires (335.3 to 340.7 ps against 254.6 ps, typical corner),
while the sibling branch ``clknet_3_3_0``, which crosses over the macros
at y = 194 um, reached its eastern leaves 20 to 23 ps after its buffer.
``scripts/clock_groups.tcl`` read the pixel port registers at most 26.3 ps
from the clock's mean at the tree (placement estimate), 81.8 ps on the
global routes and 83.7 ps on the extracted wires. The first global route
of the stage had not taken the detour. It came with the repair rounds'
routes, so the stage's saved routes already show it.

The global-route stage now looks for leaf buffers that their branch
reaches more than 50 ps after the branch buffer, once the repair rounds
are done, and hangs each on the branch net of the same tree that reaches
another leaf within 50 um of it in under 30 ps (and at least 30 ps
sooner), inside a third repair round, whose routes and repairs then
follow. On r22's joined database it found leaves 74 to 78 (88.8 to
93.0 ps) and hung them on ``clknet_3_3_0``. Leaf 79 (87.4 ps) has no such
branch within 50 um and stays. Its sinks are not port registers.

Runs r23 and r24, commits ``53aa62f`` and ``65dd858``
-----------------------------------------------------

Run r23 took the leaves onto their new branch in an incremental route of
its own, between the second repair round and the report. The same step on
r22's joined database, run beside r23, stopped there::

  Late leaves: 5 leaf buffers hung on another branch
  [ERROR EST-0104] inconsistent parasitics state

r23 was stopped in its top's global route. In r24 the moves happened
inside the third repair round, after its ``global_route -start_incremental``,
where the repairs edit nets too, with ``disconnect_pin`` and
``connect_pin``. A copy of the stage's tail, run from r22's saved global
routes, stopped in the round's first ``repair_design`` with the same
message, and r24 was stopped at its clock joins.

The stage now moves the leaves and routes them incrementally, saves the
database as ``global_route_leaves.odb`` and runs the third repair round in
an OpenROAD session of its own (``flow/lib/global_route_leaves.tcl``),
which estimates the routes afresh. From r22's saved global routes that
took 5 min 21 s::

  Late leaves: 5 leaf buffers to hang on another branch
  Saved /var/cache/r22read/top/global_route_leaves.odb
  Global route repair round 3: worst setup 21.4 ps, hold 10.0 ps on the new routes

``scripts/clock_groups.tcl`` then read the pixel port registers at most
31.8 ps from the clock's mean on the global routes (81.8 ps before).

Run r25, commit ``c8c3cf1``
---------------------------

``make signoff`` took 6,397 s (1 h 47 min), with the top's flow at
4,246 s, and every item passed::

  lane_signoff     passed    268 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_signoff      passed   1135 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Flat timing, scan shift, four-state, replay gates, BIST stuck bits
(``--final``), replay power, the targets of both levels and of all levels,
the spare check of both levels and the hand-off passed too.
``signoff run --release`` then gave ``SIGNOFF PASS dprx_lane: 26 passed`` and ``SIGNOFF PASS lyrebird_dprx: 29 passed`` (record included), in 1,005 s side by side.

The global route moved the same five leaves as the copy from r22::

  Late leaves: 5 leaf buffers to hang on another branch
  Saved build/lyrebird_dprx/global_route_leaves.odb
  Global route repair round 3: worst setup 21.4 ps, hold 10.0 ps on the new routes

Sign-off's port skew of the pixel clock::

  port_skew/func/SS/pix_clk: 0.043831 ns (at most 0.047835), u_line_buffer.u_reader.pix_data[9]$_SDFF_PP0_/CLK at 0.4285, mean 0.3846; 0 of 64 port registers over

``pix_data[9]`` is still the farthest port register, now 4.0 ps inside the
bar. A copy of the step from r22's saved routes had read 31.8 ps on the
global routes; r25 read 41.0 ps there and 42.2 ps on the extracted wires
(``scripts/clock_groups.tcl``, typical corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r21)
     - r22
     - Release 1.3 (r25)
   * - Top setup, hold (sign-off, every mode and corner)
     - +43.9, +5.5 ps
     - +29.5, +5.4 ps
     - +37.6, +5.1 ps
   * - Lane setup, hold
     - +26.1, +12.8 ps
     - +23.9, +11.5 ps
     - +23.9, +11.5 ps
   * - Pixel port registers from the mean, slow corner
     - 32.0 ps
     - 86.9 ps (fails)
     - 43.8 ps
   * - Flat timing setup, link, pixel, AHB
     - +68.2, +43.9, +460.8 ps
     - +70.3, +29.5, +376.5 ps
     - +70.3, +37.6, +388.3 ps
   * - Worst clock-pin slew
     - 45.3 ps
     - 40.9 ps
     - 41.3 ps
   * - Standard cells placed, top and lane
     - 39,382 and 4,223
     - 39,897 and 4,286
     - 39,904 and 4,286
   * - Spare cells and ties, top and lane
     - none
     - 600 and 60
     - 600 and 60
   * - Hold buffers, top and lane
     - 200 and 151
     - 311 and 154
     - 315 and 154
   * - Repair buffers, top and lane
     - 3,713 and 160
     - 3,612 and 160
     - 3,615 and 160
   * - Standard cells, workload and Panel Replay (typical corner)
     - 22.618 and 11.592 mW
     - not read
     - 22.641 and 11.610 mW
   * - Power with the stated SRAM power, workload
     - 126.6 mW
     - 126.6 mW
     - 126.6 mW
   * - Largest register distance to a spare group, top and lane
     - no spares
     - 26.2 and 14.7 um
     - 26.2 and 14.7 um
   * - Utilization with and without spares, top
     - 53.7%
     - 53.83% and 53.72%
     - 53.83% and 53.72%

The spare check of the top::

  total         50  100  100  100   50   50   50   50   50
  ok: 550 spare cells in 50 groups, 1.38 % of 39904 placed standard cells
  ok: largest distance from a register to the nearest complete group 26.2 um (u_line_buffer.u_reader.parity_error$_SDFF_PP0_ to spare_g40), bar 40.0 um, over 5796 registers

and of the lane (55 spares in 5 groups, 1.28% of 4,286 cells, 14.7 um
against 20 um at ``beat_data[13]``).

The outline, keep-out, pins and macro places of both levels' final DEF are
those of release 1.1 (r21's rebuild of it), compared section by section:
``DIEAREA``, ``PINS``, the macro and lane components and ``BLOCKAGES``.

Hold and repair tables on r25
-----------------------------

``scripts/repair_reasons.py`` now reads the stages that a folder holds, in
flow order. On r25's top::

  stage             port bufs    slew nets  fanout nets     cap nets   long wires  design bufs   setup bufs    hold bufs      resized
  global_place            244          370            0            1          240         1166            0            0          183
  spares                    0            0            0            0            0            0            0            0            0
  place                     0           21            0            5            0           65            0            0           42
  cts                       0            0            0            0            2            3            0            0            0
  clock_joins               0           20            0           10            0          373            0          129           16
  global_route              0          122            0            0            0          196            5           90           61
  route_eco                 0           19            0            0            0           21            0           24            0

``scripts/added_cells.tcl`` now reads the launch clock at the launching
register's clock pin (it read ``source_clk_latency``, which is zero on a
propagated tree). On r25's final top at the fast corner::

  hold "inside the top"               152 buffers   123 endpoints, launch clock  227.1 ps (pix_clk), capture clock  285.2 ps, skew  -77.4 ps (-91.8 to -71.4), worst hold slack    6.7 ps
  hold "scan joins"                    60 buffers    51 endpoints, launch clock  183.4 ps (link_clk,pix_clk), capture clock  217.5 ps, skew  -61.1 ps (-108.7 to -35.9), worst hold slack   12.2 ps
  hold "lane to top"                   26 buffers    26 endpoints, launch clock   63.5 ps (link_clk), capture clock  147.3 ps, skew  -91.8 ps (-92.5 to -91.3), worst hold slack   23.3 ps
  hold "into SRAMs"                    72 buffers    24 endpoints, launch clock  211.5 ps (pix_clk), capture clock  225.1 ps, skew  -36.0 ps (-55.7 to -28.5), worst hold slack   38.4 ps
  hold "other inputs"                   5 buffers    49 endpoints, launch clock   none ps (ahb_hclk and 1 from ports), capture clock   91.5 ps, skew  -99.5 ps (-99.5 to -99.5), worst hold slack   18.3 ps

The top holds 315 hold buffers against release 1.2's 200, with 129 at the
clock joins against 89, and 152 inside the top against 51. The new base
was not compared group by group with release 1.1's tree beyond this, and
the rise was not traced further.

Open classes on the new base
----------------------------

Class 2, repair buffers: 3,615 in the top (3,713 in release 1.2). Class 3,
agreement of the pixel port registers' skew on the global routes and on
the extracted wires: 41.0 and 42.2 ps (release 1.1: 23.0 and 30.7 ps).
Neither class was worked on.

Lane reproducibility
--------------------

Release 1.2's lane database of r21 differs in its bytes from the same lane
built alone, while stage logs, DEF, netlists and SPEF agree. The two GDS
files differ only in the date fields of the library and of the 92 cell
headers (558 bytes), and an XOR of their flattened top in KLayout is empty
on all 38 layers. The databases agree up to ``cts.odb`` and differ from
``global_route.odb`` on, in 2,438 bytes. The global route's ``pin_access``
runs on several threads and created the same 6,717 pin access points in a
different order: 158 of them, all on pins of ``BUFx16f_ASAP7_75t_R``, have
other indices, and the access-point lists stored with the cell library are
grouped differently. Routing, netlist and geometry are the same. A rebuild
therefore reproduces the DEF, the netlists, the LEF, the SDC and the GDS's
geometry exactly, and the SPEF and GDS up to their dates, but not always the
database's bytes. The same holds between r22's and r25's lanes, built from the same
sources and flow: their DEF, netlist, LEF and lane views (``views/*.lib``,
``views/dprx_lane.lef``) are equal byte for byte, while their databases
(``0ad74860...`` and ``5dc41b2f...``) and GDS files differ.

What was not run
----------------

The replay power of r22 was read only for the verdict. No run with the late
leaves moved was made on any other tree than r22's and r25's, which are the
same up to the global route.

