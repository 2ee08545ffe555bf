r05: first routed lane partition
================================

The lane partition was taken from placement through the new clock tree,
global and detailed routing, fill and GDS with ``make LEVEL=dprx_lane
lane-views`` at eight threads, and ``signoff run signoff/dprx_lane.toml`` was
run on the result. The first full run failed four items that pointed at the
flow, not at the RTL.

::

  fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
  fail hold/shift/FF: -0.005515 ns (at least 0), scan_in[0] to u_gearbox.position[1]$_SDFF_PN0_/SI
  fail drop/VDD: 0.601 % (at most 0.5), 4.21 mV at clkbuf_leaf_0_link_clk (3.618, 15.93)
  fail rule/M6.W.2: 24 of 'Max. vertical width of M6 : 640nm' at (17.58, 25.68) in dprx_lane ...

Causes and fixes:

- The scan stitcher moved each ``scan_out`` port onto its chain but left the
  output buffer that had fed it the RTL's tie value. That buffer still drove a
  net of the port's name, so the written netlist had two drivers on every
  scan output, at both levels. The stitcher now removes the buffer and its
  tie cell.
- The scan inputs had no input delay in the flow, so hold repair never saw
  the short path from ``scan_in`` to the first chain flop. The clock tree and
  global route stages now free ``scan_en`` and give every scan input its
  chain's clock at the registers' mean arrival, as the ``shift`` mode does.
- The lane's two M8 straps stood 21.6 um apart on a die 38.61 um tall, which
  left the middle rows 10 um of M5 from a strap. The lane's M8 pitch is now
  10.8 um.
- The via stacks from the 0.12 um M5 straps to the 1.6 um M8 straps drew M6
  pads as tall as the M8 strap (1.536 um), against M6's 640 nm limit. The
  stacks now keep to eight rows of cuts, which makes the pads 0.600 um.

.. list-table:: Lane sign-off, before and after
   :header-rows: 1

   * - Item
     - First run
     - After the fixes
   * - Drivers on ``scan_out``
     - 2 nets with two drivers
     - none
   * - Hold, ``shift`` mode, fast corner
     - -5.5 ps (2 endpoints)
     - +11.5 ps
   * - Static drop, VDD
     - 0.601%
     - 0.450% (3.15 mV)
   * - DRC beyond a stock block's rules
     - 24 (M6.W.2)
     - 0
   * - Setup, ``func``, slow corner
     - 
     - +25.6 ps
   * - Hold, ``func``, fast corner
     - 
     - +11.5 ps

After the fixes the lane gives ``SIGNOFF PASS dprx_lane: 26 passed`` (clock
skew 6.1 ps, latency 108.9 ps at the slow corner, 1.89 mW at the workload,
56.98% of the whole core). Detailed routing ends with no marker in about
3.5 minutes at eight threads. The figures are recorded in
``runs/signoff.csv``. Port budgets are judged against the lane's own mean
arrival; whether the top's tree brings the lane's registers to the top's mean
arrival is judged in the top's run.
