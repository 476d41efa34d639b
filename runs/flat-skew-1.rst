Flat clock skew at Release 1.1
==============================

The flat skew is the spread of the late clock arrivals over every flop and
SRAM clock pin of the block, in the four slice copies and the top together.
It rose from 64.5 to 82.7 ps at SS and from 44.1 to 66.0 ps at FF between
``signoff-5`` (``5d51967``) and ``signoff-7`` (``133c750``), both within the
100 ps of the specification. ``make flat-skew`` lists every sink with its
arrival, level, region, depth below the clock port and kind, and compares
two runs sink by sink. The runs of this record, ``flat-skew-1``, used it
from the working tree after ``c9f2401``, in func mode, in which flat timing
gives the same arrivals as in the other two modes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Layouts
     - Parasitics
     - Flat skew, SS and FF (ps)
   * - ``flat-skew-1``
     - ``signoff-7``, from the clean clone of ``133c750`` and its build
     - sign-off
     - 82.7, 66.0
   * - ``flat-skew-1``
     - ``signoff-7``
     - extracted
     - 78.8, 63.8
   * - ``flat-skew-1``
     - ``5d51967`` built again from synthesis, both levels
     - extracted
     - 65.5, 44.5
   * - ``skew-trial-0``
     - the top from ``signoff-7``'s detailed placement, flow as released
     - extracted
     - 78.8, 63.8
   * - ``skew-trial-1``
     - as ``skew-trial-0``, the balance loop rounding up
     - extracted
     - 55.7, 49.5
   * - ``skew-trial-2``
     - as ``skew-trial-1`` on the ``5d51967`` placement
     - extracted
     - 75.6, 51.4
   * - ``skew-trial-3``
     - as ``skew-trial-0``, the west group aimed 22 ps later
     - extracted
     - 56.6, 50.8
   * - ``skew-trial-4``
     - as ``skew-trial-3`` on the ``5d51967`` placement
     - extracted
     - 61.0, 48.0

Every layout ran on four threads. ``skew-trial-0`` wrote a final DEF of the
top identical byte for byte to that of ``signoff-7``, which was routed on
eight, so the thread count does not change a layout. The ``5d51967``
databases of ``signoff-5`` were not at hand, so the rebuild stands in for
them. Its flat timing on the flow's extraction repeats every figure of
``route-11``, the top's ECO run at the same commit (setup +25.6 ps, hold
+9.4 ps, insertion 506.7 and 318.1 ps, skew 65.5 and 44.5 ps), but it was
not compared with ``signoff-5``'s databases. Only ``signoff-7`` has sign-off
parasitics, so the comparisons below are on the flow's extraction at both
levels, which reads 3.9 ps (SS) and 2.2 ps (FF) less skew than sign-off's on
``signoff-7``.

Where the ends are
------------------

The early end is the top's west group in both runs. The late end is in the
slices, except at FF in the rebuild, where the top's centre group
(``u_cam``, 318.1 ps) sets it. At SS in ``signoff-7`` all twenty earliest
sinks are the data flops of one request crossbar slot behind its clock gate
(``u_request.slice[1].bank[0].u_queue.slot[0]``, 10 cells deep, west of the
die centre at about (110, 208) um). Fifteen of the twenty latest are data
SRAM clock pins (``u_bank.g_data[0..3]``) of all four copies, and the other
five are flops of slice 3. FF has the same slot at the early end and 14 data
SRAMs among the latest::

    func SS: skew 82.7 ps over 50697 sinks, late arrivals 422.3 to 504.9 ps
    parasitics: traversal_slice sign-off, node_addresser sign-off
    skew top only               56.5 ps (422.3 to 478.8)
    skew slices only            52.4 ps (452.5 to 504.9)
    skew without spare flops    82.7 ps (422.3 to 504.9)
    skew without SRAMs          71.7 ps (422.3 to 494.0)
      422.3   367.5  top      flop  u_request      10/1  ( 108.5,  208.0)  u_request.slice[1].bank[0].u_queue.slot[0].data[31]$_DFF_P_/CLK
      504.9   439.2  u_slice3 macro u_bank         10/0  ( 200.6,   74.8)  u_slice3/u_bank.g_data[3].u_data.u_macro/clk

In the ``5d51967`` rebuild the earliest at SS are counters of the register
block (``u_registers``, west group, 441.2 ps) and the latest are the gated
flops of ``g_ray[15]`` in slices 1 and 3 (506.7 ps, 12 cells deep). The late
arrivals of the flops, spare flops and SRAMs at SS fall into these 10 ps
bins:

.. list-table:: Late arrivals at SS by 10 ps bin, extracted
   :header-rows: 1

   * - From (ps)
     - ``5d51967``, top
     - ``5d51967``, slices
     - ``signoff-7``, top
     - ``signoff-7``, slices
   * - 420
     - 0
     - 0
     - 131
     - 0
   * - 430
     - 0
     - 0
     - 1,904
     - 0
   * - 440
     - 878
     - 0
     - 1,664
     - 56
   * - 450
     - 1,361
     - 0
     - 2,949
     - 4,704
   * - 460
     - 2,397
     - 2,165
     - 2,844
     - 11,561
   * - 470
     - 4,410
     - 16,278
     - 1,341
     - 20,201
   * - 480
     - 1,377
     - 15,694
     - 0
     - 3,281
   * - 490
     - 378
     - 5,030
     - 0
     - 58
   * - 500
     - 8
     - 633
     - 0
     - 3

Cause
-----

The top balances its three sink groups against the slices at the tree stage,
on placement estimates. A delay stage goes in ahead of a group's tap while
the group's mean arrival is more than half a stage under the slices'
registers, which it takes from the slice view. In ``signoff-7`` the west
group was 9.0 ps under (451.9 against 460.9 ps), so it got no stage, where
in ``5d51967`` every group got one. A stage is worth 21.5 ps at SS and 13.1
ps at FF on the routed tree (57.9 ps from the west repeater to the tap's
output with it, 36.4 ps without). Routing then moves the west group further.
Against the slices it lands 22.1 ps earlier than the estimate showed in
``signoff-7`` and 26.5 ps earlier in ``5d51967``, while the centre and east
groups land within 5.2 ps of theirs. The west group's flops thus moved from
a mean of 457.1 to 439.0 ps at SS, and the early end from 441.2 to 422.5 ps.
The earliest slot sits two buffers below the west tap instead of three, so
its flops moved 42.3 ps (464.8 to 422.5 ps), 24.8 ps at the tap and the rest
in the tap's tree. The comparison of the two runs at SS, sink by sink and by
branch (mean, then shift)::

    matched 51736 sinks, 88 only here, 0 only in the reference
    only here: 24 top spare, 64 slice spare
      slice flop                          39772   -39.8   -11.2    22.0
      slice macro                            28   -20.3    -1.0    13.4
      top flop                            10806   -46.7   -15.4    11.1
      clock_tap_centre flop               474.6 ( 3575)  456.3 ( 3574)   -18.3
      clock_tap_east flop                 478.2 ( 3602)  468.3 ( 3598)   -10.0
      clock_tap_west flop                 457.1 ( 3629)  439.0 ( 3634)   -18.1

The late end came down only 5.4 ps. The new slice tree clocks the
``g_ray[15]`` flops 20.8 ps earlier, but the data SRAMs became the latest
sinks. The flow hangs each SRAM on a copy of the nearest leaf buffer, placed
at the SRAM pin and fed from that leaf's parent net. In ``signoff-7`` the
parent of ``g_data[3]`` is ``clknet_4_0__f_clk``, driven 126.6 um from the
copy, against 80.4 um for ``clknet_leaf_15_clk`` before, and the copy's
stage takes 83.6 ps at SS instead of 62.3 ps. The slices' own spread rose
from 46.0 to 53.7 ps at SS and from 27.7 to 45.2 ps at FF, and at FF it
alone exceeds ``signoff-5``'s whole skew.

The other suspects were measured and ruled out. The spare flops are at
neither end, and the skew without them is the same at both corners: the top's
24 sit between 431.9 and 473.3 ps and the slices' 16 a copy between 451.8
and 476.7 ps at SS. The slice view's latency moved the top's target by only
2.3 ps (463.2 to 460.9 ps). The top's three SRAMs are at neither end, and no
buffer level was added. The top's own spread fell from 63.5 to 56.1 ps at
SS. How much of the change to the trees the spare flops caused, as new
leaves, rather than the rest of the new placement, was not separated.

.. list-table:: ``signoff-5`` against ``signoff-7`` (func, extracted, the rebuild for ``signoff-5`` below the first row)
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-7``
   * - flat skew SS, FF, sign-off parasitics
     - 64.5, 44.1 ps
     - 82.7, 66.0 ps
   * - flat skew SS, FF
     - 65.5, 44.5 ps
     - 78.8, 63.8 ps
   * - late arrivals SS
     - 441.2 to 506.7 ps
     - 422.5 to 501.3 ps
   * - late arrivals FF
     - 273.6 to 318.1 ps
     - 255.9 to 319.7 ps
   * - earliest sinks (SS)
     - top, west, ``u_registers`` counters
     - top, west, gated request slot
   * - latest sinks (SS)
     - slices, gated ``g_ray[15]`` flops
     - slices, data SRAMs
   * - spread within the top, SS and FF
     - 63.5, 44.5 ps
     - 56.1, 50.9 ps
   * - spread within the slices, SS and FF
     - 46.0, 27.7 ps
     - 53.7, 45.2 ps
   * - delay stages, west, centre, east
     - 1, 1, 1
     - 0, 1, 0
   * - tree-stage estimate of the groups, and the target (SS)
     - 465.5, 458.5, 454.9; 463.2 ps
     - 451.9, 451.5, 454.3; 460.9 ps
   * - mean of the groups' flops, and of the slices' (SS)
     - 457.1, 474.6, 478.2; 481.3 ps
     - 439.0, 456.3, 468.3; 470.1 ps
   * - ``g_data[3]`` copy stage in slice 1 (SS)
     - 62.3 ps, 80.4 um from its feed
     - 83.6 ps, 126.6 um from its feed
   * - spare flops
     - none
     - 24 at the top, 16 in each slice

Fix
---

The top's next full layout from the Release 1.1 placement should have one
delay stage ahead of the west tap, where the balance step now puts none, and
keep the centre and east groups as they are. A per-group offset in the top's
settings that aims the west group 22 ps (one stage) later than the slices'
target in the balance step of its clock script does that
(``skew-trial-3``): flat skew 56.6 ps at SS and 50.8 ps at FF, against 78.8
and 63.8 ps for the same placement with the flow as released. Its flat
timing passes on the flow's extraction (setup +25.6 ps at SS, hold +13.9 ps
at FF, port registers of the top and the slices within 10.5 and 17.9 ps at
SS), and the top's own spread falls to 35.1 ps at SS.

The offset is a figure of this placement and not a rule for every one. On
the ``5d51967`` placement it gives the west group a second stage, and 61.0
and 48.0 ps against 65.5 and 44.5 ps (``skew-trial-4``). Rounding every
group up to the target helps on ``signoff-7``'s placement (``skew-trial-1``,
55.7 and 49.5 ps) but gives 75.6 and 51.4 ps on ``5d51967``'s
(``skew-trial-2``). The stages must therefore be checked with ``make
flat-skew`` after every full layout of the top. Deciding them on the global
routes rather than on the placement estimate may reduce the west group's
error, but that was not tried. The Clock tree section of the specification
states the half-stage rule and would follow the change.

The rest of the rise at FF is the slices' own spread (45.2 ps), of which
the data SRAMs take 8.3 ps above the slices' flops. Only a new slice layout
can take that back, with the data SRAMs fed nearer their leaf or from a
leaf of their own. The Release 1.1 trees stay as they are.

Not checked
-----------

- The trial layouts were not signed off. The ECO summaries of
  ``skew-trial-1`` to ``skew-trial-4`` list 5, 3, 8 and 13 pins over the
  320 ps slew limit on the flow's extraction (worst 391 ps in
  ``skew-trial-3``, 472 ps in ``skew-trial-4``), where ``skew-trial-0``
  lists none and the ``5d51967`` rebuild five, so the next full layout
  must close its slews again.
- The rebuild of ``5d51967`` was not compared with ``signoff-5``'s own
  databases, and has no sign-off parasitics.
- The share of the spare flops and of the nine top chains in the new
  trees was not separated, because no layout without them was built.
- Only func mode was analysed, and the early arrivals (hold) are listed in
  the reports but their changes were not studied.
- The fix for the slices' SRAM feed was not tried.
