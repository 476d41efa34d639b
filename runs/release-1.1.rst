Release 1.1 runs
================

Release 1.1 adds spare cells at both levels, gives the top nine scan chains
of its own, times the scan enable in shift, tests a scan capture on the final
netlists, checks the drop under fill traffic and takes the slice's power at
the top from the slice's own run. The function is unchanged.

route-12: spares and nine top chains
------------------------------------

Both levels were rebuilt from global placement (the slice) and from
synthesis (the top, whose scan ports grew to 41 bits). ``spares.tcl`` placed
its groups after global placement::

    spares: 168 cells in 8 groups, 19.25 um2          (slice)
    spares: 276 cells in 12 groups, 32.54 um2         (top)

The slice closed as before (flow setup +64.1 ps, hold +28.1 ps at SS and
+13.9 ps at FF). The top's first build routed with one pin over its slew limit
in the flow's extraction, a BUFx3 driving 94 um along the spine's north edge::

    load_slew10323/A                      320.00  368.07  -48.07 (VIOLATED)

Sign-off read the same pin at 322.2 ps against 320 ps. A ``repair_design``
round in the top's ECO, tried first, buffered 483 nets and left seven pins
over after the reroute (the worst at 407.6 ps), so it was dropped. The ECO
now replaces the driver of each net over its limit by a cell of the same
family and threshold with at least twice the drive::

    slew driver rebuffer2726: BUFx3_ASAP7_75t_R to BUFx6f_ASAP7_75t_R
    round 1: setup 27.8 hold 14.1, 0 slew and 0 capacitance violations

.. list-table:: route-12, the flow's figures on the final databases
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup (SS)
     - +64.1 ps
     - +27.8 ps
   * - hold (SS, FF)
     - +28.1, +13.9 ps
     - +37.6, +14.1 ps
   * - pins over the slew limit
     - 0
     - 0 (1 before the driver was resized)
   * - utilization, final
     - 52.2%
     -
   * - scan chains
     - 8 of 1,242 to 1,243
     - 9 of 1,198 to 1,201
   * - spare cells
     - 168 in 8 groups, 19.25 um2
     - 276 in 12 groups, 32.54 um2

Both final databases met every floorplan target, the spare checks among
them.

probe-1: sign-off checks on route-12
------------------------------------

Before the whole runs, ``signoff run --only`` took the checks that spares and
a free scan enable could upset. The slice passed size, structure, crossings,
equivalence, rtl, gate-level simulation, placement, electrical, slack,
exceptions, clocks, constrained and sdc (setup +72.2 ps, hold +13.4 ps, the
shift mode at +4.70 ns of setup). The spares need no entry: equivalence,
structure and the gate-level runs pass with them. The top passed structure,
equivalence, placement, electrical, slack and routing once the slew driver
was resized (worst slew 279.3 ps). Its first build had failed electrical on
the pin above.

The slice's power on the virus was 57.30 mW (``--only power``), against
56.445 mW in ``signoff-5``. The rise is in the combinational share (11.13 to
12.01 mW), which the new placement and routes set. The spares' inputs are
tied, so they do not switch, and the clock's share fell from 2.29 to
2.27 mW.

capture-1: scan capture
-----------------------

``make scan-capture scan-capture-faults`` ran on the route-12 netlists. Every
chain was loaded from seed 20261221 at the 10 ns shift period. The clock then
stopped, ``scan_en`` fell 10 ns before one capture pulse of 0.5555 ns and
rose 10 ns after it, and the chains were unloaded 10 ns later with a second
pattern shifted in. Every other input was held at a random value, ``rst_n``
high. Each unloaded flop was compared with its next state from the Liberty
functions, flat through the four slice netlists at the top::

    traversal_slice: predicted 9430 flops: 1812 clocked (530 of them change state), 7618 behind a closed clock gate keep their load
    traversal_slice:   left out 513: next state depends on SRAM output
    SCAN CAPTURE PASS traversal_slice
    node_addresser: predicted 48556 flops: 13400 clocked (5313 of them change state), 35156 behind a closed clock gate keep their load
    node_addresser: 5255 top flops are fed through slice logic and predicted through the slice netlists, 178 of them left out
    node_addresser: off-chain flops 88, spare 88, other 0
    SCAN CAPTURE PASS node_addresser

.. list-table:: capture-1
   :header-rows: 1

   * - Level
     - Chains
     - Flops on chains
     - Predicted
     - Clocked
     - Behind a closed gate
     - Left out (SRAM)
     - Spare flops
     - Mismatches
   * - slice
     - 8
     - 9,943
     - 9,430
     - 1,812
     - 7,618
     - 513
     - 16
     - 0
   * - top with its slices
     - 41
     - 50,578
     - 48,556
     - 13,400
     - 35,156
     - 2,022
     - 88
     - 0

The three fault copies of the slice netlist failed, each with a mismatch on
the flop that it broke: a NAND2 turned AND2 in the data cone of
``u_hit_path.formed_new_group[44]`` (1 mismatch), the scan enable of
``u_hit_path.arrival_hit[11]`` tied high (1), and the clock gate of
``g_ray[22].u_ray.u_hit_gate`` forced open (47, ``held_hit[59]`` among them).
The check takes about 25 s for both levels.

What the capture test leaves out: one pattern a run, so three quarters of the
flops sit behind a closed clock gate and show only that they hold. ``rst_n``
is held high, so the reset paths are not captured. The simulation has no
delays, so timing is left to the ``capture`` and ``shift`` modes of sign-off.
