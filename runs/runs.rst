Runs
====

Each row is a build of both levels with ``make`` at four threads. Slack is
setup at the slow corner with ideal clocks, 30 ps uncertainty and 5% derates
(10% on the SRAM macros). Hold, global-route overflow and DRC are not measured
before the clock tree and routing. Area is the placed standard-cell area of
the top without the lanes and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS link / pixel / AHB (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - ``008a643``
     - synthesis, both levels
     - 
     - 
     - 
     - 
     - 
     - 
   * - r02
     - ``008a643``
     - top placed, depth 8
     - +155.9 / +22.7 / +440.9
     - 0
     - not run
     - not run
     - not run
     - 5,605 (floorplan)
   * - r03
     - ``8e3eb1c`` with uncommitted unit edits
     - both levels placed, depth 4
     - +177.1 / +26.3 / +444.6 (lane +20.4)
     - 0
     - not run
     - not run
     - not run
     - 5,579 (floorplan)
   * - r04
     - ``5d5cd28``
     - both levels placed, chains balanced
     - +181.0 / +25.7 / +441.5 (lane +20.4)
     - 0
     - not run
     - not run
     - not run
     - 5,541

Records: :doc:`r01_first_synthesis`, :doc:`r02_first_placement`,
:doc:`r03_placement_depth4`, :doc:`r04_balanced_chains`.
