Run r12: release run
====================

What was run
------------

``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone of ``dccfeb4``,
with an empty build folder and an empty ``HOME``. Both levels were built
from synthesis to GDS, then signed off, with every own check and the
hand-off views of both levels beside the top's sign-off.

The only failure of that run was a stale row: the top's ``clocks`` check
met all 34 of its items, and ``signoff/pending`` still listed it, which
sign-off fails (``fail pending/*: nothing fails under the pending row
lyrebird_dprx:clocks: remove the row``). The row was removed at
``c0d806e``, which differs from ``dccfeb4`` in documents, run records and
``signoff/pending`` alone (a change to ``flow/lib/global_route.tcl`` in
between, run r13 below, was reverted). ``make signoff NUM_THREADS=10 RECORD=1`` was then
run again in the same clone at ``c0d806e``. It rebuilt nothing, since no
stage's inputs had changed, and ran both sign-offs and every own check
again on the same databases.

Verdicts
--------

Every item of the first ``make signoff`` passed but the top's sign-off:

::

  top_signoff      FAILED   2338 s  SIGNOFF FAIL lyrebird_dprx (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The second, at ``c0d806e``, gave:

::

  lane_flow        passed      1 s  
  lane_signoff     passed    549 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed      5 s  
  top_signoff      passed   2005 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  flat_timing      passed    125 s  
  scan_shift       passed     76 s  
  four_state       passed      6 s  
  replay_gates     passed     20 s  
  bist_stuck       passed    174 s  
  replay_power     passed    775 s  
  targets_lane     passed      3 s  
  targets_top      passed     33 s  
  targets_all      passed     39 s  
  handoff          passed    146 s  

Changes since r10
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in r10
     - Result in r12
   * - The clock tree's far-sink step also splits off a leaf's sinks that
       stand across a macro column (``flow/lib/cts.tcl``)
     - leaf 53 of the pixel clock reached bank 8's observe registers over
       86 um of M5 and M6, with 69.8 ps of clock slew against 60 ps on 7 pins
     - four leaves copied; clock slew 58.4 ps, every pin within 60 ps
   * - The ECO's slew step puts a BUFx4 every 80 um from a pin back to its
       driver (``flow/lib/route_eco.tcl``)
     - two scan data pins 390 um from the scan input buffer at 613.5 ps
       against 320 ps
     - 13 repeaters on 4 scan wires (the two of r10 and two more), beside
       two buffers and four larger drivers; the ECO's first round ended with
       no pin over its slew limit, and ``electrical`` passes
   * - Global routing repairs a second time when its first repair's routes
       miss (``flow/lib/global_route.tcl``)
     - the saved routes read pixel setup -42.3 ps and hold -22.3 ps
     - the first round's routes read setup +18.4 ps and hold +3.7 ps, so
       no second round ran

The ECO started from 251 pins over their slew limit on the extracted wires
(hold -8.5 ps) and ended its first round at setup +27.9 ps, hold +5.3 ps and
no slew miss, with 270 cells new or changed.

Pixel port registers
--------------------

Sign-off puts the pixel port registers within 26.3 ps of their clock's mean
(47.8 ps allowed), against 63.3 ps in r10. No change of this run targets
that figure. The branch net ``clknet_3_3_0``, which feeds the leaves of the
port registers in the channel east of the macro columns, was routed over
156 um in r12 against 212 um in r10 (:doc:`r11_tree_probes`), so the
margin rests on how the router takes that wire. The project's flat-timing
table, which also counts the pixel registers on input paths and takes the
midpoint of early and late arrival, reads 47.8 ps.

A global route in resistance-aware mode takes such wires straight. On r10's
tree it put the port registers within 12.2 ps of the mean at global route
(47.2 ps routed plainly), and on r12's tree it routed with no overflow and
616,644 um of wire (623,966 um routed plainly). It was run as r13, a ``make
signoff`` of ``6881dae`` on a copy of r12's build folder, which routed the
lane again to the same LEF and timing views and then the top's global route.
r13 was stopped during that stage's repair once r12's sign-off had met
``clocks``, and the change was taken out again (``e229817``), so the release
keeps the flow that ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Top setup / hold, worst over every mode and corner
     - +7.1 / +5.6 ps
     - +27.9 / +5.3 ps
   * - Lane setup / hold
     - +26.1 / +12.8 ps
     - +26.1 / +12.8 ps
   * - Pixel port registers from the clock's mean
     - 63.3 ps, 60 of 64 over
     - 26.3 ps
   * - Clock slew, worst clock pin
     - 69.8 ps, 7 pins over
     - 58.4 ps
   * - Data slew misses
     - 2 pins, 613.5 ps
     - none
   * - Clock-join hold buffers
     - 980
     - 997
   * - Lane leads at the joins
     - 83.2 to 91.3 ps
     - 83.2 to 91.3 ps
   * - SRAM leads at the joins
     - 31.3 to 75.7 ps
     - 31.3 to 76.8 ps
   * - Static IR drop, top VDD / VSS; lane
     - 1.41 / 1.53%; 0.45%
     - 1.41 / 1.53%; 0.45%
   * - Power on the workload, typical corner
     - 126.7 mW
     - 126.6 mW
   * - Replay power against workload power (SRAM Liberty basis)
     - 14.2 / 75.6 mW
     - 14.2 / 75.6 mW
   * - Wire
     - 540,315 um
     - 539,426 um
   * - Placed cells, all levels
     - 57,397
     - 57,388 (top 40,496, lane 4,223)
   * - Cells from synthesis with scan
     - 49,724
     - 49,737
   * - Mutants, top
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (survivors 0, 9, 15 or 16, 20, 92; the
       decoder's mutant drew number 16 in the first run and 15 in the second)
   * - Coverage, top
     - 99.3% lines, 97.5% branches
     - 99.3% lines, 97.5% branches
   * - DRC
     - no violation in 146 of 726 windows
     - no violation in 146 of 726 windows (44,803 markers in stock rules)

The top's cells are 34,509 from synthesis with scan, 1,431 hold buffers,
405 clock tree cells, 245 port buffers, 3,715 repair buffers and 191 ties;
each lane 3,807, 151, 40, 65, 160 and none.

Stage times
-----------

Top at 10 threads: synthesis 51 s, floorplan 16 s, global placement 426 s,
placement 50 s, clock tree 178 s, clock joins 693 s, global route 1,207 s,
detailed route 1,562 s, ECO 1,274 s, final 628 s. The lane took about 10
minutes to its views. The first ``make signoff`` took about 2 hours 46
minutes (lane flow 744 s, top flow 6,116 s, top sign-off 2,338 s), and the
second 38 minutes.

Release bars
------------

``signoff run --release`` ran on each level in the same clone at
``c0d806e``, on the same databases, each with its own ``--out``:

::

  SIGNOFF PASS dprx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS lyrebird_dprx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both compared their figures with the rows that the second ``make signoff``
wrote to ``runs/signoff.csv`` (``record``: 18 of 18 and 19 of 19 items).
The lock was not compared in the clone, which has no locked limits beside
it; CI compares it on the checkout.
