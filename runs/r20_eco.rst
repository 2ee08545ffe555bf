Runs r20, r20b and r21: release 1.2, a functional ECO
=====================================================

Release 1.2 adds two interrupt sources, IRQ_STATUS bits 11 and 12 for the
rise and fall of ``pix_replay`` as the register block sees it (the interface
document, Panel Replay interrupts). It is made as an ECO on release 1.1's
final top database. ``rtl/``, ``tb/``, ``constraints/`` and the flow's
stages stay as they are, and ``make`` still builds release 1.1's databases
from them. The RTL and testbench change are patches in ``eco/``, which
``make eco-sources`` applies to a copy in ``build/eco``.

How the ECO is made
-------------------

``make eco-gds`` runs these stages in ``build/lyrebird_dprx_eco``:

#. ``eco-synth``: the patched RTL, synthesized by the released
   ``flow/lib/synth.tcl``.
#. ``cones`` (``flow/lib/eco_cones.py``): both synthesized netlists are read
   through Yosys's JSON, and every register, macro and block input and
   every output port is compared by the structure of its fan-in cone, cut
   at registers and ports. Synthesis maps the register block afresh, so
   152 endpoints differ in structure. Their cones are proved in Yosys
   (``equiv_make``, ``equiv_simple``), and 149 are equal. The three left
   (``u_ahb.hrdata[11]``, ``u_ahb.hrdata[12]`` and ``u_regs.irq``) and the
   six new registers get the patched netlist's cones.
#. ``eco_function`` (``flow/lib/eco_function.tcl``) on release 1.1's
   ``final.odb``: the fill is taken out, the cones' gates and the new
   registers (as scan flops) are created, the three registers' data pins
   are moved to the new cones, and the cells left without a load are
   removed. The new cells are placed at the mean of the pins that they
   meet and legalized with every start cell locked. Each new flop is
   clocked from the nearest leaf buffer of the AHB tree and stitched into
   chain 0 ahead of the nearest AHB flop, with that flop's scan enable.
   Only the touched nets lose their wires and are routed again.
#. ``route_eco`` and ``final``: the released stages, which time the
   extracted wires, repair only what misses, fill and write the views.

The targets were set from the cone estimate on the patched netlist and
committed in ``dc2c48c`` before the first full run: at most 250 cells added,
40 removed, 0 moved and 400 nets routed again, against an estimate of 212,
30 and 295. One trial of ``eco_function`` had run to routing before then
(212 cells added, 30 removed, 348 nets to route), with the new registers
under unescaped names.

r20: whole cones
----------------

The first run took each cone whole, back to registers and ports: 206 gates
and 6 registers. Sign-off of the ECO configuration failed three items:

::

  FAIL  frozen       4 of 6 items passed
        fail placement: 30 changes: _30388_ (removed), _30389_ (removed), ... and 25 more
        fail clock_tree: 6 changes: u_regs.irq_enable[11]$_SDFFE_PN0P_ (added), ... and 1 more
  FAIL  goals        6 of 7 items passed
        fail nets_rerouted: 448 (at most 400)
  ERROR record       runs/signoff.csv has no row for lyrebird_dprx_eco

The removed cells and the new clock sinks are what the ECO must change, so
they are listed under ``[frozen] except`` with the reason. ``record`` only
needed a first run with ``--record``. The 448 nets are 212 new ones and 236
released nets whose wires changed. The cones of ``hrdata[11]`` and
``hrdata[12]`` hold the whole read multiplexer of their bits, much of it
logic that the released gates already compute, so copying it added gates
and nets that the function did not need.

r20b: released gates reused
---------------------------

``eco_cones.py`` now stops a cone at any net whose structure, over the same
leaves, equals that of a released gate that the released database still
holds, and takes that gate's net. 57 of the cones' leaves are then released
gates, and 132 gates and 6 registers are added.

::

  ECO cones: 152 endpoints differ in structure, proving them
  ECO cones: 149 proved equal, 3 changed
  ECO cones: 9 data pins to take, 132 gates and 6 new registers, 95 leaves, 57 of them released gates
  ECO: 116515 fill cells removed
  ECO: 30 cells left without a load removed
  ECO: u_regs.irq_status\[11\]$_SDFF_PN0_ clocked from clknet_leaf_15_ahb_hclk, 4.8 um from its buffer
  ECO: u_regs.irq_status\[11\]$_SDFF_PN0_ stitched ahead of u_ahb.hreadyout$_SDFFE_PP1P_
  ECO: 138 cells added, 30 removed, 257 nets to route
  [INFO DRT-0199]   Number of violations = 0.
  ECO: extracted worst setup 43.9 ps, hold 5.5 ps, 0 slew pins over
  ECO: nothing to repair

The detailed router's five passes went from 808 violations to none. The route ECO
found nothing that missed, so it kept the routed database unchanged.
Sign-off of the ECO configuration gave ``SIGNOFF PASS lyrebird_dprx_eco:
30 passed``, with ``frozen`` and ``goals`` among them. The own checks
(flat timing, scan shift, four-state, replay gates, BIST on the final
netlists, both target checks) passed on the ECO's database and patched
sources. The stage took 514 s at 8 threads, the route ECO 205 s and the
final stage 358 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r19)
     - r20, whole cones
     - r20b
     - Target
   * - Cells added
     - 
     - 212
     - 138
     - at most 250
   * - Cells removed
     - 
     - 30
     - 30
     - at most 40
   * - Cells moved
     - 
     - 0
     - 0
     - 0
   * - Nets routed again
     - 
     - 448
     - 343
     - at most 400
   * - Cells placed, top
     - 39,274
     - 39,456
     - 39,382
     - 
   * - Wire (um)
     - 535,117
     - 536,446
     - 536,162
     - 
   * - Setup, hold over every mode and corner (ps)
     - +43.9, +5.5
     - +43.9, +5.5
     - +43.9, +5.5
     - 
   * - AHB flat setup, hold (ps)
     - +452.1, +9.1
     - not run
     - +460.8, +8.3
     - 
   * - Chain 0 (flops)
     - 515
     - 521
     - 521
     - within 10% of the others (515 to 540)

Sign-off counts 343 nets routed again where the stage lists 257: the rest
are released nets that the detailed router took up while it cleared its
violations. The worst setup and hold lie on pixel paths that the ECO does
not touch. The AHB domain's worst hold moved from
``u_cdc_link_counts.dst_data[196]`` (scan input, 9.1 ps) to
``u_ahb.access_write``'s data pin, 8.3 ps at FF: its leaf,
``clknet_leaf_15_ahb_hclk``, took one of the new flops (22 sinks against
21), and its clock arrives 96.3 ps after the edge against 93.4 ps. The worst AHB
setup path ends at ``u_ahb.hrdata[20]`` before and after, a cone that the
ECO leaves as it is. Its data arrives 7.5 ps sooner (1,615.6 against
1,623.2 ps at SS), which fits the removed gates having been loads on the
address decode that it shares, though no session traced the path gate by
gate.

Mutants and coverage
--------------------

The ECO's bench has the run ``replay_irq`` in place of ``replay``, which
it runs first. Coverage is 99.3% of lines and 97.5% of branches, and every
line that the patch adds is covered. The mutant draw caught 26 of 30 and
19 of 20, with the five survivors of release 1.1. None of them lies in the
new logic, so the bench patch needed no further test for them.

r21: the release run
--------------------

Run r21 is release 1.2's: a fresh clone of ``d18a14a`` with an empty build
folder and an empty ``HOME``, ``make signoff NUM_THREADS=10 RECORD=1``
(7,261 s), then ``signoff run --release`` on the lane (``-j 4``) and on the
ECO's configuration (``-j 10``) side by side (902 s). It was started three
times: the first start stopped when its machine was shut down during the
top's sign-off, and the second was stopped five minutes in because its
commit also held unfinished documents. The third is the one recorded here.
The summary of ``make signoff``:

::

  lane_flow        passed    403 s
  lane_signoff     passed    256 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed   3839 s
  top_signoff      passed   1649 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  eco_flow         passed    944 s
  eco_signoff      passed    918 s  SIGNOFF PASS lyrebird_dprx_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  flat_timing      passed     51 s
  scan_shift       passed     39 s
  four_state       passed      3 s
  replay_gates     passed      9 s
  bist_stuck       passed     69 s
  replay_power     passed    738 s
  targets_lane     passed      2 s
  targets_top      passed     13 s
  targets_all      passed     14 s
  handoff          passed    432 s
  0 items failed

With ``--record``, the record item writes the figures to
``runs/signoff.csv`` and compares none, so it stands as not applicable
there. The file came out byte for byte as committed from r20b. The release
runs then compared it:

::

  SIGNOFF PASS dprx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  PASS  goals        7 of 7 items passed
        cells_added 138 (at most 250), cells_removed 30 (at most 40), cells_moved 0 (at most 0), nets_rerouted 343 (at most 400)
  PASS  frozen       ports, pins, pin_order, outline, placement, clock_tree: 0 changes; 0 frozen.except names that match no change
  PASS  record       19 of 19 items passed
  SIGNOFF PASS lyrebird_dprx_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The ECO's stage lines are r20b's (``ECO: 138 cells added, 30 removed, 257
nets to route``, ``ECO: extracted worst setup 43.9 ps, hold 5.5 ps, 0 slew
pins over``, ``ECO: nothing to repair``); its router went from 163
violations to 17 and none. The stages took 390 s (``eco_function``), 177 s
(route ECO) and 321 s (final) at 10 threads. The released top that r21
rebuilt has the sha256 of r19's final top database
(``e8c59448...5b60``), and the ECO's final database that of r20b's
(``8e9434c5...d90b``). The lane's final database in r21 has
the sha256 ``85664e3a...06b0``, not r19's ``a1aa2161...3ab0``. A lane
built afterwards from ``d18a14a`` (and from ``db92e06``) alone on the same
machine gave r19's. The two builds agree up to the clock joins, and from
global route on their databases differ while their stage logs, DEF,
netlists and SPEF (but for its date line) are the same, so the routing is
the same and the bytes that differ lie in what DEF does not hold. r21's
lane flow ran while a CI run took the other cores; no session found which
bytes differ. The hand-off listing of r21 names ``85664e3a...06b0``.

Every other figure equals r20b's: flat timing (link +68.2 / +9.5 ps, pixel
+43.9 / +5.5 ps, AHB +460.8 / +8.3 ps), chain 0 of 521 flops and all 16
chains shifting, 56,274 cells placed with 49,852 from synthesis, SLVT 2.9%,
coverage 99.344% of lines and 97.462% of branches, mutants 26 of 30 and 19
of 20 with the same five survivors (the decoder's numbered 16 in the
release run and 15 in ``make signoff``'s, which orders the same draw
differently), 5,922 of 5,925 registers proved against the patched RTL, and
the ``replay_irq`` run's intervals (13, 0, 2 and 1 pixel cycles, each
reported by both bits or neither). ``make replay-power`` on the ECO's top
gave 126.568 mW on the workload with the stated SRAM power and 14.210 mW
over the Panel Replay interval; the standard cells 22.618 and 11.592 mW,
6 uW more than release 1.1's in each.

Lane hold buffers on the PHY inputs
-----------------------------------

The lane's final database (release 1.1, unchanged in 1.2) holds 62 hold
buffers on its PHY inputs, three on each ``phy_rx_data`` bit and two on
``phy_rx_valid``, all inserted at the clock joins, and 89 on scan links.
The lane's own constraints set them: ``dprx_lane.func.sdc`` gives the PHY
inputs a minimum input delay of 0, counted from the register nearest the
lane's mean clock arrival (``at_mean_arrival link_clk``), and the lane's
sign-off port entry asks for a minimum of at most 0. Both clocks are
propagated. At FF the hold check launches at that reference register's
early arrival and captures at the ``rx_data`` flop's late arrival, 10.9 ps
later, although their early arrivals differ by only 1.2 ps: the rest is the
5% derate, with no common-path credit, because the launch is an input
delay. With 8 ps of uncertainty and 6 ps of hold time, the port and its
input buffer missed by 14 ps before the buffers:

::

  phy_rx_data[15] -> rx_data[15]$_DFF_P_/D, func, FF, lane alone (OpenROAD, r19 databases)
                        before (cts_tree)     after (final)
  launch, reference     60.4 ps               59.1 ps
  data arrival          71.3 ps               104.9 ps
  capture, late         71.3 ps               71.3 ps
  required              85.2 ps               85.5 ps
  slack                 -14.0 ps              +19.4 ps
  over the 21 inputs    -14.0 to -0.4 ps      +18.7 to +25.5 ps

Two buffers an input would reach zero slack (an estimate, at about 11.5 ps
each). The third comes from the join stage's 15 ps hold margin. Timed flat
at the top, ``phy_rx_data[15]`` keeps 25.2 ps with 38.5 ps of lane buffers
on the path, so they are needed there too. No session timed the final
database with the buffers taken out.

Release 1.1's hold and repair tables, read again on r21
-------------------------------------------------------

Release 1.1's record gave r18's tables. Both scripts ran again on the
top and the lane that run r21 rebuilt from an empty build folder
(``scripts/added_cells.tcl`` at the clock joins, global route and final
stages, ``scripts/repair_reasons.py`` on the stage logs). The ECO leaves
these cells as they are, apart from the two repair buffers that it removes.

.. list-table::
   :header-rows: 1

   * - Hold buffers of the top, by group
     - r21 joins
     - r21 global route
     - r21 final
   * - Scan links (SI pins)
     - 46
     - 51
     - 52
   * - Inside the top (register to register)
     - 32
     - 42
     - 51
   * - Into the SRAMs
     - 2
     - 2
     - 86
   * - Other inputs (scan and AHB ports)
     - 9
     - 11
     - 11
   * - All
     - 89
     - 106
     - 200

::

  stage             port bufs    slew nets  fanout nets     cap nets   long wires  design bufs   setup bufs    hold bufs      resized
  global_place            244          349            0            1          233         1131            0            0          182
  place                     0           15            0            5            0           57            0            0           10
  clock_joins               0           18            0           10            0          377            2           89           27
  global_route              0          131            0            1            0          218            0           17           55
  route_eco                 0           16            0            0            0           19            0           10            0

The top's 3,715 repair buffers fall into the same classes as r18's: other
logic 2,871, nets of 32 loads or more 433, scan 339, SRAM address and
controls 51, lane ports 10, SRAM write data 6 and other ports 5. The lane
holds 151 hold buffers (62 on the PHY inputs, 89 on scan links) and 160
repair buffers. Every figure equals r18's.
