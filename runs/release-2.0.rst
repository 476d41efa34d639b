Release 2.0 runs
================

Release 2.0 is the 1.0 GHz grade of the block, from the RTL frozen at
``02041c5`` and laid out with the closure steps below. ``signoff-10`` built
and signed off both levels in one clean run and ran every own check;
``release-9`` and ``release-10`` are the release runs on the same layouts.
The first full pass is in ``first-pass.rst``.

signoff-10: make signoff from a clean clone
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``c9c4899``
with an empty build folder, in one piece, from 19:37 to 22:05 (``real
147m47s``). It built the slice to GDS, signed it off, checked its power at
the top, built the top, signed it off, and ran every own check on both
final layouts, with the bench's fault copies beside them. The layout stages
were given back by the tools for inputs that equalled those of the closure
runs (2 minutes for the slice and 6 for the top). The slice's sign-off took
22 minutes, the top's 53, and the own checks with the bench's fault copies
64. Layout ran at four threads a stage (eight for the tree and routing), as
pinned in the Makefile.

::

    SIGNOFF PASS traversal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slice power: measured 63.250 mW at virus load, the top counts 64.000 mW: PASS
    SIGNOFF PASS node_addresser: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's ``frozen`` check passed 4 of 4 (ports, pins, pin order and
outline against Release 1.2's pin file). Both runs wrote their figures to
``runs/signoff.csv``; the slice's equal ``first-pass-2``'s, and the top's
five changed rows are its slack, placed cells and power.

Timing
~~~~~~

Sign-off slack (ps), setup at SS and hold at FF, 1.000 ns, 30 ps and 8 ps
of uncertainty. Func and capture give the same figures, and no endpoint
fails in any mode.

.. list-table::
   :header-rows: 1

   * - View
     - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Worst paths
   * - slice
     - func, capture
     - +27.0
     - 0
     - +11.7
     - setup ``start_ray[8]`` to ``u_control.alloc_ray[8]``, hold
       ``tl_rsp_base[26]`` to ``u_control.answer_base[26]``
   * - slice
     - shift
     - +4,004.7
     - 0
     - +11.7
     -
   * - top, slice views
     - func, capture
     - +52.5
     - 0
     - +10.4
     - setup ``axi_rdata[78]`` to ``u_axi.rdata_q[78]``, hold
       ``u_axi.rdata_q[352]`` to ``u_fill.beat_delay_n[352]``
   * - top, slice views
     - shift
     - +2,276.5
     - 0
     - +10.4
     -
   * - flat, both netlists (``make flat-timing``)
     - func, capture
     - +43.9
     - 0
     - +10.3
     - setup ``u_slice0/g_ray[0].u_ray.busy`` to
       ``u_slice0/u_hit_path.candidate_root``, hold as at the top
   * - flat, both netlists
     - shift
     - +2,298.3
     - 0
     - +10.3
     -

Each level meets the release's 20 ps of setup and 5 ps of hold in every
mode. Flat setup is held by a path inside the slices, 22 cells from a ray
slot's busy flag to the hit path's candidate root; the AXI read data input,
which held it at +7.1 ps in ``first-pass-2``, now stands at +49.7 ps flat.

``make timing-profile TIMING_PROFILE_RUN=signoff-10`` read the same layouts
on the sign-off parasitics; its output is committed as
`release-2.0-profile.rst <release-2.0-profile.rst>`_ (generated). Its
timer reads the slice at +14.7 ps against sign-off's +27.0, as in the first
pass, since it counts the slice's port budgets from another reference
register (Timing profile for a 1.000 ns grade, section Method).

Clock
~~~~~

From ``make flat-timing`` and ``make flat-skew`` on the sign-off
parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion max
     - Insertion min
     - Mean, flops and SRAMs
     - Flat skew
     - Aim (Release 1.0)
     - Top port registers
     - Slice port registers
   * - SS
     - 490.3
     - 391.2
     - 471.9
     - 39.6 (450.7 to 490.3)
     - 64.5, met
     - 13.4
     - 17.3
   * - FF
     - 308.1
     - 241.8
     - 292.5
     - 32.0 (276.2 to 308.1)
     - 44.1, met
     - 9.6
     - 11.4

At SS both ends of the flat skew lie in the slices, whose own spread is
39.6 ps; the top's registers span 451.9 to 488.2 ps. The budgets'
reference, sign-off's mean clock arrival at the top's registers, is
438.9 ps at SS and 271.4 ps at FF. ``make ndr-check`` passed both levels:
no routed place of any ruled net (2 in the slice, 387 at the top) comes
under its rule's width or spacing.

Own checks
~~~~~~~~~~

Every own check passed and every fault copy failed as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL
     - all nine runs BENCH PASS
   * - four-state, final netlists of both levels
     - all nine pass (4,707 to 24,347 cycles, 9 to 15 s each); the copy
       with a register-port gate changed fails the registers run
   * - bench fault copies
     - ``bench-faults: 22 copies, each failing as it should``
   * - scan flush
     - 8 slice and 41 top chains; both fault copies fail on chain 3
   * - scan capture
     - no mismatch; slice 29 patterns, 221 of 221 clock gates captured
       open, all 8,435 gated flops, 9,549 of 10,062 flops compared, 468
       reset flops clocked with the reset asserted; top 103 patterns, 1,131
       of 1,131 gates, all 40,056 gated flops, 48,999 of 51,086 flops, 3,243
       reset flops; 513 and 2,087 flops behind SRAMs left out; the four
       fault copies fail
   * - flat timing and flat skew
     - as above, on sign-off parasitics
   * - SLVT share
     - 2.88% of the block (slice 1.33%, top 6.72%), within 32%
   * - flat drop at 1.25 times
     - virus 1.04% VDD and 1.17% VSS, fill mix 0.72% and 0.77%, envelope
       1.06% VDD and 1.28% VSS, within 3%; the fill mix drops more than the
       virus at 3.5% (VDD) and 3.3% (VSS) of the cells, by up to 2.47 mV;
       both fault copies fail
   * - floorplan targets
     - met at both levels: slice utilization 52.5%, top 78.9%, channels at
       most 12 um, chains of at most 1,258 (slice) and 1,205 (top) flops,
       spares 168 and 276, none used
   * - rule check (``make ndr-check``)
     - both levels pass; the fault copy with a clock wire beside a signal
       on M4 fails
   * - slice power at the top
     - the top counts 64.000 mW against the slice's 63.250 mW; the copy at
       56.925 mW fails

Power, drop and area
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat or block
   * - static IR at virus power (sign-off), limit 0.6% and 1.8%
     - 0.378% VDD, 0.351% VSS
     - 1.209% VDD, 1.080% VSS
     - at 1.25 times, the envelope of the virus and the fill mix: 1.06% VDD,
       1.28% VSS, limit 3% (maps:
       `VDD <ir_vdd_envelope_release_2_0.png>`_,
       `VSS <ir_vss_envelope_release_2_0.png>`_)
   * - power on the virus window (sign-off)
     - 63.25 mW
     - 323.5 mW (slices counted at 64.0 mW each)
     -
   * - SLVT share of placed cells, limit 32%
     - 1.33% (500 of 37,701)
     - 6.72% (4,086 of 60,786)
     - 2.88% (6,086 of 211,590)
   * - utilization, final
     - 52.49% (window 51.5% to 52.5%)
     - 78.9%
     -
   * - die area, um2
     - 27,537 (goal 27,290 to 27,820)
     - 157,931 (at most 160,100)
     -
   * - cells
     - 24,065 logic, 37,701 placed
     - 37,732 logic, 60,786 placed
     - 133,992 logic at all levels
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 99.7%
     -
   * - mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 20 of 20
     -

The top's placed cells fell from 62,011 in ``first-pass-2`` to 60,786, most
of it hold buffers. The block's throughput on hits is 1.000 lines per slice
per cycle (bench run ``hits``), so 4.0 x 10^9 lines a second for four
slices at 1.000 ns.

Pictures: the routed top
(`node_addresser_routed_release_2_0.png <node_addresser_routed_release_2_0.png>`_)
and the placed top
(`node_addresser_placed_release_2_0.png <node_addresser_placed_release_2_0.png>`_);
the slice's layout is that of ``first-pass-2``, whose pictures stand.

Release runs
------------

``abc735c`` adds to ``c9c4899`` the hand-off views under ``views`` with the
sign-off configurations' ``rebuilt`` entries, the record that ``signoff-10``
wrote, and documents. In a clean clone of it the layouts were given back by
the tools (11 minutes), ``make handoff`` wrote and read back the views
(``handoff-7``), and ``signoff run --release -j 12`` ran on each level in
turn, with ``tb/pending`` empty.

::

    release-9:  SIGNOFF PASS traversal_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    release-10: SIGNOFF PASS node_addresser: 32 passed; not applicable: antenna, faults

``release-9`` took 30 minutes and ``release-10`` 56. Both compared
the lock (3 of 3), the committed views (``rebuilt``, 7 of 7) and the record
(32 of 32 at each level). The top's ``levels`` check read the slice's PASS.

CI
--

``ci-15`` ran ``.ci/run`` alone, from a clean clone of the release commit
``6219ae0`` with an empty HOME: ``ci: 5 passed, 0 failed`` in 18 min 34 s,
within the 20 minutes aimed at.

Closure
-------

The first full pass (``first-pass-2``, record ``first-pass.rst``) left
three items short of the grade's aims: the top's setup margin (+11.8 ps at
SS against 20 ps), the flat skew at FF (50.2 ps against 44.1 ps) and the
top's routed clock rule (2 places of one net beside a VSS via stack on M4).
The closure ran as layout runs of the top from global placement on, each
judged by the flow's timer, ``make flat-skew`` and ``make ndr-check`` on
the flow's extraction, and by the sign-off command's slack and electrical
checks alone. The slice's layout did not change.

AXI read inputs
~~~~~~~~~~~~~~~

The worst top path, ``axi_rdata[453]`` into ``u_axi.rdata_q[453]``, held a
port buffer and eight hold buffers (275 ps of its 341 ps at SS), while FF
hold on it had 63 ps in hand::

     550.0 1004.1 v input external delay
      60.3 1066.1 v input10607/Y (BUFx2_ASAP7_75t_R)
      56.4 1122.5 v hold31931/Y (BUFx2_ASAP7_75t_R)
      ...
      38.0 1349.0 v hold32628/Y (BUFx2_ASAP7_75t_R)
                           19.1   slack (MET)        flow timer, SS

The capture clock explained the buffers. The registers of the AXI read
channel share one clock gate, ``u_axi.u_data_gate``. The placer had put the
data registers about 60 um inside their east pins, but the ID, valid and
response registers 230 um away beside their readers, so the gate's tree
spanned 170 um of the spine. Its wire made it 32 ps ahead of the budgets'
reference register at SS and 68 ps behind it at FF, the latest group of the
block at FF (``rid_q`` at 319.8 ps, 15 ps after the slices). Hold at FF then
needed about 80 ps on every data input, and those buffers cost 2.5 times as
much at SS. The ECO round's hold repair had also left most chains with more
slack than they needed: it removed 2,667 hold buffers and put 2,483 back.

Three changes went into one run, ``closure-1`` (``1973a49``):

- The top's global-place step puts every register that an AXI read input
  drives 60 um inside its pin, at the pin's height, and legalizes it there
  (520 registers of 521 ports, 33.4 um moved on average).
- The top's ECO step trims hold buffer chains on paths with under 50 ps of
  setup slack on the extracted wires, one chain at a time, while 15 ps of
  hold slack stays at every corner, and keeps any buffer whose removal
  would leave its driver a reach over 10 um. A trial on the first-pass
  layout with the chains taken all at once had left hold at -33 ps, because
  chains in series share one path's slack, and a trial without the reach
  rule left a port buffer driving 19 fF (158 ps slew).
- The ECO's rule-spacing passes put a routing obstruction over each supply
  shape that a rule net crowds, widened by the rule's spacing less the
  layer's own, while that net and the nets beside the obstruction are routed
  again.

With the compact tree the ECO round's hold repair put in 360 buffers in
place of 2,483, and the trim took out 53 more.

Group balance
~~~~~~~~~~~~~

``closure-1`` met the FF skew aim but moved the SS skew from 42.6 to
51.0 ps on the flow's extraction. The earliest sinks at SS were the east
group's (``u_return.ret_data_n`` at 439.1 ps): the group's middle was
18.4 ps ahead of the slices' middle on the extracted wires, where the tree
stage's global routes had it 6.2 ps ahead. There a second delay stage, which
moved the middle from 488.1 to 511.8 ps against a target of 499.1 ps, had
been taken out again by the rounding rule. The west and centre groups
were within 4 ps on both. ``closure-2`` (``42ae06e``) measures each group
again in the top's ECO step and adds a delay stage by the tree stage's own
rule. The east group took one (middle +5.1 ps); a stage on the west group
would have moved it from -0.5 to +22.9 ps and was taken out again.

Results
~~~~~~~

.. list-table:: Closure runs of the top (flow extraction unless named)
   :header-rows: 1

   * - Figure
     - ``closure-0`` (first-pass layouts)
     - ``closure-1``
     - ``closure-2``
   * - ECO round: hold buffers put in
     - 2,483
     - 360
     - 360
   * - flow timer after the ECO, setup at SS / hold at FF (ps)
     - +19.1 / +13.1
     - +50.2 / +10.8
     - +51.4 / +10.8
   * - sign-off slack alone, setup at SS / hold at FF (ps)
     - +11.8 / +12.9 (``first-pass-2``)
     - +53.6 / +10.4 (``closure-slack-1``)
     - +52.5 / +10.4 (``closure-slack-2``)
   * - flat skew, SS / FF (ps)
     - 42.6 / 45.7
     - 51.0 / 36.6
     - 38.8 / 27.0
   * - flat timing, setup at SS / hold at FF (ps)
     - +7.1 / +13.0 (``first-pass-2``, sign-off parasitics)
     -
     - +35.9 / +10.8
   * - places under the clock rule, top
     - 2
     - 0
     - 0

``closure-0`` is the first-pass layouts built again at ``3049e4a`` (the
tools gave back their results for the unchanged inputs) and measured on the
flow's extraction. The release run (below) repeats ``closure-2``'s layouts.
