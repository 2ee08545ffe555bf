CI time
=======

CI (``make ci`` through ``.ci/run``) took 38 to 59 minutes on a fresh clone,
against an aim of 20. Two causes made it slow. The top's placement needed the
lane's views, so CI first took the lane through its clock tree, routing, ECO
and views, which cost 14 to 23 minutes. And the top's function checks ran
alone before anything else started.

CI now places the top on an abstract of the placed lane.
``flow/lib/ci_views.tcl`` writes the lane's LEF, scan chains and Liberty at
the three corners from ``build/dprx_lane/placed.odb``, with estimated wires
and ideal clocks, into a CI tree of its own (``build/ci/tree``). The full
flow keeps reading the routed lane's views. The function checks run beside
the flow, with 7 threads for the flow, 4 for the top's checks and 3 for the
lane's. The top's floorplan and scan check prints the same figures on the
abstract as on the routed views (utilization 53.3%, chains 515 and 540), and
``signoff run --early`` counts the same items. Only the estimated placement
timing differs, because the abstract has no clock latency: link WNS 190.8 ps
against 36.5 ps. No CI check judges slack at that stage.

Each run was made on a fresh clone with an empty HOME while other jobs ran on
the machine. The load is the median 1-minute load average over the run.

.. list-table:: Step times in seconds
   :header-rows: 1

   * - Step
     - Before, heavy load
     - After, heavy load
     - Before, light load
     - After, light load
     - After, final tree
   * - Load (median)
     - 24
     - 27
     - 8
     - 12
     - 9
   * - Top function checks
     - 878 (alone)
     - 1298
     - 568 (alone)
     - 603
     - 492
   * - Lane function checks
     - 776
     - 1286
     - 335
     - 565
     - 332
   * - Flow step
     - 2326
     - 1476
     - 1486
     - 777
     - 610
   * - Lane clock tree to routed views
     - about 1410
     - none
     - about 860
     - none
     - none
   * - CI abstract views
     - none
     - 58
     - none
     - 16
     - 12
   * - Top global placement
     - 550
     - 971
     - 444
     - 639
     - 496
   * - Early checks, lane and top
     - 48 and 248
     - 78 and 158
     - 44 and 158
     - 74 and 180
     - 81 and 191
   * - Total
     - 3520 (58.7 min)
     - 1634 (27.2 min)
     - 2276 (37.9 min)
     - 957 (16.0 min)
     - 801 (13.4 min)

The top's global placement is now the longest step, and it gains nothing
above 4 threads (444 to 509 s at 4 threads outside CI). The top's early
check runs in the CI tree, which has no lock folder beside it, so its
``lock`` item reads not applicable. Both function checks still compare the
lock from the checkout.
