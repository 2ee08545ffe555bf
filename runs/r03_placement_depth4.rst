r03: both levels placed at deskew depth 4
=========================================

Both levels were built from a clean build folder with ``make all`` at four
threads, ``DESKEW_DEPTH`` 4. The die of the top, derived from the synthesized
area, is 219.888 x 329.832 um and the keep-out 73.332 x 82.62 um. The lane
partition is 31.32 x 38.61 um.

.. list-table:: Slow-corner setup slack, ideal clocks
   :header-rows: 1

   * - Clock
     - After global placement
     - After repair and detailed placement
   * - top ``link_clk``
     - +15.5 ps
     - +177.1 ps
   * - top ``pix_clk``
     - -47.4 ps (TNS -346 ps, 15 endpoints)
     - +26.3 ps
   * - top ``ahb_hclk``
     - +445.9 ps
     - +444.6 ps
   * - lane ``link_clk``
     - +20.8 ps
     - +20.4 ps

Utilization is 53.3% over the core less the keep-out (49.0% over the whole
core, which sign-off reports) and SLVT cells are 1.8% of all cells. Setup is
met at every clock, inside the 5% margin that this stage asks for.

The worst pixel path runs from the line count's synchronizer through the Gray
to binary conversion and the subtraction of the frame base into
``u_raster.fill``, about 20 levels. It has 26 ps of slack with ideal clocks
and is the first candidate for a change once the clock tree is built. The
line reader's slot bookkeeping into the writer is next at 28 ps.

The floorplan and scan check failed on one target:

::

  chain  0:   666 flops, ahb_hclk
  chain  1:   541 flops, link_clk
  ...
  chain 15:   519 flops, pix_clk
  FAIL: lengths 519 to 666 differ by 28.3 %, more than 10 %

The AHB domain held 666 scan flops, too many for one chain and too few for
two. 136 of them were copies of every count that the register file kept only
to see a count change for IRQ_STATUS. The change is now detected in the
count's own domain against the copy that the crossing already holds, and one
bit per interrupt source crosses with the counts (see r04).
