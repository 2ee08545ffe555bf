r04: placement with balanced scan chains
========================================

Both levels were rebuilt from a clean build folder with ``make all`` at four
threads, after the IRQ change detection moved into the count domains (see
r03). The die is 219.456 x 329.184 um, sized by the floorplan script from the
new synthesis, and the keep-out 73.15 x 82.30 um. Synthesis gave 37,523 cells
at the top, besides the four lanes and 18 macros, and 4,166 cells per lane:
54,187 cells in all.

.. list-table:: Slow-corner setup slack, ideal clocks
   :header-rows: 1

   * - Clock
     - After global placement
     - After repair and detailed placement
   * - top ``link_clk``
     - +183.9 ps
     - +181.0 ps
   * - top ``pix_clk``
     - -61.2 ps (TNS -133 ps, 4 endpoints)
     - +25.7 ps
   * - top ``ahb_hclk``
     - +447.8 ps
     - +441.5 ps
   * - lane ``link_clk``
     - 
     - +20.4 ps

The floorplan and scan check now passes on the placed top:

::

  ok: 53.4 % over the core less the keep-out
  ok: 301 signal pins on their edges
  ok: 22 macros R0 or MY, fixed, inside the core and apart
  ok: 5728 scan flops, every other flop a synchronizer stage
  ok: 16 chains of 520 to 542 flops, one clock each
  PASS: build/lyrebird_dprx/placed.odb meets the floorplan and scan targets

.. list-table:: Scan chains
   :header-rows: 1

   * - Domain
     - Chains
     - Flops per chain
   * - ``link_clk`` (lanes' chains joined in)
     - 9
     - 541 to 542
   * - ``pix_clk``
     - 6
     - 520
   * - ``ahb_hclk``
     - 1
     - 532

SLVT cells are 2.1% of the top's cells and 2.0% of the lane's. The pixel
clock's worst path is still the line count's Gray conversion into
``u_raster.fill``. The clock tree and hold repair are not built yet, so
neither hold slack nor clock skew is known.
