Run r19: release 1.1
====================

What was run
------------

r19 ran ``make signoff NUM_THREADS=10 RECORD=1`` in a fresh clone of
``db92e06``, with an empty build folder and an empty ``HOME``, on a machine
that ran nothing else. The flow of ``db92e06`` is that of ``22d09c4``, the
candidate that r18 signed off on a build folder that was not empty
(:doc:`r18_release`). ``signoff run --release`` then ran on each level in
the same clone, each with its own ``--out``, side by side at 7 jobs each.

::

  lane_flow        passed    390 s
  lane_signoff     passed    325 s  SIGNOFF PASS dprx_lane: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
  top_flow         passed   3901 s
  top_signoff      passed   1228 s  SIGNOFF PASS lyrebird_dprx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  flat_timing      passed     62 s
  scan_shift       passed     51 s
  four_state       passed      4 s
  replay_gates     passed     14 s
  bist_stuck       passed    100 s
  replay_power     passed   1070 s
  targets_lane     passed      2 s
  targets_top      passed     17 s
  targets_all      passed     19 s
  handoff          passed    552 s
  0 items failed

  release, dprx_lane       SIGNOFF PASS dprx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
  release, lyrebird_dprx   SIGNOFF PASS lyrebird_dprx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The whole ``make signoff`` took 1 h 43 min, and the release runs 4.6 and
23.4 minutes. The clone holds no lock folder beside it, so sign-off's
``lock`` item compared nothing (not applicable). ``signoff lock`` in the
working checkout passed before the run. The run rewrote
``runs/signoff.csv``, and those rows are committed with this record.

Result
------

r19 is release 1.1. Its figures equal r18's to the last digit but one: the
top's wire is 535,117 um against r18's 535,120 um. In r19 the ECO's first
round found one pin without an access point
(``u_tracker.last_line_index[1]/SE``, net ``net7784``) and routed that net
again, as r18's second attempt did.

::

  top   setup +43.9 ps (u_pix_rst_sync to the tracker's clock gate enable, SS), hold +5.5 ps (FF)
  top   output setup +117.3 ps (pix_de, SS), output hold +54.6 ps (ahb_hrdata[24], FF)
  top   pixel port registers from the clock's mean 32.0 / 28.0 / 25.4 ps (SS / TT / FF), limit 47.8 ps
  top   worst clock-pin slew 45.3 ps (TT), limit 60 ps
  top   IR VDD 1.41 %, VSS 1.53 %; power 126.6 mW (macros 111.6 mW, estimate)
  flat  link +68.2 / +9.5 ps, pixel +43.9 / +5.5 ps, AHB +452.1 / +9.1 ps (setup / hold)
  lane  setup +26.1 ps, hold +12.8 ps, IR 0.45 %
  cells 56,166 (top 39,274, lane 4,223 x 4), 49,742 of them from synthesis with scan
  top   hold buffers 200 (89 at the clock joins), repair buffers 3,715, clock tree 409

``scripts/clock_groups.tcl`` on r19's databases at the typical corner gave
the same arrivals by group as r18's (:doc:`r18_release`, the pixel tree):
the pixel port registers at most 23.0 ps from the clock's mean on the
global routes and 30.7 ps on the extracted wires, and the worst clock-pin
slew 61.7 ps on the global routes and 45.3 ps on the final wires.
``make replay-power`` gave the standard cells 22.612 mW on the workload and
11.586 mW over the Panel Replay interval, of which the clock 6.268 and
3.666 mW, as in r18.

The classes of release 1.1 stand as :doc:`r18_release` gives them against
release 1.0 (run r12b): the hold buffers of the clock joins fell from 997
to 89 (met), the repair buffers stay at 3,715 (open), the pixel tree meets
its slew and margin aims but its global-route and routed readings differ
by 7.7 ps (open on agreement), and the standard-cell power is measured
before and after without a change aimed at it (open).

What was not run
----------------

- ``scripts/added_cells.tcl`` and ``scripts/repair_reasons.py`` were not run
  on r19's databases, so the hold buffers by group and the repairs by
  reason and class are r18's. r19's totals at each stage that the logs and
  the targets check give (89 hold buffers at the joins, 200 in the final
  top, 3,715 repair buffers) equal r18's.
- CI's ``.ci/run`` ran on a fresh clone of the commit that carries this
  record, not on ``db92e06`` itself. The two differ only in documents and
  records.
