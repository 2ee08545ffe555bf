r01: first synthesis and the deskew depth
=========================================

Both levels were synthesized at full size with the flow's Yosys script
(``make synth``) at the SS corner, the lane partition at ``DESKEW_DEPTH`` 8,
4, 5 and 16 and the top with the four lanes as black boxes.

.. list-table:: Cells per unit of the top (lanes and macros excluded)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_line_buffer`` (16 wrappers of 743 cells, reader, writer)
     - 18,366
   * - ``u_pixel_fifo``
     - 5,144
   * - ``u_tracker`` (with its two wrappers)
     - 4,853
   * - ``u_cdc_link_counts``
     - 1,956
   * - ``u_sdp``
     - 1,828
   * - ``u_regs``
     - 1,591
   * - ``u_transport``
     - 988
   * - ``u_raster``
     - 767
   * - all other units
     - about 2,800
   * - top, without lanes
     - 38,258

.. list-table:: Cells of one lane partition
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - Cells
     - Four lanes plus the top
   * - 4
     - 4,166
     - 54,900
   * - 5
     - 4,569
     - 56,500
   * - 8
     - 6,718
     - 65,100
   * - 16
     - 11,902
     - 85,900

Each deskew entry costs about 640 cells a lane rather than the 300 that the
plan estimated, because an entry holds 129 flops and each stored bit needs a
flop, a load-enable mux and a share of the read mux. The SRAM wrappers came to
about 14,000 cells against 9,000 planned. Even the smallest legal depth
leaves the total about 10% over 50,000 cells.

Decision: ``DESKEW_DEPTH`` is 4, the value nearest 50,000 cells. No other unit
was cut or padded. Lane skew up to two blocks is absorbed, which the
``skew`` run checks.
