r02: first placement of the top
===============================

The top was placed at ``DESKEW_DEPTH`` 8 on a die of 228.96 x 343.44 um, with
the scan flops swapped in and the slow-corner libraries, ideal clocks, 30 ps
uncertainty and 5% derates. The placer's own report after global placement
and after repair and detailed placement:

::

  clock          WNS (ps)     TNS (ps)    failing
  link_clk          154.4          0.0          0
  pix_clk           -18.3        -77.0          7
  ahb_hclk          437.3          0.0          0
  ...
  final |  0 |  37 |  0 |  0 |  0 | +0.0% |  22.650 | ...  u_raster.fill[12]
  Utilization 53.4% over the core less keep-outs (69969.7 um2)

The pixel clock's failing endpoints were the line writer's word counter and
the raster's fill level. Repair sized 37 cells (36 of them a Vt swap) and
closed them with 23 ps to spare, so no RTL change was needed for this
stage.

The layout picture showed the link units and the line buffer's logic packed
into the macro channels and beside the lanes, with the band south of the
array empty. Cells take only about 8% of the free area, so the placer pulls
them to the macro pins. Global routing of a trial placement converged with no
overflow, so no placement guide was added.

The run decided the deskew depth (see r01): the die was then sized again from
the depth-4 synthesis.
