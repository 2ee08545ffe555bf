r06: clock trees and global routing of the top
==============================================

The top was taken from the placement of r04 through the clock tree, the joins
of the macro and lane clocks, and global routing, on the routed lane of r05,
at eight threads. Four problems showed up on the way, and each changed the
flow.

Clock joins
-----------

The first version hung each SRAM and lane clock pin on a buffer of its own,
fed from the tree point whose estimated arrival gave the lead. A probe that
tried 13 points for ``gen_bank[0]`` showed why that could not work: the tap
buffer and its wire added 70 to 95 ps to the source's arrival, more than the
40 to 50 ps between two levels of the tree.

::

  PIN u_line_buffer.gen_bank\[0\].u_sram.u_macro at 70654 311430 local 360.07
    TRY dist 25.4 srcarr 358.0 -> pin 427.1
    TRY dist 69.8 srcarr 304.1 -> pin 397.8

The stage now joins each SRAM clock pin straight to the net ahead of its
nearest leaf buffer, and each lane clock pin to the link tree point that the
corrected estimate picks. Measured against the registers of the same branch
within 40 um:

.. list-table:: Clock leads at the slow corner (ps)
   :header-rows: 1

   * - Pins
     - Target
     - Tap buffers, first version
     - Joins, as built
   * - four lanes
     - 102.2
     - 30.0 to 72.2
     - 76.1 to 105.6
   * - ``gen_bank[2]`` to ``[9]``
     - 50
     - -48.9 to +46.7
     - -16.2 to +14.7
   * - ``gen_bank[0]``, ``[1]``, ``[10]`` to ``[15]``
     - 50
     - -112.0 to +41.4
     - -92.2 to -33.6
   * - ``gen_table[0]``, ``[1]``
     - 50
     - +37.1, +65.2
     - -28.7, -11.0

The SRAM pins miss their lead, most where several of them join one net and
load it. A tree of their own, built for the 18 SRAM clock pins and joined
above the registers' leaf level, is the next change.

Lanes off the track grid
------------------------

The floorplan stood the lanes on row multiples, 0.27 um, which puts their
M4 edge pins between the top's 0.048 um tracks. Pin access stopped with
``[ERROR DRT-0073] No access point for u_lane1/beat_align (dprx_lane)`` on
three of the four lanes. The floorplan now stands each lane on a multiple of
2.16 um. For this run, whose floorplan came before that change, the global
route stage moved three lanes down onto the grid. The grid's M8 to M9 joins
then missed the moved lanes' pins (``[ERROR PSM-0069] Check connectivity
failed on VDD``), so the stage rebuilds the grid after such a move. A clean
build places the lanes on the grid at the floorplan and moves nothing.

Timing and congestion
---------------------

.. list-table:: Slow-corner setup and hold over both corners (ps), propagated clocks
   :header-rows: 1

   * - Clock
     - After the joins and repair (placement estimate)
     - At global route, before repair
     - At global route, after repair
   * - ``link_clk`` setup / hold
     - +189.1 / +7.0
     - +162.5 / -0.5
     - +162.5 / +10.0
   * - ``pix_clk`` setup / hold
     - -1.9 / -5.6 (36 endpoints)
     - -145.7 / -59.5 (247 endpoints)
     - -53.2 (1 endpoint) / +4.4
   * - ``ahb_hclk`` setup / hold
     - +416.8 / +7.0
     - +391.4 / +2.2
     - +391.4 / +10.0

Hold repair after the joins inserted 1,619 buffers, most of them on the SRAM
inputs behind the late clock pins. Global routing ends with no overflow on
any layer (14.1% of the M2 to M7 resources used). The one failing pixel path
is a line-buffer read into ``u_line_buffer.u_reader.word_data[102]``
(-53.2 ps), which loses what the SRAM clock pins trail their registers by.
The first global route, before the lanes were moved onto the track grid, had
the same cause at -87.9 ps on three endpoints.

Detailed routing
----------------

Detailed routing of the top stopped in its first iteration, 2.5 minutes in,
with 64 unroutable connections, every one of them on a pin of the six macros
``gen_bank[4]`` to ``[9]`` (their address, write-data and read-data pins)
or on the leaf clock net next to them:

::

  [ERROR DRT-0255] Maze Route cannot find path of net u_line_buffer.gen_bank\[6\].u_sram.macro_rdata[14] in worker of routeBox ( 119700 63840 ) ( 123690 67830 ).
  Error: detail_route.tcl, 19 DRT-0255

These six macros are the second column pair (x = 103.4 um mirrored and
x = 136.1 um upright), whose M4 pins face one 16 um channel from both sides.
No such error came from the first and third channels before the stop, but
the iteration had covered only a fifth of the die by then. The cause inside
that channel (pin access beside the M5 straps, or the crowding of the BIST
sequencer and hold buffers there) has not been found yet. So the top has no
routed database, GDS or sign-off run, and the lane's sign-off of r05 stands
alone.
