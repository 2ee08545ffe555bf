Test integration note
=====================

``lyrebird_dprx`` is tested through 16 scan chains and one memory BIST. The
chains run through the top level and its four lane partitions, each chain in
one clock domain. The BIST sequencer ``u_mbist`` runs a March C- test at the
pixel clock on all 18 SRAM macros at once, through a BIST stage in each
macro's wrapper, and reports one pass or fail bit per macro on the BIST port
and in the registers. The pins, port budgets and hand-off views are in
:doc:`integration`.

Release 1.3 rebuilds both levels from synthesis, with release 1.2's two
interrupt bits in the sources and spare cells for changes in metal only (see
:doc:`integration`). The chains are therefore stitched afresh, and the spare
flops stay off them. Every figure names the run that made it, so that a later
run can replace it row by row. Run r25 is the release run of release 1.3
(commit ``c8c3cf1``) and signed off both levels. The macro places are those
of release 1.1, which run r19 signed off (commit ``db92e06``).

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
run r25), so no chain passes through or ends on a synchronizer stage. The
project generates no test patterns, and the hand-off has no scan DEF, so your
pattern tool must trace the chains from the netlist ``lyrebird_dprx.v`` with
``dprx_lane.v``.

The table gives the chains as stitched in the final netlist, traced flop by
flop and held against the stitch record by ``make integration-figures``.
The places of their ports are given under Pins in :doc:`integration`.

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
     - 521
     - 521
     - 
     - inverted
     - r25
   * - 1
     - ``link_clk``
     - 540
     - 190
     - ``u_lane0`` chain 0 (350)
     - true
     - r25
   * - 2
     - ``link_clk``
     - 540
     - 191
     - ``u_lane0`` chain 1 (349)
     - true
     - r25
   * - 3
     - ``link_clk``
     - 540
     - 190
     - ``u_lane1`` chain 0 (350)
     - true
     - r25
   * - 4
     - ``link_clk``
     - 540
     - 191
     - ``u_lane1`` chain 1 (349)
     - true
     - r25
   * - 5
     - ``link_clk``
     - 540
     - 190
     - ``u_lane2`` chain 0 (350)
     - true
     - r25
   * - 6
     - ``link_clk``
     - 540
     - 191
     - ``u_lane2`` chain 1 (349)
     - true
     - r25
   * - 7
     - ``link_clk``
     - 540
     - 190
     - ``u_lane3`` chain 0 (350)
     - true
     - r25
   * - 8
     - ``link_clk``
     - 540
     - 191
     - ``u_lane3`` chain 1 (349)
     - true
     - r25
   * - 9
     - ``link_clk``
     - 540
     - 540
     - 
     - true
     - r25
   * - 10
     - ``pix_clk``
     - 516
     - 516
     - 
     - true
     - r25
   * - 11 to 15
     - ``pix_clk``
     - 515 each
     - 515 each
     - 
     - inverted
     - r25
   * - Spread
     - 
     - 515 to 540 (4.9%)
     - 
     - 
     - 
     - r25

Chain 0 holds the six flops that release 1.2 added for bits 11 and 12 of
IRQ_STATUS and IRQ_ENABLE, so it has 521 flops where release 1.1 had 515 and
still delivers its data inverted. In release 1.3 they are ordinary flops of
the netlist, on leaves of the ``ahb_hclk`` tree, and the scan insertion
stitched them with the rest. The positions below count from
``scan_in[0]``, whose first flop is 1, in the traced final netlist. The
names leave out the suffix that synthesis appends to each flop's name (for
example ``$_SDFFE_PN0P_``).

.. list-table::
   :header-rows: 1

   * - Flop
     - Position in chain 0
     - Next flop in the chain
     - Clock leaf net
     - Run
   * - ``u_regs.irq_status[12]``
     - 138
     - ``u_regs.irq_status[11]``
     - ``clknet_leaf_10_ahb_hclk``
     - r25
   * - ``u_regs.irq_status[11]``
     - 139
     - ``u_regs.irq_enable[6]``
     - ``clknet_leaf_10_ahb_hclk``
     - r25
   * - ``u_regs.irq_enable[11]``
     - 141
     - ``u_regs.v_total_min[11]``
     - ``clknet_leaf_10_ahb_hclk``
     - r25
   * - ``u_regs.irq_enable[12]``
     - 151
     - ``u_regs.irq_enable[10]``
     - ``clknet_leaf_10_ahb_hclk``
     - r25
   * - ``u_regs.replay_primed``
     - 154
     - ``u_regs.replay_last``
     - ``clknet_leaf_10_ahb_hclk``
     - r25
   * - ``u_regs.replay_last``
     - 155
     - ``u_regs.irq_enable[1]``
     - ``clknet_leaf_11_ahb_hclk``
     - r25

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
     - r25
   * - 1 (``scan_in[1]`` to ``scan_out[1]``)
     - ``link_clk``
     - 349
     - inverted
     - r25

.. list-table::
   :header-rows: 1

   * - Scan result
     - Figure
     - Run
   * - Shift simulation of the final netlists (``tests/scan_shift``)
     - all 16 chains pass, from flops at zero, one and random values
     - r25
   * - Hold in ``shift`` at SS (sign-off ``slack``)
     - +18.9 ps, the worst of 13,877 endpoints
     - r25
   * - Setup in ``shift`` at SS (sign-off ``slack``)
     - +3,388.3 ps
     - r25
   * - Slew at scan data pins (sign-off ``electrical``)
     - no pin over 320 ps at SS in any mode, the worst pin of the block at
       316.4 ps, 3.6 ps under the limit (met)
     - r25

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
#. Wait for ``mbist_done``. It rises 2,569 pixel cycles and up to 11
   cycles of ``ahb_hclk`` after the edge of ``ahb_hclk`` that samples
   ``mbist_start`` high.
#. Read ``mbist_fail``, one bit per macro, which is valid while
   ``mbist_done`` is high. BIST_STATUS and BIST_FAIL give the same results
   over AHB-Lite.
#. Lower ``mbist_en``. ``mbist_done`` falls within two cycles of
   ``ahb_hclk``, and the pixel side restarts as after a pixel reset. The
   replay tracker clears its table, and REPLAY_DATA reads return 0 until
   the next frame's band write-backs.

To run the test again, for example at another supply voltage, lower
``mbist_en`` for any number of cycles and repeat from step 2.
``mbist_done``, ``mbist_fail``, BIST_STATUS and BIST_FAIL then report the
new run only, and ``mbist_done`` stays low until it ends.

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
its lower-left corner. The macro origins are the same as in release 1.1 (run
r19), and the flops stand where run r25 placed them.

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
     - 127.851, 294.979
     - 122.931 to 131.355
     - 280.125 to 310.365
     - r25
   * - 0
     - ``u_line_buffer.gen_bank[0].u_sram``
     - 53.946, 227.040, MY
     - 18
     - 103.086, 267.930
     - 77.571 to 126.657
     - 226.665 to 305.775
     - r25
   * - 1
     - ``gen_bank[1]``
     - 86.670, 227.040, R0
     - 18
     - 106.095, 273.750
     - 81.081 to 127.521
     - 225.855 to 303.075
     - r25
   * - 2
     - ``gen_bank[2]``
     - 86.670, 142.080, R0
     - 18
     - 81.534, 194.940
     - 78.651 to 82.593
     - 147.015 to 222.615
     - r25
   * - 3
     - ``gen_bank[3]``
     - 86.670, 57.120, R0
     - 18
     - 81.309, 153.090
     - 80.541 to 81.729
     - 88.965 to 191.025
     - r25
   * - 4
     - ``gen_bank[4]``
     - 103.390, 227.040, MY
     - 18
     - 124.878, 276.375
     - 123.255 to 126.819
     - 225.585 to 306.045
     - r25
   * - 5
     - ``gen_bank[5]``
     - 103.390, 142.080, MY
     - 18
     - 123.873, 192.435
     - 123.039 to 126.171
     - 141.075 to 221.805
     - r25
   * - 6
     - ``gen_bank[6]``
     - 103.390, 57.120, MY
     - 18
     - 125.727, 119.610
     - 124.065 to 128.439
     - 88.965 to 139.185
     - r25
   * - 7
     - ``gen_bank[7]``
     - 136.134, 227.040, R0
     - 18
     - 138.360, 277.185
     - 129.249 to 174.825
     - 227.745 to 305.775
     - r25
   * - 8
     - ``gen_bank[8]``
     - 136.134, 142.080, R0
     - 18
     - 129.546, 193.530
     - 124.929 to 132.057
     - 141.345 to 225.855
     - r25
   * - 9
     - ``gen_bank[9]``
     - 136.134, 57.120, R0
     - 18
     - 128.331, 119.715
     - 126.927 to 130.761
     - 88.695 to 140.535
     - r25
   * - 10
     - ``gen_bank[10]``
     - 152.854, 227.040, MY
     - 18
     - 173.955, 277.275
     - 172.395 to 175.473
     - 228.015 to 306.585
     - r25
   * - 11
     - ``gen_bank[11]``
     - 152.854, 142.080, MY
     - 18
     - 174.267, 203.115
     - 173.151 to 175.905
     - 142.425 to 226.935
     - r25
   * - 12
     - ``gen_bank[12]``
     - 152.854, 57.120, MY
     - 18
     - 142.365, 126.255
     - 128.979 to 175.581
     - 90.045 to 139.455
     - r25
   * - 13
     - ``gen_bank[13]``
     - 185.598, 227.040, R0
     - 18
     - 175.998, 274.860
     - 173.583 to 179.253
     - 228.825 to 304.155
     - r25
   * - 14
     - ``gen_bank[14]``
     - 185.598, 142.080, R0
     - 18
     - 177.141, 195.915
     - 175.041 to 180.981
     - 143.235 to 224.505
     - r25
   * - 15
     - ``gen_bank[15]``
     - 185.598, 57.120, R0
     - 18
     - 148.611, 130.245
     - 127.359 to 180.819
     - 114.345 to 139.185
     - r25
   * - 16
     - ``u_tracker.gen_table[0].u_sram``
     - 53.946, 184.560, MY
     - 18
     - 77.073, 203.775
     - 74.007 to 81.351
     - 187.785 to 227.745
     - r25
   * - 17
     - ``u_tracker.gen_table[1].u_sram``
     - 53.946, 142.080, MY
     - 18
     - 81.375, 170.310
     - 74.169 to 123.471
     - 142.155 to 188.055
     - r25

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
     - +37.6 ps (the line buffer's reader
       ``u_line_buffer.u_reader.read_macro[0]`` to its writer's
       ``u_line_buffer.u_writer.word_count[10]``)
     - +356.1 ps
     - r25
   * - Setup, output paths (``slack``)
     - +129.9 ps
     - +273.1 ps
     - r25
   * - Hold, register paths (``slack``)
     - +19.4 ps
     - +5.1 ps
     - r25
   * - Hold, output paths (``slack``)
     - +121.1 ps
     - +58.6 ps
     - r25
   * - Minimum period at the SRAM clock pins (``slack``)
     - +799.7 ps
     - +799.7 ps
     - r25
   * - Pixel port register skew (``clocks``)
     - 43.8 ps against 47.8 ps, 0 of 64 over (met)
     - 35.9 ps against 47.8 ps, 0 of 64 over (met)
     - r25
   * - Clock slew (``clocks``, typical corner)
     - 41.3 ps against 60 ps at the worst clock pin (in the line buffer),
       0 of 5,796 over (met)
     - 
     - r25
   * - Hold, flat across both levels (``scripts/flat_timing.sh``)
     - +19.4 ps on ``pix_clk``
     - +5.1 ps on ``pix_clk``
     - r25

The table below gives the BIST logic itself, as the worst slack at each group
of endpoints. It is taken from the per-endpoint slacks that sign-off writes
for the ``mbist`` mode (``sta.tsv`` under
``build/signoff/lyrebird_dprx/timing/mbist/``), and the worst path to an
endpoint may start outside the BIST logic. The flops are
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
     - +126.7 ps
     - +429.5 ps
     - +35.3 ps
     - +8.9 ps
     - r25
   * - Wrapper BIST stage flops (270)
     - +145.0 ps
     - +403.7 ps
     - +91.1 ps
     - +39.3 ps
     - r25
   * - Macro address, write data, write enable and chip enable pins behind
       the BIST select (2,356)
     - +205.2 ps
     - +468.7 ps
     - +78.7 ps
     - +15.1 ps
     - r25
   * - Wrapper compare and fail flags, from the macro read data (54)
     - +152.3 ps
     - +420.5 ps
     - +67.5 ps
     - +26.5 ps
     - r25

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
     - r25
   * - Bench ``fault`` (sign-off ``gatesim``)
     - final netlists, Verilator, cells from the kit's Liberty
     - bit 37 of ``gen_bank[6]`` stuck at 1 fails exactly macro 6, a stuck
       bit in every macro fails all 18, and all pass once the faults are
       lifted, from the same four starts
     - r25
   * - ``tests/bist_stuck``, six stuck bits and a clean run
     - RTL, Icarus Verilog, unit bench and top level
     - each stuck bit (macros 0, 5, 10, 15, 16, 17, both polarities) fails
       exactly its macro, and the clean run passes all 18 (14 of 14 runs
       pass)
     - r25
   * - ``tests/bist_stuck --final``, clean run
     - each run's final netlists, Icarus Verilog, cell models that Yosys
       makes from the kit's Liberty
     - all 18 macros pass, ``mbist_done`` 1,235 AHB cycles after the start
     - r25

Speed grades
------------

The block comes in a standard grade (``pix_clk`` signed off at 0.9567 ns,
1.045 GHz, for a 240 Hz panel) and a fast grade (0.8695 ns, 1.150 GHz, for a
264 Hz panel). Both grades share one database and GDS, and a part is
binned into its grade by test. A fast-grade part must pass its tests with
``pix_clk`` at 0.8695 ns. The link clock, the AHB clock and scan are the
same in both grades. The chains above and the ``shift`` mode
(``constraints/lyrebird_dprx.shift.sdc``, read by both sign-off
configurations) therefore serve both grades unchanged.

The memory BIST runs March C- on all 18 macros at the grade's pixel period.
At the fast grade the 2,569 pixel cycles of the test take 2.23 us, against
2.46 us at the standard grade, and ``mbist_done`` follows up to 11 cycles of
``ahb_hclk`` later at either grade.
The BIST is timed at each grade in its own sign-off configuration and
simulated by each grade's testbench:

.. list-table::
   :header-rows: 1

   * - Item
     - Standard grade
     - Fast grade
   * - Sign-off configuration
     - ``signoff/lyrebird_dprx.toml``
     - ``signoff/lyrebird_dprx_fast.toml``
   * - ``mbist`` constraints
     - ``constraints/lyrebird_dprx.mbist.sdc``
     - ``constraints/lyrebird_dprx_fast.mbist.sdc``
   * - Testbench ``mbist`` run
     - the testbench as it stands
     - the copies of the testbench and model that ``scripts/fast_bench.py``
       writes, with the pixel period at 0.8695 ns and the source's line at
       1,704 link cycles
   * - V_TIMEOUT to program after the tests
     - 11120 (reset value)
     - 12232

Both ``mbist`` files set the pixel period and read the shared
``lyrebird_dprx.mbist_mode.sdc``, so the two grades' BIST constraints differ
in the pixel period alone. The figures under At-speed result are release
1.3's at the standard grade. The fast grade's are those of ``main`` as run
r29 signed it off at both grades (r28's layout, not a release; see the
README's status):

.. list-table::
   :header-rows: 1

   * - Fast grade result
     - Figure
     - Run
   * - ``mbist`` mode at 0.8695 ns, setup of register paths at SS
       (sign-off)
     - +33.6 ps (+21.7 ps to the ``pix_data`` port)
     - r29
   * - ``mbist`` mode at 0.8695 ns, hold at FF (sign-off)
     - +5.3 ps
     - r29
   * - Testbench ``mbist`` run at the fast grade, RTL, all 18 macros
     - passes
     - r27c, r29
   * - Testbench ``mbist`` run at the fast grade on the synthesized and
       final netlists (sign-off ``gatesim``, four start states each)
     - passes
     - r29
