Test integration
================

This note gives the test controller what it needs to shift the scan chains
and run the memory BIST of ``lyrebird_dprx``. The figures come from the placed
top of run r04. Chains and placement are final only after routing.

Scan
----

Hold ``test_mode`` high for scan. It opens every clock gate and puts each
SRAM wrapper's read data on its test bypass, which drives the read data from
the wrapper's observation flops. ``scan_en`` high selects shift. In shift all
three clocks run at 5.000 ns, and every scan port has a budget of 1.0 ns on the
clock of its own chain.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` / ``scan_out`` bit)
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``ahb_hclk``
     - 532
     - true
   * - 1 to 3
     - ``link_clk``
     - 542
     - true
   * - 4 to 9
     - ``link_clk``
     - 541
     - inverted
   * - 10 to 15
     - ``pix_clk``
     - 520
     - true

Each chain stays in one clock domain. The lane partitions' own chains (two per
lane, 349 and 350 flops) are joined into the link-domain chains. ASAP7's scan
flop has only an inverted output, so the data inverts at every flop, and a
chain with an odd number of flops gives its data out inverted. The
flow keeps both stages of every synchronizer out of the swap, so 120 flops of
the top are not scanned and no chain passes through or ends on a
synchronizer stage. Builds up to run r07c scanned the 60 second stages.

Memory BIST
-----------

The March C- sequencer ``u_mbist`` runs on the pixel clock and is placed in
the north part of the macro array, at about x = 127 um, y = 302 um, between
the second and third column pairs. Its broadcast reaches every wrapper through
one register stage in the wrapper.

To run the test, raise ``mbist_en`` and keep it high, then raise
``mbist_start``. The test takes 2,569 pixel cycles (about 2.5 us at 1.045 GHz)
plus the synchronizers. ``mbist_done`` then rises and ``mbist_fail`` holds one
bit per macro until ``mbist_en`` falls. The same results are in BIST_STATUS and
BIST_FAIL.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bit
     - Macro
     - Place (x, y in um, orientation)
   * - 0
     - ``u_line_buffer/gen_bank[0]``
     - 53.9, 227.8, MY
   * - 1 to 3
     - ``gen_bank[1]`` to ``[3]``
     - 86.7, from 227.8 down to 59.9, R0
   * - 4 to 6
     - ``gen_bank[4]`` to ``[6]``
     - 103.4, from 227.8 down to 59.9, MY
   * - 7 to 9
     - ``gen_bank[7]`` to ``[9]``
     - 136.1, from 227.8 down to 59.9, R0
   * - 10 to 12
     - ``gen_bank[10]`` to ``[12]``
     - 152.9, from 227.8 down to 59.9, MY
   * - 13 to 15
     - ``gen_bank[13]`` to ``[15]``
     - 185.6, from 227.8 down to 59.9, R0
   * - 16, 17
     - ``u_tracker/gen_table[0]``, ``[1]``
     - 53.9, 185.8 and 143.8, MY

At-speed result: the BIST passes on all 18 macros in RTL simulation at the
pixel clock of 0.9567 ns (bench runs ``mbist`` and ``fault``), and a stuck bit
fails exactly its macro (``fault`` run and ``tests/bist_stuck``). These use the
project's own macro models. The BIST paths are timed in the ``mbist`` mode,
but no gate-level BIST run and no post-route timing of that mode exist yet.
