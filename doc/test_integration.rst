Test integration note
=====================

``lyrebird_dprx`` is tested through 16 scan chains and one memory BIST. The
chains run through the top level and its four lane partitions, each chain in
one clock domain. The BIST sequencer ``u_mbist`` runs a March C- test at the
pixel clock on all 18 SRAM macros at once, through a BIST stage in each
macro's wrapper, and reports one pass or fail bit per macro on the BIST port
and in the registers. The pins, port budgets and hand-off views are in
:doc:`integration`.

Every figure below comes from the final databases and sign-off of run r09
and names that run, so that a later run can replace it row by row.

Scan
----

To shift and capture:

#. Hold ``test_mode`` high for the whole scan test and ``mbist_en`` low.
   ``test_mode`` opens every clock gate and puts each SRAM wrapper's read
   data on its test bypass, which drives it from the wrapper's observation
   flops.
#. Raise ``scan_en`` to shift and lower it to capture. No mode times a change
   of ``scan_en`` or ``test_mode``, so change them with the clocks stopped.
#. Run ``link_clk``, ``pix_clk`` and ``ahb_hclk`` at 5.000 ns, in shift and
   in capture. They may be one clock. Every scan port has a budget of 1.0 ns
   on the clock of its own chain. The paths that ``test_mode`` opens (the
   read bypass and the forced clock gates) are timed in the ``shift`` mode
   alone, at that period.
#. Shift each chain for its length. ``scan_out`` then follows ``scan_in``
   with the polarity given below. The resets need no particular value while
   shifting.

ASAP7's scan flop has only an inverted output, so the data inverts at every
flop, and a chain with an odd number of flops delivers its data inverted.
Both stages of every synchronizer stay plain flops (120 flops of the top in
run r09), so
no chain passes through or ends on a synchronizer stage. The project
generates no test patterns, and the hand-off has no scan DEF, so your pattern
tool must trace the chains from the netlist ``lyrebird_dprx.v`` with
``dprx_lane.v``.

The table gives the chains as stitched in the final netlist, traced flop by
flop and held against the stitch record by ``make integration-figures``. The
places of their ports are given under Pins in :doc:`integration`.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Clock
     - Flops
     - Top flops
     - Lane chain at its head (flops)
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0
     - ``ahb_hclk``
     - 515
     - 515
     - 
     - inverted
     - r09
   * - 1
     - ``link_clk``
     - 540
     - 190
     - ``u_lane0`` chain 0 (350)
     - true
     - r09
   * - 2
     - ``link_clk``
     - 540
     - 191
     - ``u_lane0`` chain 1 (349)
     - true
     - r09
   * - 3
     - ``link_clk``
     - 540
     - 190
     - ``u_lane1`` chain 0 (350)
     - true
     - r09
   * - 4
     - ``link_clk``
     - 540
     - 191
     - ``u_lane1`` chain 1 (349)
     - true
     - r09
   * - 5
     - ``link_clk``
     - 540
     - 190
     - ``u_lane2`` chain 0 (350)
     - true
     - r09
   * - 6
     - ``link_clk``
     - 540
     - 191
     - ``u_lane2`` chain 1 (349)
     - true
     - r09
   * - 7
     - ``link_clk``
     - 540
     - 190
     - ``u_lane3`` chain 0 (350)
     - true
     - r09
   * - 8
     - ``link_clk``
     - 540
     - 191
     - ``u_lane3`` chain 1 (349)
     - true
     - r09
   * - 9
     - ``link_clk``
     - 540
     - 540
     - 
     - true
     - r09
   * - 10 to 14
     - ``pix_clk``
     - 515 each
     - 515 each
     - 
     - inverted
     - r09
   * - 15
     - ``pix_clk``
     - 514
     - 514
     - 
     - true
     - r09
   * - Spread
     - 
     - 514 to 540 (5.1%)
     - 
     - 
     - 
     - r09

Each lane partition has two chains of its own on ``link_clk``, between its
``scan_in[1:0]`` and ``scan_out[1:0]``, and its own ``scan_en`` pin, which
the top drives from ``scan_en``. The stitch puts each lane chain at the head
of one of the top's link-domain chains, as the table above gives for the
final netlist. The top's ``scan_in`` bit passes a buffer into the lane, and
the chain continues from the lane's ``scan_out`` through the top's flops.

.. list-table::
   :header-rows: 1

   * - Lane chain
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
     - Run
   * - 0 (``scan_in[0]`` to ``scan_out[0]``)
     - ``link_clk``
     - 350
     - true
     - r09
   * - 1 (``scan_in[1]`` to ``scan_out[1]``)
     - ``link_clk``
     - 349
     - inverted
     - r09

.. list-table::
   :header-rows: 1

   * - Scan result
     - Figure
     - Run
   * - Shift simulation of the final netlists (``tests/scan_shift``)
     - all 16 chains pass, from flops at zero, one and random values
     - r09
   * - Hold in ``shift`` at SS (sign-off ``slack``)
     - -11.2 ps from ``scan_in[15]`` to its first flop, the only miss of
       13,861 endpoints (open)
     - r09
   * - Setup in ``shift`` at SS (sign-off ``slack``)
     - +3,391.4 ps
     - r09

The shift simulation runs under Verilator with zero delay, on cell models
that Yosys makes from the kit's Liberty, the project's behavioral SRAM models
(``sim/fakeram_256x128.sv`` and ``sim/fakeram_256x64.sv``) and its clock gate
model. It drives the three clock ports from one clock and every functional
input at random.

Memory BIST
-----------

To run the test:

#. Keep ``test_mode`` and ``scan_en`` low, ``pix_clk`` and ``ahb_hclk``
   running at their functional periods, and ``pix_rst_n`` and
   ``ahb_hresetn`` released.
#. Raise ``mbist_en`` and hold it high for the whole test. The line buffer,
   raster and replay tracker are then held as in a pixel reset, the pixel
   port is blank, and REPLAY_DATA reads get ERROR.
#. Raise ``mbist_start``. A rising edge while ``mbist_en`` is high starts the
   test. The testbench raises it 20 AHB cycles after ``mbist_en``, and
   ``tests/bist_stuck`` 8 cycles after.
#. Wait for ``mbist_done``. The test takes 2,569 pixel cycles plus the
   synchronizers of the BIST port.
#. Read ``mbist_fail``, one bit per macro, which is valid while
   ``mbist_done`` is high. BIST_STATUS and BIST_FAIL give the same results
   over AHB-Lite.
#. Lower ``mbist_en``. ``mbist_done`` falls, and the pixel side restarts as
   after a pixel reset. The replay table holds no valid entry until the
   next frame's band write-backs.

Placement
~~~~~~~~~

``u_mbist`` stands at the north end of the channel between the macro columns
at x = 103.390 and 136.134 um, level with the top of the array and just
south of the BIST port's pins (x 102.108 to 122.652 on the north edge). Its
broadcast reaches every wrapper through one register stage in the wrapper
(``bist_*_q``), and each
wrapper compares its own read data (``check``, ``check_expect``) and keeps a
sticky ``bist_fail`` flag. Each unit's place is given by its flops, because
synthesis flattens the gates and only the flops keep their hierarchical
names. Coordinates are in um, and a macro's origin is its lower-left corner.

.. list-table::
   :header-rows: 1

   * - ``mbist_fail`` bit
     - Unit
     - Macro origin, orientation
     - BIST flops
     - Mean x, y
     - x range
     - y range
     - Run
   * - 
     - ``u_mbist``
     - 
     - 55
     - 126.277, 306.727
     - 122.931 to 130.005
     - 298.755 to 314.415
     - r09
   * - 0
     - ``u_line_buffer.gen_bank[0].u_sram``
     - 53.946, 227.040, MY
     - 18
     - 93.111, 262.320
     - 78.435 to 127.035
     - 227.205 to 292.275
     - r09
   * - 1
     - ``gen_bank[1]``
     - 86.670, 227.040, R0
     - 18
     - 96.735, 270.810
     - 80.271 to 128.115
     - 227.205 to 296.865
     - r09
   * - 2
     - ``gen_bank[2]``
     - 86.670, 142.080, R0
     - 18
     - 90.984, 194.265
     - 79.677 to 123.201
     - 141.345 to 223.695
     - r09
   * - 3
     - ``gen_bank[3]``
     - 86.670, 57.120, R0
     - 18
     - 86.745, 149.085
     - 80.919 to 129.681
     - 78.705 to 192.375
     - r09
   * - 4
     - ``gen_bank[4]``
     - 103.390, 227.040, MY
     - 18
     - 126.438, 268.560
     - 123.363 to 128.979
     - 227.475 to 297.135
     - r09
   * - 5
     - ``gen_bank[5]``
     - 103.390, 142.080, MY
     - 18
     - 123.843, 191.925
     - 123.039 to 125.469
     - 137.835 to 227.205
     - r09
   * - 6
     - ``gen_bank[6]``
     - 103.390, 57.120, MY
     - 18
     - 125.277, 116.760
     - 122.931 to 126.927
     - 79.515 to 139.185
     - r09
   * - 7
     - ``gen_bank[7]``
     - 136.134, 227.040, R0
     - 18
     - 130.974, 270.840
     - 128.493 to 132.057
     - 227.745 to 298.215
     - r09
   * - 8
     - ``gen_bank[8]``
     - 136.134, 142.080, R0
     - 18
     - 129.384, 194.625
     - 124.983 to 131.679
     - 139.725 to 229.905
     - r09
   * - 9
     - ``gen_bank[9]``
     - 136.134, 57.120, R0
     - 18
     - 127.794, 118.335
     - 125.307 to 130.059
     - 85.455 to 139.725
     - r09
   * - 10
     - ``gen_bank[10]``
     - 152.854, 227.040, MY
     - 18
     - 173.886, 269.685
     - 172.935 to 175.095
     - 227.475 to 300.105
     - r09
   * - 11
     - ``gen_bank[11]``
     - 152.854, 142.080, MY
     - 18
     - 174.237, 204.570
     - 172.881 to 175.689
     - 141.345 to 226.125
     - r09
   * - 12
     - ``gen_bank[12]``
     - 152.854, 57.120, MY
     - 18
     - 149.457, 122.895
     - 127.629 to 175.365
     - 89.775 to 139.995
     - r09
   * - 13
     - ``gen_bank[13]``
     - 185.598, 227.040, R0
     - 18
     - 175.779, 266.445
     - 174.555 to 178.497
     - 228.015 to 292.275
     - r09
   * - 14
     - ``gen_bank[14]``
     - 185.598, 142.080, R0
     - 18
     - 177.075, 195.600
     - 175.095 to 180.765
     - 142.965 to 225.585
     - r09
   * - 15
     - ``gen_bank[15]``
     - 185.598, 57.120, R0
     - 18
     - 150.600, 123.855
     - 128.061 to 179.253
     - 98.955 to 139.455
     - r09
   * - 16
     - ``u_tracker.gen_table[0].u_sram``
     - 53.946, 184.560, MY
     - 18
     - 77.805, 197.580
     - 74.223 to 81.513
     - 186.435 to 230.985
     - r09
   * - 17
     - ``u_tracker.gen_table[1].u_sram``
     - 53.946, 142.080, MY
     - 18
     - 82.449, 169.110
     - 73.737 to 123.849
     - 141.615 to 189.675
     - r09

Note that the placer spreads the BIST flops of some wrappers widely (see
their x and y ranges). The timing below includes those wires.

At-speed result
~~~~~~~~~~~~~~~

The ``mbist`` mode times the BIST at the functional clocks, the pixel clock at
0.9567 ns (1.045 GHz), with ``mbist_en`` held high. Because the BIST port's
synchronizer stops that constant, the functional paths to the macros are
timed in this mode too, and its figures equal those of ``func``. Figures are
slacks from sign-off on the extracted wires with 5% derate (10% on the
macros). Paths through a macro rest on its typical-only timing view, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - ``mbist`` mode, sign-off
     - SS
     - FF
     - Run
   * - Setup, register paths (``slack``)
     - +13.6 ps (``u_pix_rst_sync`` to the line buffer's clock gate enable)
     - +383.9 ps
     - r09
   * - Setup, output paths (``slack``)
     - +201.5 ps
     - +315.0 ps
     - r09
   * - Hold, register paths (``slack``)
     - +12.3 ps
     - +4.4 ps
     - r09
   * - Hold, output paths (``slack``)
     - +67.3 ps
     - +21.3 ps
     - r09
   * - Minimum period at the SRAM clock pins (``slack``)
     - +799.7 ps
     - +799.7 ps
     - r09
   * - Pixel port register skew (``clocks``)
     - 61.7 ps against 47.8 ps, 10 of 64 over (open)
     - 35.4 ps, passes
     - r09
   * - Clock slew (``clocks``, typical corner)
     - 88.4 ps against 60 ps on one clock pin (open)
     - 
     - r09
   * - Hold, flat across both levels (``scripts/flat_timing.sh``)
     - +12.3 ps on ``pix_clk``
     - -5.1 ps on 6 lane 0 inputs from ``phy_rx_data``, a PHY path (open)
     - r09

The table below gives the BIST logic itself, as the worst slack at each group
of endpoints. It is taken from the per-endpoint slacks that sign-off writes
for the ``mbist`` mode (``sta.tsv`` under
``build/signoff/lyrebird_dprx/timing/mbist/``), and the worst path to an
endpoint may start outside the BIST logic.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Run
   * - ``u_mbist`` flops (55)
     - +175.2 ps
     - +481.7 ps
     - +44.3 ps
     - +16.3 ps
     - r09
   * - Wrapper BIST stage flops (270)
     - +259.5 ps
     - +511.5 ps
     - +58.4 ps
     - +23.4 ps
     - r09
   * - Macro address, write data, write enable and chip enable pins behind
       the BIST select (2,356)
     - +211.0 ps
     - +459.8 ps
     - +80.3 ps
     - +18.6 ps
     - r09
   * - Wrapper compare and fail flags, from the macro read data (54)
     - +313.7 ps
     - +512.8 ps
     - +53.5 ps
     - +15.5 ps
     - r09

The BIST was also simulated, on the final netlists and on the RTL. Every
simulation below is zero-delay, with no cell or wire delay modeled, so the
runs check the function of the routed netlist and the speed rests on the
timing above. The
SRAM macros are simulated by the project's behavioral models
``sim/fakeram_256x128.sv`` and ``sim/fakeram_256x64.sv``. The bench's
``fault`` run sets its stuck bits through the models' plusargs, and
``tests/bist_stuck`` forces a bit of one macro's read data.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Netlist, simulator
     - Result
     - Run
   * - Bench ``mbist`` (sign-off ``gatesim``)
     - final netlists, Verilator, cells from the kit's Liberty
     - March C- passes on all 18 macros, from three random starts and from
       all ones
     - r09
   * - Bench ``fault`` (sign-off ``gatesim``)
     - final netlists, Verilator, cells from the kit's Liberty
     - bit 37 of ``gen_bank[6]`` stuck at 1 fails exactly macro 6, a stuck
       bit in every macro fails all 18, and all pass once the faults are
       lifted, from the same four starts
     - r09
   * - ``tests/bist_stuck``, six stuck bits and a clean run
     - RTL, Icarus Verilog, unit bench and top level
     - each stuck bit (macros 0, 5, 10, 15, 16, 17, both polarities) fails
       exactly its macro, and the clean run passes all 18 (14 of 14 runs
       pass)
     - r09
   * - ``tests/bist_stuck --final``, clean run
     - r09's final netlists, Icarus Verilog, cell models that Yosys makes
       from the kit's Liberty
     - all 18 macros pass, ``mbist_done`` 1,235 AHB cycles after the start
     - r09 netlists, run after r09
