Closure of the new outline
==========================

Runs ``route-7`` to ``route-9`` rebuilt both levels on the slice outline that
52% utilization gives (166.104 x 165.78 um) and took the top from a layout
that did not route to one with no router violation, no slew over the limit
in the flow's extraction and the specified clock tree. Slack is the flow's,
at SS for setup and at SS and FF for hold, on the router's extraction.

route-7: the new outline with the old flow
------------------------------------------

The slice routed clean on its first try: setup +35.7 ps, hold +30.2 ps (SS)
and +14.1 ps (FF), 13,877 um2 of cells and macros, 52.2% of the new core.

The top stopped in detailed routing with 124 violations, all of one kind::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_slice3
        bbox = (182.3120, 7.1190) - (182.3520, 7.4070) on Layer M6

The top's own M6 straps in the channels ended 40 nm short of the slices'
abstracts. The new grid of run ``grid-3`` (runs/grid.rst) leaves the
partitions' outlines to the partition grid and has none of them.

route-8: the top's slews, in a scratch build
--------------------------------------------

With the spacing violations cleared (a 0.5 um halo on the partition grid,
not kept), the top routed with 75 pins over 320 ps in the flow's own
extraction, the worst at 483 ps. They were long nets in the spine driven by
small buffers, and six of them ran 368 to 400 um for ends some 100 um apart::

    net4530   over the slices 331.6 um of 368.5 um, 333.7 um of it on M7
    net19717  over the slices 331.6 um of 399.9 um

The global router, short of horizontal tracks at the spine centre (the
congestion map put 85% of the overflow between x = 140 and 200 um), had
taken them up M7 over a slice, along the 6 um strip at the die edge on M4
and M6, and back down. Each variant below was judged at global route and
after the ECO round.

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup (ps)
     - Pins over 320 ps
     - Pins over 260 ps
     - Notes
   * - stock flow, hold-only ECO
     - +55.8
     - 75
     -
     - every net in the spine, six detours
   * - 50 um wire limit at placement, slew-only ECO
     - -69.2
     - 10
     -
     - weak buffers on the slices' scan ports
   * - full ECO round (slews, setup, hold)
     - -7.5
     - 13
     -
     - a second round left 3,181 router violations
   * - slew repair on the global routes (20% margin)
     - +31.0
     - 8
     - 60
     - 2,437 buffers, none over a slice
   * - the same with a full ECO round
     - -104.9
     - 22
     - 65
     - the reroute undid the scan ports
   * - with the new clock tree
     - -47.6
     -
     -
     - the top's registers now clocked 80 ps earlier
   * - edge strips closed, density 0.5
     - +9.5
     - 0
     - 5
     - only the four line-valid nets cross a slice

The scan ports of the eastern slices bound every variant: each crosses some
330 um of spine to the west edge within the 444 ps budget of 40% of the
period that the constraints give the scan ports in every mode. A full ECO
round buffers those nets again for slew with small cells and reroutes them,
which cost setup each time, so the top keeps its hold-only ECO round.

The flow now closes the horizontal layers of the edge strips to the global
router (M4 and M6 fully, M2 to a fifth), where only the box-test port
buffers stand, places the top at a density of 0.5, and runs repair_design
with the 20% margin on the global routes.

route-9: the integrated top
---------------------------

The committed flow with the new clock tree and grid, in the main build::

    slow setup 46.6 hold 28.4
    fast setup 251.5 hold 14.0
    tns max 0.0

No pin is over 320 ps and 9 are over 260 ps in the flow's extraction, the
router left no violation, and 332 um of wire runs over the slices, all of it
the four line-valid nets that the top's event counters read. Flat timing
(``make flat-timing``) on the same layouts:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion max (ps)
     - Skew (ps)
     - Top port registers (ps)
     - Slice port registers (ps)
   * - SS
     - +16.7
     - +28.4
     - 503.3
     - 77.1
     - 32.8
     - 16.3
   * - FF
     - +231.0
     - +7.2
     - 314.7
     - 57.7
     - 18.8
     - 13.7

Every mode reads the same clock figures. The scan flush passed every chain (8
of the slice and 6 of the top, 32 through the slices), and SLVT is 2.54% of
the block's cells.

The trunk first named each net after the buffer driving it, which stopped the
sign-off command's netlist reader (a cell and a net called
``clock_branch_centre``). The nets now end in ``_out`` and the layout is
otherwise the same.

Whole sign-off runs
-------------------

``signoff-slice-2`` ran the sign-off command on the ``route-7`` slice with
the views of the hand-off flow, at commit ``5e749c1`` and with the earlier
virus (``signoff run signoff/traversal_slice.toml -j 8 --record``, 19
minutes)::

    SIGNOFF PASS traversal_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup was +53.2 ps and hold +13.1 ps, the die 27,537 um2 (goal 27,290 to
27,820) and power 41.1 mW. The lock was not compared, because the run stood
in a work tree outside the project's own folder.

``signoff-top-2`` ran the top of ``route-9`` at commit ``20d27e2``, also with
the earlier virus. It was killed by the kernel for memory after 32 minutes,
while a second sign-off run and CI shared the machine, and so gave no
verdict. Every check that had ended passed except electrical and ir, which
failed only because the pending rows for slews and drop no longer matched a
miss::

    FAIL  electrical   19 of 20 items passed, 774 s
            fail pending/slew/*: nothing fails under the pending row node_addresser:electrical:slew/*: remove the row
    PASS  slack        54 of 54 items passed, 777 s
    PASS  power        3 of 3 items passed, 780 s
    PASS  lvs          7 of 7 items passed, 813 s
    FAIL  ir           2 of 3 items passed, 1314 s
            fail pending/drop/*: nothing fails under the pending row node_addresser:ir:drop/*: remove the row

The rows were removed. DRC, clocks, mutants, exceptions, constraints and the
goals did not run to their end in it.

signoff-3: make signoff from a clean clone
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``00a10ec``, with
an empty build folder, the virus of ``bench-3`` and the power window of the
virus run. (The first attempt asked for ``--release --record`` together,
which the command refuses: a release compares with a record written by a run
of its own.) The slice passed every check::

    SIGNOFF PASS traversal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +54.5 ps, hold +12.0 ps, 56.4 mW and the die at 27,537 um2. An
earlier pass of the same run on ``98ba144``, before the slice's M5 straps were
doubled, had failed the slice's drop at 0.82% VDD and 0.80% VSS on the new
virus. The top failed one check::

    FAIL  ir           1 of 2 items passed, 1295 s
            fail drop/VSS: 2.4039 % (at most 1.8), 16.8 mV at load_slew9758 (193.698, 174.15)
    SIGNOFF FAIL node_addresser (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, clocks and DRC among them: setup +42.4 ps and hold
+8.8 ps at FF, no slew over its limit (worst 276 ps), the die at 157,930 um2,
the block's power 290.9 mW. The make run stopped there, before the project's
own checks.

The worst point lay at the spine's south edge beside the crossbars, whose
every bit now turns in every cycle. The spine had M5 pairs every 5.4 um and
light M7 pairs every 10.8 um.

route-10: the top's spine grid
------------------------------

The spine's M5 pairs now repeat every 2.7 um, as in the slice, and its M7
pairs every 5.4 um. The top routed with no router violation at setup +6.1 ps
and hold +9.4 ps at FF in the flow's extraction, with five pins up to 322 ps
and a global-route overflow of 10,419 tracks, all within the adjustment.
Sign-off's power and ir checks on it (``--only power,ir``)::

    PASS  power        3 of 3 items passed, 576 s
    PASS  ir           2 of 2 items passed, 1182 s

read 0.837% on VDD (rebuffer8322 at (197.8, 270.5)) and 1.439% on VSS
(load_slew9757 at (192.0, 174.2)), against 1.8%, with the top's own cells and
SRAMs at 65.6 mW. These figures leave the slices' current out: the build held
no whole run of the slice, only a partial one, so the command counted each
slice at what its timing view states, nothing (its note: "the power of ...
traversal_slice ... is only what Liberty and power.macro_mw state"). The
top's share with the slices' 56.4 mW each is therefore unmeasured on this
grid, and the row for the drop stands in signoff/pending with the 2.40% of
``signoff-3``.

own-3: the project's checks on route-10
---------------------------------------

``make flat-ir``, then ``make flat-timing scan-flush scan-flush-faults
vt-share targets-final`` on the layouts of ``c910fcd``::

    | rail | cell pins | worst drop | of 0.7 V | limit | where | result
    | VDD | 211307 | 9.19 mV | 1.31% | 3.0% | rebuffer1183 (197.5, 270.5) | pass
    | VSS | 211307 | 10.97 mV | 1.57% | 3.0% | load_slew9687 (192.3, 174.2) | pass
    FLAT IR PASS

.. list-table:: Flat timing, every mode alike
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion max (ps)
     - Skew (ps)
     - Top port registers (ps)
     - Slice port registers (ps)
   * - SS
     - +0.3
     - +35.9
     - 506.7
     - 65.5
     - 25.6
     - 17.2
   * - FF
     - +221.0
     - +9.4
     - 318.1
     - 44.5
     - 23.6
     - 13.5

The scan flush passed every chain, both fault copies failed as they should,
SLVT is 2.74% of the block's cells, and both final databases meet their
floorplan targets (slice 52.2%, channels of 6, 10.248 and 6 um). The maps
``ir_vdd_final.png`` and ``ir_vss_final.png`` (2 um a pixel, full scale 21 mV)
peak at the spine's edges beside the crossbars. Flat setup is only +0.3 ps at
SS, against the 20 ps that the closure aimed at, because flat timing reads
both levels' extracted wires together, where sign-off times the top with the
slices' views.

release-1: the slice's release run
----------------------------------

``signoff run signoff/traversal_slice.toml --release -j 4`` on the slice of
``signoff-3``, in a clone of ``90ce2f5`` whose runs/signoff.csv holds that
run's figures::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-4: the whole run of the top on route-10
-----------------------------------------------

``signoff run signoff/node_addresser.toml -j 8 --record`` in the project's
folder at ``c910fcd``, 62 minutes::

    PASS  slack        54 of 54 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  clocks       15 of 15 items passed, 2736 s
    PASS  drc          3 of 3 items passed, 3268 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail traversal_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL node_addresser (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +9.3 ps at SS and hold +9.6 ps at FF, below the 20 ps of setup
aimed at. The slice's GDS is byte for byte the one that ``signoff-3`` and
``release-1`` passed, but this build folder held only a partial run of it,
so levels failed, and power and ir counted the slices at 0 mW as in
``route-10``: its ir pass does not show the top's share. Both stand in
signoff/pending. The run wrote the top's figures to runs/signoff.csv.

ir-10: the top's drop on route-10 with the slices counted
---------------------------------------------------------

``signoff run signoff/node_addresser.toml -j 8 --only power,ir`` on the
layouts of ``route-10``, with each slice given the 56.445 mW of its own
sign-off run (``macro_mw.traversal_slice``, now in the configuration)::

    FAIL  ir           2 of 3 items passed, 758 s
            fail pending/drop/*: nothing fails under the pending row node_addresser:ir:drop/*: remove the row

The two rails passed: VDD at 1.0711% (7.5 mV at output12895, (87.183, 1.62))
and VSS at 1.474% (10.3 mV at load_slew9757, (192.024, 174.15)), against
1.8%. Only the stale pending row failed, and it was removed. The block's power on
the virus window was 291.4 mW.

route-11: hold buffers out of the late paths
--------------------------------------------

The top's worst late paths all began at ``axi_arready`` and ended at the
read-address registers (``u_axi.ar_line``). Each carried two to five hold
buffers that the repair on the global routes had added, 73 to 160 ps at SS::

    axi_arready (in)                           1081.8
    hold23971/Y (BUFx4_ASAP7_75t_R)    40.9    1122.6
    hold23972/Y (BUFx2_ASAP7_75t_R)    32.2    1154.9
    ...
    hold23934/Y, hold23935/Y, hold27283/Y      1481.4
    slack (MET)                                   6.1

On the extracted wires the hold slack behind ``hold23972`` was +58.2 ps at FF
and +108.0 ps at SS, so these buffers were no longer needed. The ECO round now
takes out every hold buffer with under 30 ps of setup slack and over 60 ps of
hold slack at its output, sizes gates for 25 ps of setup without new buffers
(``-skip_buffering``), and then mends hold with that setup margin kept. The
flow was run again from the tree in the project's build folder at
``5d51967``; the stages up to the routed database repeated ``route-10``
exactly (setup +6.2, hold +8.8 ps before the ECO).

.. list-table:: The top's ECO round
   :header-rows: 1

   * - Figure
     - ``route-10``
     - ``route-11``
   * - hold buffers taken out
     - none
     - 33
   * - gates sized for setup
     - none
     - 1 (a threshold swap on the path to ``u_rays.head[2]``)
   * - hold buffers added
     - 291
     - 291
   * - setup, flow's extraction, SS (ps)
     - +6.1
     - +27.4
   * - hold, flow's extraction, FF (ps)
     - +9.4
     - +9.4
   * - router violations
     - 0
     - 0
   * - flat setup, every mode, SS (ps)
     - +0.3
     - +25.6
   * - flat hold, every mode, FF (ps)
     - +9.4
     - +9.4

The worst late path is now ``scan_out[11]`` at +27.4 ps. The tree, the grid and
the slews were not touched: flat insertion (506.7 ps SS, 318.1 ps FF) and
skew (65.5 and 44.5 ps) are those of ``own-3``, and the same five pins stay
between 320.96 and 322.4 ps in the flow's extraction.

signoff-5: both levels signed off in one clean run
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``5d51967``, with
an empty build folder, 69 minutes on 15 cores. The top's final database came
out byte for byte that of ``route-11``. Both levels passed every check of the
sign-off command, and the project's own checks passed after them (exit 0)::

    PASS  slack        54 of 54 items passed, 176 s
    PASS  drc          3 of 3 items passed, 522 s
    SIGNOFF PASS traversal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        54 of 54 items passed, 674 s
    PASS  ir           2 of 2 items passed, 1232 s
            pass drop/VDD: 1.0711 % (at most 1.8), 7.5 mV at output12895 (87.183, 1.62)
            pass drop/VSS: 1.474 % (at most 1.8), 10.3 mV at load_slew9757 (192.024, 174.15)
    PASS  drc          3 of 3 items passed, 1707 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS node_addresser: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures of signoff-5
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup, every mode, SS (ps)
     - +54.5
     - +40.2
   * - hold, every mode, FF (ps)
     - +12.0
     - +9.6
   * - worst slew, SS (ps, limit 320)
     - under the limit
     - 303.4 (``load_slew10212/A``)
   * - power on the virus window (mW)
     - 56.445
     - 291.396
   * - static drop, worse rail (limit)
     - 0.389% (0.6%)
     - 1.474% (1.8%)
   * - die (um2)
     - 27,537
     - 157,931
   * - DRC, LVS
     - clean
     - clean

The top's setup rose from +9.3 ps (``signoff-4``) to +40.2 ps with the ECO of
``route-11``, above the 20 ps aimed at; the top's hold of +9.6 ps and the
slice's +12.0 ps are above the 5 ps aimed at. The project's checks in the same
run::

    | func    | SS     |     24.5 |       0.0 |    35.5 |      0.0 |     506.3 |     384.7 |   64.5 |      24.1 |        16.5 |  50609 | sign-off  | pass
    | func    | FF     |    235.2 |       0.0 |     9.6 |      0.0 |     319.3 |     241.5 |   44.1 |      21.8 |        13.0 |  50609 | sign-off  | pass
    block              211243 cells  RVT 191031  LVT  14424  SLVT   5788  SLVT share  2.74% (4 slices and the top)
    | VDD | 211274 | 9.19 mV | 1.31% | 3.0% | rebuffer1183 (197.5, 270.5) | pass
    | VSS | 211274 | 10.97 mV | 1.57% | 3.0% | load_slew9687 (192.3, 174.2) | pass
    final of traversal_slice: targets met
    final of node_addresser: targets met

Flat timing read sign-off's parasitics here: setup +24.5 ps at SS and hold
+9.6 ps at FF in every mode, insertion 506.3 ps (SS) and 319.3 ps (FF), skew
64.5 and 44.1 ps, port registers within 24.1 ps of the top's mean and 16.5 ps
of each slice's. Capture and shift read as function, shift with a 10 ns period.
The eight benches passed in four states, every scan chain flushed (8 in the
slice, 38 in the top) and both fault copies failed as they should. The maps
``ir_vdd_final.png`` and ``ir_vss_final.png`` are those of this run. The run
wrote both levels' figures to runs/signoff.csv.

release-2: the release runs of both levels
------------------------------------------

``signoff run signoff/LEVEL.toml --release``, the slice first, in the clean
clone of ``signoff-5`` after that run, with its runs/signoff.csv (the record
committed in ``3f8df5b``). No design, constraint or flow file differs from
``5d51967``. The slice took 14 minutes and the top 63::

    PASS  slack        54 of 54 items passed, 148 s
    PASS  drc          3 of 3 items passed, 481 s
    PASS  ir           2 of 2 items passed, 626 s
            pass drop/VDD: 0.35314 % (at most 0.6), 2.47 mV at input4178 (92.907, 1.62)
            pass drop/VSS: 0.38886 % (at most 0.6), 2.72 mV at input4147 (92.097, 1.89)
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        54 of 54 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1638 s
    PASS  drc          3 of 3 items passed, 2221 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS node_addresser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels pass the release bars, with every figure within the record's
tolerance and nothing on the pending list.

signoff-6: make signoff at the release commit
---------------------------------------------

``make signoff`` and then ``make handoff handoff-faults`` in a fresh clone of
``a75159a`` (Release 1.0), with an empty build folder, 78 and 1 minutes. The
run compares its figures with the record of ``signoff-5``::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS node_addresser: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    HANDOFF READ-BACK PASS traversal_slice in 3 s
    HANDOFF READ-BACK PASS node_addresser in 5 s

The top's final database came out byte for byte that of ``signoff-5``, and
every figure of the README repeated: setup +54.5 and +40.2 ps, hold +12.0 and
+9.6 ps, 56.445 and 291.396 mW, drop 0.389% and 1.474%, flat setup +24.5 ps
and hold +9.6 ps, flat drop 1.31% and 1.57%, SLVT 2.74%. The project's own
checks all passed, and the five broken hand-off views failed as they should.
