Top grid: bump meshes and aligned M7
====================================

The top's share of the static drop was 2.52% (VDD) and 2.58% (VSS) against
the specification's 1.8% in ``route-5``, and the denser M7 of that grid took
the top's setup slack from +28.0 to +2.7 ps. These runs replace the top's
grid and judge it by IR drop, by the global route and by the slack.

Cause
-----

The sign-off analysis draws a hardened block's current at the middle of each
of its supply pins, and an SRAM's at the middle of each M4 bar. A slice's
41.3 mW therefore enters the top along one line down the middle of the
slice. In ``route-5`` that line met one 1.2 um M7 strap, and M8 straps of
its net crossed it only every 25 um, so the M7 strap carried each slice's
current for up to 12.5 um. Each bump fed one 2 um square of one M9 strap.
The 1.2 um M7 straps are also wider than the M7 width table (0.544 um at
most) and the rule deck's M7.W.2 (0.64 um) allow. No DRC was run on
``route-5``, so this was not seen.

Fix
---

M8 and M9 became meshes of 2 um straps, a VDD and a VSS strap in every
6.25 um, placed so that each 18 um pad covers three straps of its own net
on both layers. The nine crossings under each pad are its feed points, which
``scripts/feed_points.py`` writes into the sign-off configuration from the
floorplan's DEF. Over each slice and SRAM one M7 pair straddles the middle of
the supply pins, and over the SRAMs M5 pairs do the same for the M4 bars. The
spine keeps one 0.288 um M7 pair in every 10.8 um. The specification's
Power section gives the whole grid.

How the grids were judged
-------------------------

Each grid was built by a version of the flow's ``power.tcl`` on the placed
top of ``grid-1`` and solved with OpenROAD's ``analyze_power_grid`` set up as the
sign-off's ir check: the kit's resistances (0.401 ohm a square on M7 to M9,
8.2 ohm a cut on V6 and V7, 6.3 on V8), each slice at the 41.27 mW of its
own sign-off run, the top's cells and SRAMs from the power table of
``route-5``, cells missing from it at its mean, and a 2 um square at each
feed point. On the placed top of ``route-5`` this read 2.52% and 2.57%, where
sign-off read 2.52% and 2.58% on the routed one. The layout tool's own
``analyze_power_grid`` read 1.25% and 1.43% on the same DEF. It agrees with
OpenROAD on the top's own cells on average, but reads 7.2 mV at the slices
where OpenROAD reads 17.6 mV, so it loads a block otherwise and was not used
to choose.

On the floorplan of ``grid-1`` the feed-point script stops, as it should::

    feed points: the VDD bump at (25, 25) covers 1 M9 and 1 M8 straps of its net, fewer than 2

.. list-table:: ``grid-2``: top's share at virus power, placed top (specification: 1.8%)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst
   * - ``route-5`` grid, one feed point a bump (``grid-1``)
     - 2.60%
     - 2.60%
     - slices
   * - meshes and slice M7, one feed point a bump
     - 1.21%
     - 1.21%
     - slices, treelet table
   * - meshes and slice M7, nine feed points a bump
     - 0.78%
     - 0.94%
     - treelet table
   * - as above, slice M7 moved 2.7 um off the middle
     - 1.13%
     - 1.02%
     - slices
   * - as above, spine M7 0.288 um
     - 0.80%
     - 1.08%
     - treelet table
   * - M5 and M7 centred on the SRAMs too, spine M7 0.544 um
     - 0.77%
     - 0.64%
     - slices
   * - as committed: spine M7 0.288 um, one M7 pair on each SRAM, placed
       top of ``grid-3``
     - 0.77%
     - 0.64%
     - slices 2 and 0

Layout runs
-----------

``grid-1`` and ``grid-3`` ran ``make route-node_addresser`` with the same
flow scripts, slice and netlist on the current outline, and only
``power.tcl`` differed. ``grid-1`` stopped in detailed routing, as the top's
runs on this outline had::

    [WARNING DRT-9910] 124 violations are left after 6 rounds; this layout does not close.

``grid-3`` routed with none and went on through the ECO round::

    [INFO DRT-0199]   Number of violations = 0.
    round 1: setup 62.7 hold 13.1, 0 slew and 0 capacitance violations

.. list-table:: Layout before and after (flow's figures, SS, ps)
   :header-rows: 1

   * - Figure
     - ``grid-1`` (``route-5`` grid)
     - ``grid-3``
   * - M7 routing resource after derating
     - 1,464,685
     - 2,353,922
   * - global route overflow
     - 2,921 tracks on 2,828 edges
     - 2,883 tracks on 2,635 edges
   * - die area above 100%
     - 1.5%
     - 0.9%
   * - setup WNS at global route, before and after repair
     - -84.6, -2.2
     - -47.2, +27.2
   * - hold WNS at global route
     - +14.9
     - +14.8
   * - detailed route
     - 124 violations, stopped
     - 0 violations
   * - M7 signal wire
     - 86,504 um
     - 128,851 um
   * - after the ECO round
     - not reached
     - setup +62.7, hold +13.1 (FF)

The overflow left is on M2, M4 and M6, which the grid does not touch above
the spine's rails and straps.

``grid-5`` ran the committed grid with the working tree's newer clock tree
script, which also rebuilt the slice. It routed with no violation as well:
overflow 4,892 tracks on 4,467 edges, setup -86.5 ps before repair and
+47.2 ps after it at global route, hold +15.0 ps, and after the ECO round
setup +53.7 ps and hold +13.3 ps with 2 slews over.

Flat drop
---------

``scripts/flat_ir.py`` at 1.25 times virus power, on the placed top of
``grid-1`` and the routed top of ``grid-3``, with the slice's power table of
``route-4`` (cells added since at its mean) and, for the top, the table of
``route-5`` and that of ``grid-4``::

    grid-1  | VDD | 198008 | 9.85 mV | 1.41% | 3.0% | u_slice3/clkbuf_4_0__f_clk (310.8, 56.8) | pass
    grid-1  | VSS | 198008 | 10.24 mV | 1.46% | 3.0% | u_slice3/clkbuf_4_0__f_clk (310.8, 56.5) | pass
    grid-3  | VDD | 205242 | 6.59 mV | 0.94% | 3.0% | u_slice1/clkbuf_4_0__f_clk (310.8, 388.8) | pass
    grid-3  | VSS | 205242 | 6.41 mV | 0.92% | 3.0% | u_slice3/clkbuf_4_0__f_clk (310.8, 56.5) | pass

The maps are ``ir_vdd_grid1.png``, ``ir_vss_grid1.png``, ``ir_vdd_grid3.png``
and ``ir_vss_grid3.png`` (2 um a pixel, full scale 21 mV). The worst points
now lie inside the slices, under their own grid. The figures are estimates,
because the SRAM powers are.

Sign-off
--------

``grid-4`` ran ``signoff run --only power,ir`` on the routed top of
``grid-3``. The slice's own sign-off run is of the earlier outline, so
sign-off does not take its power from it, and a first attempt counted each
slice at nothing and was stopped. The run therefore read a configuration
that includes the top's and adds ``macro_mw.traversal_slice = 41.2669``, the
figure of that slice run::

    PASS  power        3 of 3 items passed, 442 s
    FAIL  ir           2 of 3 items passed, 997 s
            fail pending/drop/*: nothing fails under the pending row node_addresser:ir:drop/*: remove the row
    figures: power_mw=197.7

    drop/VDD: 0.771 % (at most 1.8), 5.4 mV at u_slice2 (89.052, 88.533)
    drop/VSS: 0.72957 % (at most 1.8), 5.11 mV at hold15734 (297.405, 222.21)

Both drops pass. The check fails only on the pending row of the old miss,
under which nothing fails now.

.. list-table:: Top's share at virus power, sign-off (specification: 1.8%)
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - ``route-5``
     - 2.52%, slice 0
     - 2.58%, slice 3
   * - ``grid-4``
     - 0.77%, slice 2
     - 0.73%, a hold buffer between the fill-buffer SRAMs

Not checked
-----------

DRC and LVS of the new grid have not been run. The stronger power virus is
not yet written, so its drop is not known. At 0.77% the top's share would
reach 1.8% at 2.3 times the present power. The placement figures rest on
the power tables of ``route-4`` and ``route-5``. The feed points assume an
18 um pad, which the package does not yet confirm.
