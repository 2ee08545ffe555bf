Release 1.4 metal-only ECO
==========================

Release 1.4 changes the two SDP interrupt flags of release 1.3 so that the
packet which wraps an SDP count to zero sets its IRQ_STATUS bit (bit 0 for
Adaptive-Sync, bit 1 for Panel Replay), as the frame flag already does (see
:doc:`interface`, Registers, and SDP counts and resets). The change is made in
metal only on release 1.3's routed top: every cell, the fill, the clock tree
and masks V4 to M9 stay as they are, and the lane partition is not touched.

The RTL change is ``eco/sdp_wrap_rtl.patch``, which drops the ``!= 0`` term of
``link_changes[0]`` and ``link_changes[1]`` in the top. Its test is the
``sdp_wrap`` run of ``eco/sdp_wrap_tb.patch`` (see :doc:`verification`). Make
applies both patches to a copy of the sources in ``build/eco`` and
synthesizes the patched RTL with the released script, so ``rtl/`` and ``tb/``
stay release 1.3's and release 1.3 stays buildable from the same commit.

Release 1.4 is built from its commit ``0a246f7``, which holds the patches,
the ECO's sign-off configuration and its make rules. Release 1.5 takes the
change into ``rtl/``, ``tb/`` and ``model/``, and those files are no longer
on ``main``. The ECO's stages stay in the flow library.

Estimate
--------

The estimate below was written from the plan (``flow/lib/eco_plan.py``) and
the report of the reconnection session (``flow/lib/eco_metal.tcl``) on the
release 1.3 top of the development build, before the first sign-off run of
the ECO. The sign-off targets and held layers in
``signoff/lyrebird_dprx_eco.toml`` were set before any ECO stage ran on
the top.

Gates of the two flags
~~~~~~~~~~~~~~~~~~~~~~

The plan finds each flag as the net nearest its source register
(``u_cdc_link_counts.src_held[198]`` and ``[199]``) whose function over the
count and its held copy is the flag, and proves it by evaluating all 65,536
values of the two 8-bit words through the cells' Liberty functions. It does
the same in the netlist of the patched RTL.

.. list-table::
   :header-rows: 1

   * - Flag
     - Released gate (release 1.3 final netlist)
     - Released cone
     - Patched gate (resynthesized)
     - Patched cone
   * - Adaptive-Sync (bit 0)
     - ``_30174_`` OA21x2 on ``link_changes[0]``
     - 31 gates
     - ``_29872_`` OR3x1
     - 27 gates
   * - Panel Replay (bit 1)
     - ``_30159_`` OA21x2 on ``link_changes[1]``
     - 29 gates
     - ``_29861_`` OR5x1
     - 26 gates

Synthesis mapped each released flag to an OA21 whose inputs A1 and A2 form
``count != held`` and whose input B is ``count != 0``, built from an OR4 and
an OR5. The patched netlist computes ``count != held`` with a different
tree, so the two netlists share no gate of the flag beyond the registers.

Smallest change
~~~~~~~~~~~~~~~

With input B held at one, each OA21 computes ``count != held``, which the
plan proves equal to the patched flag for all 65,536 values. No other single
input of either OA21 does so. The released compare trees and the flag nets
are reused as they are. A spare inverter of release 1.3 has its input tied
low by its group's TIELO, so its output is a constant one, and the nearest
one to each B pin drives it.

.. list-table::
   :header-rows: 1

   * - Flag
     - Pin
     - Spare (group)
     - Distance
     - New net
     - Net cut from the pin
     - Released gates left without a load
   * - Adaptive-Sync
     - ``_30174_/B``
     - ``spare_g25_inv1`` (``spare_g25``)
     - 9.7 um
     - ``eco_one_spare_g25_inv1``
     - ``_00382_``
     - ``_30172_`` OR4x1, ``_30173_`` OR5x1
   * - Panel Replay
     - ``_30159_/B``
     - ``spare_g15_inv2`` (``spare_g15``)
     - 1.1 um
     - ``eco_one_spare_g15_inv2``
     - ``_00368_``
     - ``_30157_`` OR4x1, ``_30158_`` OR5x1

Distances are from the B pin's centre to the spare's output pin, along the
axes, well within the spare plan's 40 um bar. The four OR gates stay in
place with their outputs unloaded. Four nets are touched: the two new nets
and the two cut nets, whose only load was the B pin. No clock net, scan
link or other signal net is touched.

Layers and masks
~~~~~~~~~~~~~~~~

The cut nets' present wires are on M1, M2 and M3 with vias V1 and V2 (0.2
and 0.9 um of wire). Their wires are removed, since they reach the B pins.
The new nets are routed on M2 to M4, so they add shapes on V1 to V3 and M2
to M4. The fix is therefore expected to change masks M1, V1, M2, V2, M3, V3
and M4, and to hold V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9 with every base
layer. The sign-off configuration holds V4 to M9 under ``[frozen]``, and the
layer comparison of the two GDS files allows changes on M1 to M4 only.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Cells added, removed, moved, resized
     - 0 each
     - The fix uses spares that are placed already.
   * - Nets rerouted
     - 4 at most
     - Two new nets and two cut nets, and no neighbour.

Procedure
---------

``make eco-gds`` runs the ECO after release 1.3's top. Each stage redoes its
work when the content of its inputs changes.

1. ``eco-sources`` copies ``rtl/``, ``tb/`` and ``model/`` to ``build/eco``
   and applies ``eco/*.patch``, and ``eco-synth`` synthesizes the patched RTL.
2. ``eco-plan`` finds and proves the flag gates and the pins to hold at one.
3. ``eco-route`` runs three sessions. ``eco_metal.tcl`` connects each pin to
   the nearest spare constant and removes the cut nets' wires.
   ``eco_route.tcl`` routes the new nets in a scratch copy in which every
   other wire within 20 um is an obstruction and every other signal net is
   dropped, so the router cannot move a held wire (on a routed database it
   takes up neighbours and clock trunks, and neither FIXED wires nor
   ``dont_touch`` stop it). ``eco_splice.tcl`` copies the new nets' wiring
   into the released database.
4. ``eco-final`` writes the database, DEF, netlists and abstract, extracts
   the wires and times every mode at every corner. It runs no fill, repair
   or placement step.

``make check-eco-spares`` holds the spares to the plan, with the two used
spares driving exactly the pins that ``build/lyrebird_dprx_eco/eco_spares.txt``
lists. ``make check-eco-layers`` compares release 1.3's GDS with the ECO's
layer by layer and lists the masks to be made again.

Result
------

Run r26 built release 1.3's top from an empty build folder and made the ECO
from it with the same plan, spares and nets as the estimate. Sign-off of
the ECO passed every item, ``frozen`` among them: 0 cells added, removed,
moved or resized, 4 nets rerouted, and V4 to M9 unchanged. The layer
comparison found M1, V1, M2, V2, M3, V3 and M4 changed and every other
layer held. Setup (+37.6 ps), hold (+5.1 ps) and the pixel port registers'
distance from their clock's mean (43.8 ps) are release 1.3's in every mode
and corner. ``runs/r26_eco.rst`` gives the tools' lines.
