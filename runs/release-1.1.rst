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

fill-ir-1: the drop under fill traffic
--------------------------------------

The virus has no misses, so the east end of the spine never switched at its
worst in a drop analysis. The new bench run ``fill_virus`` puts every ray of
every slice on chains of lines that miss, with a zero-latency L1 and the
virus's window length. Scratch mixes with 5 to 24 missing rays a slice gave
R duties of 0.116 to 0.323, and ``axi_rready`` never rose above one cycle in
three, so the R duty reaches its limit only with every ray missing. In the
``fill_virus`` window the L1 offered a beat in every cycle and the block took
1,000 beats in 3,000 cycles. A scratch copy of the testbench that counted
the fill buffer's port saw 1,000 writes and 1,000 reads in the window. That
copy is not kept, because the project's testbench does not reach inside the
block. The run passes in the sign-off command's bench check and in the
four-state simulator, and leaves every other run's figures as they were.

The sign-off command gave each level's power under each workload on the
route-12 layouts (``--only power``, ``-D workload=...``, 5.5 to 6.5 minutes
a run):

.. list-table:: Power over each run's window (typical corner)
   :header-rows: 1

   * - Level
     - Workload
     - Power (mW)
     - Cells (mW)
   * - slice
     - ``virus``
     - 57.30
     - 39.50
   * - slice
     - ``fill_virus``
     - 40.68
     - 22.88
   * - top
     - ``virus``
     - 293.05
     - 57.25
   * - top
     - ``fill_virus``
     - 262.21
     - 26.41

The top's figures count each slice at the configuration's figure under both
workloads. ``make flat-ir`` then analysed the flat layout at 1.25 times each
workload's power. The fill and AXI region is the box from the 2nd to the
98th percentile of the outlines of the top's ``u_axi`` and ``u_fill`` cells
on each axis, widened to hold both fill-buffer SRAMs, (217.4, 195.2) to
(347.1, 253.5) um::

    fill_virus against virus on VDD: block 4.42 against 8.83 mV, region 4.42 against 6.96 mV, 4.2% of 210752 cells drop more, by up to 1.80 mV at rebuffer7672 (282.5, 210.1): exceeds the virus
    fill_virus against virus on VSS: block 5.08 against 9.71 mV, region 5.08 against 8.64 mV, 4.1% of 210752 cells drop more, by up to 1.68 mV at rebuffer8538 (283.0, 215.2): exceeds the virus

The fill mix draws well under half the virus's cell power, so its worst
drop over the block and in the region stays below the virus's. It exceeds
the virus's drop at 8,832 cells on VDD and 8,589 on VSS, some 7,400 of them
in the region, most beside ``u_fill_lo`` at x = 282 um, where the drop rises
from 2.24 to 4.04 mV on VDD. The sign-off command's own drop check at the
top (``--only power,ir``) agreed: 1.068% and 0.882% under the fill mix
against 1.081% and 1.223% under the virus, with rises of up to 1.51 mV in
the region.

Because the fill mix's drop exceeds the virus's at some cells, the
specification now defines the power virus as the worse of the two runs at
each cell. ``make flat-ir`` analyses the per-cell envelope as well, which on
route-12 read 9.07 mV (1.30%) on VDD and 9.96 mV (1.42%) on VSS, against a
3% limit, and ``make signoff`` runs the sign-off command's power and drop
checks of each level under ``fill_virus`` beside the whole run under
``virus``. ``make flat-ir-faults`` saw the analysis fail on a scaled and on a
missing fill-mix table.

What this leaves out: the SRAMs draw fixed estimates under both workloads,
so the fill-buffer SRAMs count as busy under the virus too, and the rise at
the east end is understated. Each slice copy draws its own run's table,
which sees the fill mix from slice 0. Glitch power is left out, as in the
sign-off runs.

signoff-7: make signoff from a clean checkout
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``133c750``
with its own empty build folder. It built both levels from synthesis to GDS
and gave SIGNOFF PASS at both::

    SIGNOFF PASS traversal_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    slice power: measured 57.300 mW at virus load, the top counts 57.300 mW: PASS
    slice_power_low: fails as it should (slice power: measured 57.300 mW at virus load, the top counts 51.570 mW: FAIL)
    SIGNOFF PASS node_addresser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone had no copy of the locked limits beside it, so the lock check had
nothing to compare; ``signoff lock`` passes in the working checkout, and the
release runs below compare it. Every project check passed after the two
runs: the four-state runs (nine, ``fill_virus`` among them), the scan flush
(8 and 41 chains) and its faults, the scan capture (no mismatch, the same
figures as ``capture-1``) and its three faults, flat timing, the SLVT share,
the power and drop checks of both levels under ``fill_virus``, the flat drop
and its faults, and the floorplan targets on both final databases. The run
took 1 h 54 min on 15 cores, CI running beside it for its first 18 minutes,
with 16 GB at its peak.

.. list-table:: signoff-7 against signoff-5
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-7``
   * - slice setup, hold
     - +54.5 ps, +12.0 ps
     - +72.2 ps, +13.4 ps
   * - top setup, hold
     - +40.2 ps, +9.6 ps
     - +34.4 ps, +13.7 ps
   * - shift setup with ``scan_en`` free, slice and top (SS)
     - not timed
     - +4.70 ns, +2.38 ns
   * - flat setup (SS), hold (FF)
     - +24.5 ps, +9.6 ps
     - +20.7 ps, +9.9 ps
   * - flat insertion (SS, FF)
     - 506.3 ps, 319.3 ps
     - 504.9 ps, 324.4 ps
   * - flat skew (SS, FF)
     - 64.5 ps, 44.1 ps
     - 82.7 ps, 66.0 ps
   * - port registers, top and slice (SS)
     - 24.1 ps, 16.5 ps
     - 23.7 ps, 16.5 ps
   * - worst top slew (SS)
     - 303.4 ps
     - 279.3 ps
   * - slice power at virus load
     - 56.445 mW
     - 57.300 mW
   * - top power (sign-off)
     - 291.4 mW
     - 293.0 mW
   * - slice drop, VDD and VSS
     - 0.353%, 0.389%
     - 0.320%, 0.352%
   * - top drop, VDD and VSS
     - 1.071%, 1.474%
     - 1.081%, 1.223%
   * - fill mix drop, slice and top (VDD, VSS)
     - not run
     - 0.266%, 0.263%; 1.068%, 0.882%
   * - flat drop at 1.25 times, VDD and VSS
     - 1.31%, 1.57% (virus)
     - 1.30%, 1.42% (power virus)
   * - SLVT share of the block
     - 2.74%
     - 2.94%
   * - top synthesis cells
     - 37,075
     - 36,912
   * - slice utilization, final
     - 52.2%
     - 52.2%

Flat skew rose by some 20 ps at both corners with the new placement and
tree, while the port registers stayed within 24.6 ps of their means. It
stays within 100 ps, and its cause was not investigated. The maps of the power virus
(``ir_vdd_envelope.png``, ``ir_vss_envelope.png``) and of the fill mix
(``ir_vdd_fill_virus.png``, ``ir_vss_fill_virus.png``) come from this run,
on one scale of 0 to 21 mV (3% of 0.7 V) with each rail's bumps as white
squares and the fill and AXI region outlined.

release-3 and handoff-4
-----------------------

``signoff run --release`` ran on each level in the same clone after
``signoff-7``, the slice first, with the locked limits beside it and the
record of ``signoff-7``::

    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS node_addresser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both compared the lock (2 of 2) and the record (32 of 32 figures within
tolerance). The slice's run took 19 min and the top's 48 min. ``make handoff
handoff-faults`` then wrote both levels' views from the same layouts and read
them back::

    HANDOFF READ-BACK PASS traversal_slice in 2 s
    HANDOFF READ-BACK PASS node_addresser in 4 s

and each of the five broken views failed as it should. The pictures of the
routed levels in runs/ come from these layouts.
