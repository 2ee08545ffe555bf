Test integration note
=====================

``lyrebird_dprx`` is tested through 16 scan chains and one memory BIST. The
chains run through the top level and its four lane partitions, each chain in
one clock domain. The BIST sequencer ``u_mbist`` runs a March C- test at the
pixel clock on all 18 SRAM macros at once, through a BIST stage in each
macro's wrapper, and reports one pass or fail bit per macro on the BIST port
and in the registers. The pins, port budgets and hand-off views are in
:doc:`integration`.

Release 1.2 adds two interrupt bits to the registers as an ECO on release
1.1's routed top (see :doc:`integration`). The ECO adds six flops to chain 0
on existing leaves of the AHB clock tree and moves no cell, so most figures
below are those of release 1.1. Every figure names the run that made it, so
that a later run can replace it row by row. Run r19 signed off release 1.1
(commit ``db92e06``), and a figure that names r19 alone is unchanged in
release 1.2. Run r21, the release run of release 1.2 (commit ``d18a14a``),
signed off the ECO's configuration and gives each figure that release 1.2
changes; the development run r20b gave the same figures. Where a row names both runs, each gave the
same result on its own release's netlists.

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
runs r19 and r21), so no chain passes through or ends on a synchronizer
stage. The project generates no test patterns, and the hand-off has no scan
DEF, so your pattern tool must trace the chains from the netlist
``lyrebird_dprx.v`` with ``dprx_lane.v``.

The table gives the chains as stitched in the final netlist, traced flop by
flop and held against the stitch record by ``make integration-figures``. In
run r21 the scan shift test traced release 1.2's chains the same way
against the ECO's chain list. The places of their ports are given under Pins
in :doc:`integration`.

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
     - 521 (515 in release 1.1)
     - 521
     - 
     - inverted
     - r21
   * - 1
     - ``link_clk``
     - 540
     - 190
     - ``u_lane0`` chain 0 (350)
     - true
     - r19
   * - 2
     - ``link_clk``
     - 540
     - 191
     - ``u_lane0`` chain 1 (349)
     - true
     - r19
   * - 3
     - ``link_clk``
     - 540
     - 190
     - ``u_lane1`` chain 0 (350)
     - true
     - r19
   * - 4
     - ``link_clk``
     - 540
     - 191
     - ``u_lane1`` chain 1 (349)
     - true
     - r19
   * - 5
     - ``link_clk``
     - 540
     - 190
     - ``u_lane2`` chain 0 (350)
     - true
     - r19
   * - 6
     - ``link_clk``
     - 540
     - 191
     - ``u_lane2`` chain 1 (349)
     - true
     - r19
   * - 7
     - ``link_clk``
     - 540
     - 190
     - ``u_lane3`` chain 0 (350)
     - true
     - r19
   * - 8
     - ``link_clk``
     - 540
     - 191
     - ``u_lane3`` chain 1 (349)
     - true
     - r19
   * - 9
     - ``link_clk``
     - 540
     - 540
     - 
     - true
     - r19
   * - 10
     - ``pix_clk``
     - 516
     - 516
     - 
     - true
     - r19
   * - 11 to 15
     - ``pix_clk``
     - 515 each
     - 515 each
     - 
     - inverted
     - r19
   * - Spread
     - 
     - 515 to 540 (4.9%)
     - 
     - 
     - 
     - r19

The ECO of release 1.2 clocks each of its six new flops from the nearest
leaf buffer of the ``ahb_hclk`` tree and stitches it into chain 0 just ahead
of a flop of that chain. Chain 0 therefore grows from 515 to 521 flops and
still delivers its data inverted. The positions below count from
``scan_in[0]``, whose first flop is 1, in the traced final netlist. The
names leave out the suffix that synthesis appends to each flop's name (for
example ``$_SDFFE_PN0P_``).

.. list-table::
   :header-rows: 1

   * - New flop
     - Position in chain 0
     - Next flop in the chain
     - Clock leaf net
     - Run
   * - ``u_regs.replay_last``
     - 325
     - ``u_regs.v_timeout[11]``
     - ``clknet_leaf_14_ahb_hclk``
     - r21
   * - ``u_regs.replay_primed``
     - 383
     - ``u_regs.irq_enable[1]``
     - ``clknet_leaf_8_ahb_hclk``
     - r21
   * - ``u_regs.irq_status[11]``
     - 427
     - ``u_ahb.hreadyout``
     - ``clknet_leaf_15_ahb_hclk``
     - r21
   * - ``u_regs.irq_enable[12]``
     - 444
     - ``u_regs.irq_status[12]``
     - ``clknet_leaf_14_ahb_hclk``
     - r21
   * - ``u_regs.irq_status[12]``
     - 445
     - ``u_ahb.access_write``
     - ``clknet_leaf_14_ahb_hclk``
     - r21
   * - ``u_regs.irq_enable[11]``
     - 450
     - ``u_regs.v_total_min[13]``
     - ``clknet_leaf_16_ahb_hclk``
     - r21

Both bit-12 flops were stitched ahead of ``u_ahb.access_write``, so
``u_regs.irq_enable[12]`` now feeds ``u_regs.irq_status[12]``.

Each lane partition has two chains of its own on ``link_clk``, between its
``scan_in[1:0]`` and ``scan_out[1:0]``, and its own ``scan_en`` pin, which
the top drives from ``scan_en``. The stitch puts each lane chain at the head
of one of the top's link-domain chains, as the table of chains gives for
the final netlist. The top's ``scan_in`` bit passes a buffer into the lane, and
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
     - r19
   * - 1 (``scan_in[1]`` to ``scan_out[1]``)
     - ``link_clk``
     - 349
     - inverted
     - r19

.. list-table::
   :header-rows: 1

   * - Scan result
     - Figure
     - Run
   * - Shift simulation of the final netlists (``tests/scan_shift``)
     - all 16 chains pass, from flops at zero, one and random values (in
       release 1.2 with 521 flops in chain 0)
     - r19, r21
   * - Hold in ``shift`` at SS (sign-off ``slack``)
     - +18.6 ps, the worst of 13,877 endpoints (+18.9 ps of 13,865 in
       release 1.1)
     - r21
   * - Setup in ``shift`` at SS (sign-off ``slack``)
     - +3,452.9 ps (+3,449.3 ps in release 1.1)
     - r21
   * - Slew at scan data pins (sign-off ``electrical``)
     - no pin over 320 ps at SS in any mode, the worst pin of the block at
       288.8 ps (met)
     - r19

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
   after a pixel reset. The replay tracker clears its table, and
   REPLAY_DATA reads return 0 until the next frame's band write-backs.

Placement
~~~~~~~~~

``u_mbist`` stands at the north end of the channel between the macro columns
at x = 103.390 and 136.134 um, beside the top row of macros and just south
of the BIST port's pins (x 102.108 to 122.652 on the north edge). Its
broadcast reaches every wrapper through one register stage in the wrapper
(``bist_*_q``), and each wrapper compares its own read data (``check``,
``check_expect``) and keeps a sticky ``bist_fail`` flag. Each unit's place is
given by its flops, because synthesis flattens the gates and only the flops
keep their hierarchical names. Coordinates are in um, and a macro's origin is
its lower-left corner. The ECO of release 1.2 moves no cell (run r21), so
the table holds for both releases.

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
     - 127.612, 295.092
     - 123.039 to 130.815
     - 279.855 to 310.095
     - r19
   * - 0
     - ``u_line_buffer.gen_bank[0].u_sram``
     - 53.946, 227.040, MY
     - 18
     - 99.813, 268.380
     - 76.545 to 125.415
     - 217.755 to 295.785
     - r19
   * - 1
     - ``gen_bank[1]``
     - 86.670, 227.040, R0
     - 18
     - 100.650, 274.980
     - 81.135 to 125.091
     - 225.315 to 299.835
     - r19
   * - 2
     - ``gen_bank[2]``
     - 86.670, 142.080, R0
     - 18
     - 81.765, 195.075
     - 80.325 to 82.485
     - 147.015 to 222.885
     - r19
   * - 3
     - ``gen_bank[3]``
     - 86.670, 57.120, R0
     - 18
     - 81.330, 152.085
     - 80.703 to 81.621
     - 90.315 to 192.105
     - r19
   * - 4
     - ``gen_bank[4]``
     - 103.390, 227.040, MY
     - 18
     - 124.785, 274.410
     - 122.931 to 127.467
     - 225.585 to 303.615
     - r19
   * - 5
     - ``gen_bank[5]``
     - 103.390, 142.080, MY
     - 18
     - 124.269, 190.125
     - 123.039 to 126.117
     - 141.075 to 220.185
     - r19
   * - 6
     - ``gen_bank[6]``
     - 103.390, 57.120, MY
     - 18
     - 125.229, 119.925
     - 123.741 to 126.981
     - 90.045 to 140.265
     - r19
   * - 7
     - ``gen_bank[7]``
     - 136.134, 227.040, R0
     - 18
     - 131.592, 274.725
     - 130.221 to 132.273
     - 226.125 to 303.885
     - r19
   * - 8
     - ``gen_bank[8]``
     - 136.134, 142.080, R0
     - 18
     - 130.071, 192.840
     - 124.875 to 132.543
     - 140.265 to 224.775
     - r19
   * - 9
     - ``gen_bank[9]``
     - 136.134, 57.120, R0
     - 18
     - 128.766, 120.255
     - 126.981 to 131.409
     - 90.585 to 140.265
     - r19
   * - 10
     - ``gen_bank[10]``
     - 152.854, 227.040, MY
     - 18
     - 173.655, 278.775
     - 172.395 to 174.609
     - 226.395 to 306.045
     - r19
   * - 11
     - ``gen_bank[11]``
     - 152.854, 142.080, MY
     - 18
     - 173.715, 211.245
     - 172.989 to 174.771
     - 161.595 to 224.775
     - r19
   * - 12
     - ``gen_bank[12]``
     - 152.854, 57.120, MY
     - 18
     - 149.904, 122.670
     - 127.953 to 175.527
     - 91.935 to 139.455
     - r19
   * - 13
     - ``gen_bank[13]``
     - 185.598, 227.040, R0
     - 18
     - 175.479, 273.480
     - 173.853 to 179.145
     - 226.125 to 299.835
     - r19
   * - 14
     - ``gen_bank[14]``
     - 185.598, 142.080, R0
     - 18
     - 176.631, 197.145
     - 174.555 to 180.711
     - 139.725 to 224.235
     - r19
   * - 15
     - ``gen_bank[15]``
     - 185.598, 57.120, R0
     - 18
     - 149.943, 124.770
     - 126.603 to 179.253
     - 98.955 to 139.725
     - r19
   * - 16
     - ``u_tracker.gen_table[0].u_sram``
     - 53.946, 184.560, MY
     - 18
     - 77.493, 196.575
     - 73.629 to 81.297
     - 183.195 to 227.745
     - r19
   * - 17
     - ``u_tracker.gen_table[1].u_sram``
     - 53.946, 142.080, MY
     - 18
     - 81.897, 171.135
     - 74.547 to 122.931
     - 146.205 to 186.165
     - r19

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
     - +43.9 ps (the pixel reset synchronizer ``u_pix_rst_sync`` to the
       enable of the tracker's clock gate ``u_pix_ctrl.u_cg_tracker``)
     - +379.9 ps
     - r19
   * - Setup, output paths (``slack``)
     - +117.5 ps
     - +259.1 ps
     - r21
   * - Hold, register paths (``slack``)
     - +18.6 ps
     - +5.5 ps
     - r21
   * - Hold, output paths (``slack``)
     - +114.3 ps
     - +54.9 ps
     - r21
   * - Minimum period at the SRAM clock pins (``slack``)
     - +799.7 ps
     - +799.7 ps
     - r19
   * - Pixel port register skew (``clocks``)
     - 32.0 ps against 47.8 ps, 0 of 64 over (met)
     - 25.5 ps against 47.8 ps, 0 of 64 over (met)
     - r21
   * - Clock slew (``clocks``, typical corner)
     - 45.3 ps against 60 ps at the worst clock pin (in the line buffer),
       0 of 5,796 over (met)
     - 
     - r21
   * - Hold, flat across both levels (``scripts/flat_timing.sh``)
     - +18.6 ps on ``pix_clk``
     - +5.5 ps on ``pix_clk``
     - r21

The table below gives the BIST logic itself, as the worst slack at each group
of endpoints. It is taken from the per-endpoint slacks that sign-off writes
for the ``mbist`` mode (``sta.tsv`` under
``build/signoff/lyrebird_dprx/timing/mbist/``, and under
``build/signoff/lyrebird_dprx_eco/timing/mbist/`` for release 1.2), and the
worst path to an endpoint may start outside the BIST logic. The flops are
taken at their data pins only, because their scan inputs belong to the
chains and are covered by the register rows above.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
     - Run
   * - ``u_mbist`` flops (55)
     - +194.5 ps
     - +471.0 ps
     - +43.5 ps
     - +15.1 ps
     - r21
   * - Wrapper BIST stage flops (270)
     - +226.1 ps
     - +490.8 ps
     - +74.7 ps
     - +22.8 ps
     - r19
   * - Macro address, write data, write enable and chip enable pins behind
       the BIST select (2,356)
     - +218.7 ps
     - +478.0 ps
     - +77.7 ps
     - +15.1 ps
     - r19
   * - Wrapper compare and fail flags, from the macro read data (54)
     - +211.9 ps
     - +472.6 ps
     - +46.2 ps
     - +13.1 ps
     - r19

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
     - r19, r21
   * - Bench ``fault`` (sign-off ``gatesim``)
     - final netlists, Verilator, cells from the kit's Liberty
     - bit 37 of ``gen_bank[6]`` stuck at 1 fails exactly macro 6, a stuck
       bit in every macro fails all 18, and all pass once the faults are
       lifted, from the same four starts
     - r19, r21
   * - ``tests/bist_stuck``, six stuck bits and a clean run
     - RTL, Icarus Verilog, unit bench and top level
     - each stuck bit (macros 0, 5, 10, 15, 16, 17, both polarities) fails
       exactly its macro, and the clean run passes all 18 (14 of 14 runs
       pass)
     - r19, r21
   * - ``tests/bist_stuck --final``, clean run
     - each run's final netlists, Icarus Verilog, cell models that Yosys
       makes from the kit's Liberty
     - all 18 macros pass, ``mbist_done`` 1,235 AHB cycles after the start
     - r19 (``make signoff``), r21
