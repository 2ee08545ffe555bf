Run r29: the mended top signed off at both grades
==================================================

Run r28 built the four mends of ``1bfb42a`` from synthesis at both levels
but could not sign the top off, for two faults of its configuration that
``35ec095`` and ``a060d37`` mend: a crossing list entry that named a
synchronizer stage synthesis does not keep, and two pending rows of the
pixel port skew that sign-off found stale (see :doc:`r28_mends`).

Run r29 is ``make signoff NUM_THREADS=10 RECORD=1`` at commit ``38418f2``,
in r28's clone (a fresh clone of ``2555626`` made for r28) after a pull to
``38418f2``, with an empty ``HOME``, followed by ``signoff run --release``
on the lane, the top and the top's fast grade, each with its own ``--out``.
From ``2555626`` to ``38418f2`` only documents, run records, the crossing
list and ``signoff/pending`` changed, and no input of any flow stage. The
flow's stages are redone when the sha256 of their inputs changes, so
``make`` found every stage of both levels current and reused r28's
databases (lane flow 3 s, top flow 6 s): r29 signs off r28's layout with
the configuration of ``38418f2``. Every sign-off run and own check ran
again.

Verdicts
--------

``make signoff`` ended with exit status 0 in 6,300 s::

  lane_flow        passed      3 s
  lane_signoff     passed    605 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed      6 s
  top_signoff      passed   2352 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  fast_bench       passed      0 s
  fast_signoff     passed   2476 s  SIGNOFF PASS lyrebird_dprx_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and every own check passed: flat timing at both grades, scan shift,
four-state, ``replay_gates`` at both grades, ``bist_stuck --final``,
``forced_frame``, ``sync_header``, ``bist_restart`` and ``reset_crossing``
at both grades, replay power at both grades, the floorplan and scan targets
of both levels and of the whole, the targets check's bad case, the spare
checks of both levels, the repair-net count and the hand-off views with
the integration figures. The clone has no ``../shared/lock``, so ``lock``
is not applicable there; ``signoff lock`` in the working checkout at
``38418f2`` gave ``LOCK PASS`` (0 of 8 locked files missing or changed).

The three ``signoff run --release`` runs took 5,813 s (the lane and the top
side by side, then the fast grade)::

  SIGNOFF PASS dprx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS lyrebird_dprx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS lyrebird_dprx_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` compared the figures that ``make signoff`` had just recorded in
``runs/signoff.csv``: 18 of 18 on the lane, 19 of 19 on the top at each
grade.

The crossing list now finds its entries (``crossings`` 12 of 12 at both
grades), and ``clocks`` passed 33 of 33 at both grades with no pending row.

Timing
------

Sign-off times the top with the lane as its Liberty views, over the
``func``, ``shift`` and ``mbist`` modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Sign-off, worst over every mode and corner
     - Standard grade (0.9567 ns)
     - Fast grade (0.8695 ns)
   * - Setup
     - +108.9 ps (``pix_data[55]`` at the port; registers +120.8 ps)
     - +21.7 ps (the same path; registers +33.6 ps)
   * - Hold
     - +5.3 ps
     - +5.3 ps
   * - Pixel port registers from the clock's mean, SS
     - 24.2 ps, bar 47.8 ps
     - 24.2 ps, bar 43.5 ps
   * - Clock slew
     - 42.2 ps, bar 60 ps
     - the same

Flat timing of both netlists (``make flat-timing``), slow corner setup and
fast corner hold, every mode:

.. list-table::
   :header-rows: 1

   * - Clock
     - Standard grade
     - Fast grade
   * - Pixel
     - +108.2 / +5.3 ps
     - +21.0 / +5.3 ps
   * - Link
     - +51.7 / +8.9 ps
     - +51.7 / +8.9 ps
   * - AHB
     - +455.8 / +10.1 ps
     - +455.8 / +10.1 ps

The lane alone: setup +23.8 ps, hold +13.9 ps, and the same inside the top
in flat timing (38.9 ps at SS and 13.9 ps at FF, flat and alone).

Layout figures
--------------

From the targets, spare and repair checks (``make check-targets``,
``check-final``, ``check-spares``, ``repair-nets``) on the final databases:

- Cells placed: 57,141 (top 40,001, lane 4,285 x 4), 49,737 of them from
  synthesis with scan; sign-off counts 49,421 from the synthesized
  netlists. Release 1.3 (r25): 57,048, 49,755 and 49,401.
- Top: 332 hold buffers, 425 clock tree cells, 245 port buffers, 3,695
  repair buffers (3,693 on 2,106 nets by the repair-net count, ``scan_en``
  alone 308), 191 ties, 600 spare cells with their ties. Lane: 160 hold
  buffers, 154 repair buffers. Release 1.3: top 315 and 3,615, lane 154 and
  160.
- SLVT 2.8% of the top (LVT 27.3%), 2.8% of the lane (LVT 21.8%).
- Utilization 53.8% of the top's core less the keep-out with the spare
  cells, 53.7% without; lane 57.7% and 57.0%.
- Scan: 16 chains of 520 to 541 flops (chain 0 529), one clock each; 5,718
  scan flops and 144 plain synchronizer stages (120 in release 1.3: the
  mended handshakes added two synchronizers each); all 16 chains shift in
  simulation of the final netlists.
- Spares: 50 groups and 550 spares at the top, largest distance from a
  register to a group 23.1 um (bar 40 um); lane 14.8 um (bar 20 um).
- Static IR drop 1.71% on VSS and 1.46% on VDD at the top, 0.45% in the
  lane.
- DRC: the deck ran 258 rules on 146 of the die's 726 windows, which it
  samples: no violation, and 69,585 markers in 17 rules that stock blocks
  break too. LVS tracing: no short, no open among 41,947 nets.
- Clock leads at the joins (slow corner): SRAMs 38.7 to 89.6 ps against
  the 80 ps aim, lanes 71.9 to 80.4 ps against 99.0 ps.

Outline and pins
----------------

The top's die is sized from its synthesized area in 4-site steps. The
fast grade's synthesis (run r27) and the mended RTL came out one step
larger than releases 1.1 to 1.4, so r28's layout, which r29 signs off, does
not keep their outline, keep-out or pins:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.1 to 1.4
     - r28 and r29
   * - Die
     - 219.456 x 329.184 um
     - 219.672 x 329.508 um
   * - Keep-out
     - 73.170 x 82.350 um
     - 73.224 x 82.620 um
   * - East pins (66)
     - 
     - each 0.192 um (one pitch) higher
   * - West pins (91)
     - 
     - 66 in place, 25 moved 2.112 or 2.304 um
   * - North pins (144)
     - 
     - 19 in place, the rest moved 0.192 to 18.432 um, in another order

The pin list of r29 is ``runs/r29_pins.csv``, written by ``make
integration-figures`` (``scripts/integration_figures.tcl``) in this run;
``doc/pins.csv`` stays release 1.4's. The floorplan places the macro array
from the core's east edge, and the power straps span the core, so they
move with the outline as well; their places were not compared with
release 1.4's, whose database this run did not have.

Function and power
------------------

Both grades: bench 17 of 17, coverage 99.35% of lines and 97.53% of
branches, ``gatesim`` 24 of 24, ``rtl`` 5,987 of 5,990 registers' next
states proved against the RTL and 0 differences in 64 random runs of
20,000 cycles, ``equiv`` 5,864 of 5,864 against synthesis. Mutants:
standard grade 26 of 30 and 19 of 20 (survivors 0, 10, 16, 21, 93), fast
grade 26 of 30 and 18 of 20 (0, 10, 17, 21, 93, 104); the secded
decoder's survivor is drawn as 16 or 17. Lane: 30 of 30, 20 of 20, 100% of
lines and branches.

Power on the workload at the typical corner: 126.8 mW at the standard
grade and 133.0 mW at the fast grade (sign-off, with the stated SRAM
power). ``make replay-power``, on the SRAM Liberty basis:

.. list-table::
   :header-rows: 1

   * - mW, workload / Panel Replay
     - Standard grade
     - Fast grade
   * - Total
     - 75.792 / 14.370
     - 81.953 / 14.603
   * - Standard cells
     - 22.842 / 11.752
     - 23.926 / 11.989
   * - Clock
     - 6.447 / 3.786
     - 6.765 / 3.833
   * - Leakage
     - 0.054 / 0.062
     - 0.054 / 0.062

Not run or left open
--------------------

- No new layout was made: r29 signs off the databases that r28 built.
  A build from an empty folder at ``38418f2`` was not run; the flow's stage
  inputs are those of r28's fresh clone.
- The outline and pins above differ from releases 1.1 to 1.4, so this
  layout does not meet the plan of release 1.5 to keep them. No release was
  named from r29.
- Why r28's global route escaped the detour of the pixel port registers
  that r27e met was not traced (:doc:`r28_mends`).
