Release 1.3 layouts
===================

Release 1.3 lays out both levels again from RTL, with the function of
Release 1.2, its pins and its outline. Three things change in the layout
flow: the top's pins come from Release 1.2's layout, each SRAM's clock
leaf is fed from near its pin, and the top's balance step reads its groups
on global routes. The run ``respin-1`` built both levels from synthesis at
``7b099da`` (the slice from the tree stage on; its earlier stages equal
those of Release 1.1, whose rebuild they came from) and signed each off
whole at that commit's configuration. The run ``rebuild-1.1`` rebuilt
Release 1.1 from ``872fd9b`` for its pins and as the reference.

Pins of Release 1.2
-------------------

Release 1.2's top is Release 1.1's with a metal-only ECO, whose sign-off
run kept ports, pins, pin order and outline (``signoff-8``). Release 1.1
was rebuilt from ``872fd9b`` in a clean clone (``rebuild-1.1``), and all
six of its netlists, DEFs and GDS files matched the hashes of
``signoff-7``::

    build/node_addresser/layout/final.def: OK
    build/node_addresser/layout/final.gds: OK

``make release-pins`` wrote ``flow/node_addresser/release-1.2.pins.def``
from that top's final DEF: the outline, the rows, the seven macros and the
3,508 pins. The top's floorplan now places every signal pin from it
instead of placing them anew, and checks that each box-test pin stays in
line with its slice's pin. The sign-off command's ``frozen`` check takes
the file as its start with ``ports``, ``pins``, ``pin_order`` and
``outline``. It would not read a start without cells (``start.v holds no
cell in node_addresser``), so the file holds the macros as well. On the
Release 1.1 rebuild it passed 4 of 4, and on the new top too::

    PASS  frozen       4 of 4 items passed, 149 s

SRAM clock leaves
-----------------

The tree stage takes the SRAMs' clock pins off the net, builds the register
tree, and hangs each SRAM on a copy of a leaf buffer placed at its pin.
Release 1.1 copied the leaf buffer nearest the pin and fed the copy from
that leaf's parent net, whose driver stood up to 126.6 um away for the
data SRAMs (``flat-skew-1``). The copy is now made of the leaf whose parent
is driven nearest the pin. The data SRAMs of the slice now hang on a
parent driven 21.8 to 82.5 um away (83.5 um from the leaf before, 126.6 um
from its parent's driver). Placing the copy halfway to its feed was also
tried at the tree stage and made ``g_data[3]`` 5.5 ps later, so the copy
stays at the pin.

``make clock-spread`` reads the slice's own spread on its final layout and
the flow's extraction:

.. list-table:: Slice clock spread, every flop and SRAM (ps)
   :header-rows: 1

   * - Layout
     - SS
     - FF
     - Latest sinks at SS
   * - Release 1.1 rebuilt (``rebuild-1.1``)
     - 50.3
     - 42.1
     - the four data SRAMs, 305.9 to 313.8
   * - Release 1.3 (``respin-1``)
     - 38.5
     - 26.7
     - ``g_ray[18]`` flops at 303.1; at FF ``g_data[3]`` is latest at 179.3,
       0.1 ps above the latest flop

Top balance on global routes
----------------------------

The top builds its own trunk to three groups of its sinks and to the slice
pins, and then adds delay stages ahead of a group's tap so that the
groups' registers meet the slices' registers. Release 1.1 read the
arrivals on the placement's estimate and added a stage while a group was
more than half a tap delay early. The estimate is blind to the trunk's
double-width rule and to the routes' detours, and the west group landed
22 ps earlier after routing than estimated (``flat-skew-1``). The step now
routes the design globally, reads every arrival on the global routes, and
tries a stage on each group that is early: the stage stays only if it
leaves the group nearer the target than it was. The trial is measured, so
no stage value or offset from one placement is carried to another::

    west group: 3613 registers at 456.4 ps on the global routes
    centre group: 3607 registers at 469.3 ps on the global routes
    east group: 3610 registers at 457.7 ps on the global routes
    slice registers at 466.5 ps on the global routes
    west group: a delay stage moves it from 456.4 to 479.9 ps, target 469.3 ps
    east group: a delay stage moves it from 457.7 to 481.6 ps, target 469.3 ps

The west group kept its stage (10.5 ps late against 12.9 ps early) and the
east group did not (12.3 ps late against 11.6 ps early).

Flat skew
---------

``make flat-skew`` on the ``respin-1`` layouts, on the flow's extraction at
both levels (the sign-off parasitics are in ``release-1.3.rst``)::

    func SS: skew 63.4 ps over 50697 sinks, late arrivals 439.8 to 503.2 ps
    skew top only               46.4 ps (439.8 to 486.3)
    skew slices only            42.8 ps (460.4 to 503.2)
    func FF: skew 42.4 ps over 50697 sinks, late arrivals 269.7 to 312.1 ps
    skew top only               36.7 ps (269.7 to 306.4)
    skew slices only            28.9 ps (283.2 to 312.1)

.. list-table:: Flat skew on the flow's extraction (ps)
   :header-rows: 1

   * - Layouts
     - SS
     - FF
   * - Release 1.0 (``signoff-5``, rebuilt in ``flat-skew-1``)
     - 65.5
     - 44.5
   * - Release 1.1 and 1.2 (``signoff-7``, ``flat-skew-1``)
     - 78.8
     - 63.8
   * - Release 1.3 (``respin-1``)
     - 63.4
     - 42.4

Neither SRAMs nor spare flops are at either end: the skew without them is
the same. The early end is the top's west group and the late end the
slices' gated ray flops.

Timing on the flow's extraction
-------------------------------

.. list-table:: After the last repair round (ps)
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
   * - slice, Release 1.1 rebuilt
     - +64.1
     - +13.9
   * - slice, ``respin-1``
     - +33.1
     - +12.4
   * - top, Release 1.1 rebuilt
     - +27.8
     - +14.1
   * - top, ``respin-1``
     - +50.6
     - +14.4

The slice's worst path is now a port path (``req_valid``), whose output
buffer the repair left at RVT, where the rebuild of Release 1.1 has LVT.
The sign-off command reads it at +48.1 ps.

Sign-off runs of the dev build
------------------------------

``signoff run signoff/traversal_slice.toml`` on the ``respin-1`` slice
passed every check but the record, whose figures it predates: setup
+48.1 ps against +72.2 ps recorded, and two bench figures that the
folded bench moves, as the ECO configuration's record of Release 1.2
already showed (the virus window from 804.4 ns, not 786.6 ns)::

    FAIL  record       29 of 32 items passed, 0 s
    SIGNOFF FAIL traversal_slice (not signed off): 28 passed; failed: record

The top's whole run was stopped after 22 minutes, to leave the machine to
the clean run of ``release-1.3.rst``, with lock, design, structure,
bench, equiv, crossings, coverage, frozen, placement, grid, gatesim, rtl,
power and lvs passed.
