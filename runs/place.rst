Placement of the trial netlist
==============================

``place-1`` ran the flow through detailed placement on the slice at
``RAYS`` = 32 with a core of 167.454 x 167.4 um, sized from that netlist's area
at 52%. The worst path after global placement went from the edge-1 register
through the 32-to-1 ray-state multiplexer into the group-base adder of edge 2::

    worst slack max -37.8   (global placement)
    worst slack max -55.8   (detailed placement)
    Design area 14035 um^2 50% utilization

Two flow faults were found there and fixed before ``place-2``: unrepaired
slews after global placement hid the real paths (-76 ps until
``repair_design`` ran in that stage), and a bottom-to-top scan order put hops
of up to 45 um on functional outputs (the top went from +27 to -52 ps; snake
ordering in bands of ten rows gave +17 ps). The top also showed that four top
chains would hold 2,758 flops each, over the 2,000 allowed, so the top got six.

``place-2`` is ``make place-traversal_slice place-node_addresser`` at
``RAYS`` = 25. With the old core the slice stood at 47%, so the outline was
derived again: 160.92 x 160.92 um, 50% after detailed placement and 52% once
the clock tree and hold repair add their 8%.

.. list-table::
   :header-rows: 1

   * - Level
     - Global placement
     - Detailed placement
     - Hold
     - Utilization
   * - slice, 167.45 um core
     - +50.4 ps
     - +21.0 ps
     -
     - 47%
   * - slice, 160.92 um core
     - +38.1 ps
     - -3.7 ps
     - +1.6 ps
     - 50%
   * - top
     - +44.3 ps
     - +32.1 ps
     - +17.9 ps
     - 78% with the slices

The slice's worst path after detailed placement is edge 3 to edge 4 of the hit
path (``u_hit_path.formed_old_group`` to ``u_hit_path.next_offset``, 26
cells, a chain of full adders at its end), 3.7 ps short of 1,038 ps. The
target for the trial netlist, no worse than -55 ps, is met at both levels.
Not run: clock tree, routing, sign-off timing.
