Run r11: probes of the pixel tree and of the ECO's slew step
============================================================

What was run
------------

Probes on copies of run r10's databases (commit ``1a3f9d0``), each in a
build folder of its own, with the timer at the slow corner in ``func``:

- arrivals by leaf buffer and by branch net of the pixel clock on r10's
  clock-tree database (placement estimate), global-route database
  (global-routing estimate) and final database (its extracted SPEF);
- the clock-tree stage run again on r10's placed database with each of two
  changes to ``flow/lib/cts.tcl``, then a plain global route of the result,
  and the same global route of r10's own clock-tree database as the base;
- the ECO's new slew step on r10's routed database and its SPEF.

Where the port registers lose time
----------------------------------

The 60 ``pix_data`` registers hang on leaves 64, 69, 71 and 72 of the line
buffer's branch, in the channel between the macro columns of banks 10 to 12
and 13 to 15. Their leaves are driven by branch net ``clknet_3_3_0``, whose
driver stands west of two macro columns. Per branch net, from the driver's
input to its latest leaf (ps):

.. list-table::
   :header-rows: 1

   * - Branch net
     - Leaves
     - Clock-tree estimate
     - Final, extracted
   * - ``clknet_3_0_0`` (west)
     - 13
     - 72.5
     - 69.4
   * - ``clknet_3_2_0`` (5 leaves in the east channel)
     - 11
     - 59.5
     - 75.2
   * - ``clknet_3_3_0`` (11 leaves in the east channel)
     - 16
     - 67.6
     - 104.3

Every other branch net of the pixel clock is within 5 ps of its estimate.
``clknet_3_3_0`` is routed over 212 um of M4 to M7; the leaf nets below it
are short (20 to 50 um on M2 and M3), so the leaves' own stage is not the
cause. The leaves in the channel reach their registers at 473 to 475 ps
against 420 ps for the west leaves, while at the clock-tree stage both read
425 ps.

Three changes, judged at global route
-------------------------------------

Each is the share of the 64 port registers (of 3,153 pixel registers)
further than 47.8 ps from the clock's mean, on a plain global route with
the global-routing estimate:

.. list-table::
   :header-rows: 1

   * - Clock-tree stage
     - Worst port register from the mean
     - Over 47.8 ps
   * - r10 as built (base)
     - 47.2 ps
     - 0 of 63
   * - A copy of each branch driver beside its leaves across a macro
       column, fed from the driver's input net
     - 60.5 ps
     - 60 of 63
   * - Each branch driver with leaves across a macro column sized to BUFx24
     - 64.2 ps
     - 60 of 63
   * - A copy of the branch driver beside its leaves east of a macro column,
       fed one level earlier (from the first-level net)
     - 34.8 ps
     - 0 of 63

The third reads best, but for the wrong reason. The port registers still
arrive at 490 to 495 ps. The wire from the first-level net into the channel
takes 105 ps and reaches the copy with 214 ps of slew, and the extra load
slows the whole branch, so the clock's mean rises from 443.4 to 459.7 ps
towards the port registers. With the first copies, the wires from the
second-level net into the channel read 176 and 187 ps of slew at the copies'
inputs, and the port registers arrived as late as before (482 to 488 ps)
while the rest of the clock came earlier. With the larger drivers, the input
slew of leaf 72 rose from 167 to 201 ps. The base's own global route puts
the port registers at the limit already, and r10's final wires 16 ps
further. Every clock wire that enters the east channel from the west, over
the macro columns of banks 7 to 12, is slow at global route whatever drives
it, while the trunk's wire into the channel from the pixel clock's port on
the east edge takes 37 ps with its buffer. A global route of r10's own tree
with the flow's layer settings shows why. The router takes the clock wires
round the horizontal tracks over those columns: the trunk's wire between
buffers 50 um and 13 um apart is routed over 115 um (19.7 fF), up to 25 um
north of both ends, and ``clknet_3_3_0`` spans 147 um of M5 and 40 um of M6.
The next step is to route the clock nets ahead of the signal nets, or to
keep tracks on M6 and M7 over the columns for them. None of the three
changes went into the flow.

Clock slew at the leaves
------------------------

The 7 clock pins over 60 ps of slew in r10 hang on leaf 53 of the line
buffer's branch, which stands in the east channel and clocks bank 8's
observe registers west of the column over 86 um of M5 and M6. The step
that gives far sinks a copy of their leaf buffer now also splits off sinks
across a macro column, by side. On r10's placement it copied four leaves
(two of them on the pixel clock) and left the branches' balance at 406.3
to 410.2 ps. It went into ``flow/lib/cts.tcl``.

ECO slew step
-------------

On r10's routed database, the step put 4 repeaters on each of the two scan
wires (388 and 358 um from ``scan_buffer_21`` and ``_23``); both pins then
passed on the estimate of the new nets. It went into ``flow/lib/route_eco.tcl``.
