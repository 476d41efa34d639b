First full pass of the 1.0 GHz grade
====================================

Both levels of the 1.0 GHz grade were synthesized, laid out to GDS, signed
off whole and checked by the project's own checks, on one commit, with the
RTL as frozen (Specification, section RTL freeze).

Runs
----

``first-pass-1`` ran ``make signoff SIGNOFF_FLAGS="--record -j 12"`` at
``4579db4`` in a clean clone. Its build folder was lost with its machine
before its records were written, so no report of it is kept. The figures
noted from it at the time are the ones below, each of them repeated.

``first-pass-2`` is the pass recorded here: a clean clone of ``04fa2ac``,
whose RTL, constraints, flow and sign-off configurations equal
``4579db4``'s (the commits between change documents, records and one fault
copy of an own bench). It ran the steps of ``make signoff`` with
``--record`` in this order, overlapped where one did not need the other:
synthesis and the slice's layout to GDS and views; the slice's
``signoff run --record -j 8`` beside the top's layout; ``make slice-power
slice-power-faults``; the top's ``signoff run --record -j 12``; then the own
checks (``four-state``, ``four-state-netlist`` and its faults, ``scan-flush``,
``scan-capture`` and their faults, ``flat-timing``, ``flat-skew``,
``vt-share``, ``flat-ir-power``, ``flat-ir`` and its faults,
``targets-final``, ``ndr-check``, ``ndr-check-faults``), with ``make
bench-faults`` beside the first steps. The layout stages took 6 minutes,
since their inputs equalled ``first-pass-1``'s and the tools gave back the
same results; the slice's sign-off took 15 minutes, the top's 31, the own
checks 26. Layout ran at four threads a stage (eight for the tree and
routing), as pinned in the Makefile.

``make timing-profile TIMING_PROFILE_RUN=first-pass-2`` then read the same
layouts on the sign-off parasitics; its output is committed as
`first-pass-profile.rst <first-pass-profile.rst>`_ (generated). The pictures
are ``make placed-picture-LEVEL`` and ``make routed-picture-LEVEL``.

Verdicts
--------

::

    SIGNOFF PASS traversal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS node_addresser: 30 passed; not applicable: antenna, rebuilt, faults, record
    slice power: measured 63.250 mW at virus load, the top counts 64.000 mW: PASS

The top's ``frozen`` check passed 4 of 4 (ports, pins, pin order and outline
against Release 1.2's pin file), and its ``levels`` check read the slice's
PASS. The pending list held only the lock's ``*`` row, under which nothing
failed. Every own check passed but ``ndr-check`` at the top (below); every
fault copy failed as it should (22 of the bench, the four-state netlist's,
scan flush's two, scan capture's four, flat IR's two, slice power's, the
rule check's).

Timing
------

Sign-off slack (ps), setup at SS, hold at FF, 1.000 ns, 30 ps and 8 ps of
uncertainty; func and capture give the same figures.

.. list-table::
   :header-rows: 1

   * - View
     - Setup WNS
     - Setup TNS
     - Worst setup path
     - Hold WNS
     - Worst hold path
   * - slice (sign-off)
     - +27.0
     - 0
     - ``start_ray[8]`` to ``u_control.alloc_ray[8]``
     - +11.7
     - ``tl_rsp_base[26]`` to ``u_control.answer_base[26]``
   * - top (sign-off, slice views)
     - +11.8
     - 0
     - ``axi_rdata[453]`` to ``u_axi.rdata_q[453]``
     - +12.9
     - ``u_return.ret_data_n[1179]`` to ``u_return.ret_data_n[2033]`` (scan)
   * - flat (``make flat-timing``)
     - +7.1
     - 0
     - into ``u_table.entry[7].entry_line[2]``
     - +13.0
     -
   * - shift mode (sign-off)
     - +4,004.7 slice, +2,786.5 top
     - 0
     -
     - +11.7 slice, +12.9 top
     -

No endpoint fails in any view or mode, so the failing endpoints by path
class are none. The worst classes, in the profile's form, are in the
generated profile. Its timer reads the slice at +14.7 ps and the top at
+13.3 ps (against sign-off's +27.0 and +11.8), since it counts the slice's
port budgets from another reference register (Timing profile for a 1.000 ns
grade, section Method). Its five worst classes at SS:

- slice: ``u_requests`` req_line to port ``req_line`` (+14.7), ``u_bank``
  result_src to ``bank_hit_src`` (+20.3), req_slot to ``req_slot`` (+22.8),
  port ``start_ray`` to ``u_control`` alloc_ray (+27.0), ``tl_rsp_base`` to
  answer_base.
- top and flat: port ``axi_rdata`` to ``u_axi`` rdata_q, port
  ``axi_arready`` to ``u_axi`` ar_line, the parks counter
  (``u_registers.u_parks``, 28 cells), port ``axi_rvalid`` to rvalid_q, and
  the request credits into the slices' bank credits.

The release aims at 20 ps of setup and 5 ps of hold at each level in every
mode. The slice meets both, the top's hold too; the top's setup (+11.8 ps)
does not. Its worst path is the AXI read data input, whose 550 ps budget
leaves 450 ps for the wire and buffers to the port's input flop.

Clock
-----

From ``make flat-timing`` and ``make flat-skew`` on the sign-off
parasitics (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion max
     - Insertion min
     - Flat skew
     - Aim (Release 1.0)
     - Top port registers
     - Slice port registers
     - Top's mean register arrival
   * - SS
     - 490.2
     - 387.8
     - 43.0 (447.2 to 490.2)
     - 64.5, met
     - 23.6
     - 17.3
     - 434.3
   * - FF
     - 322.9
     - 237.5
     - 50.2 (272.7 to 322.9)
     - 44.1, missed by 6.1
     - 32.6
     - 11.4
     - 270.7

Port registers lie within 50 ps of their level's mean at both corners. The
top's mean register arrival, which the partners' port registers match, is
434.3 ps at SS (sign-off's clock arrival 434.4 ps) and 270.7 ps at FF.

Non-default rules
-----------------

``make ndr-check`` passed the slice (2 ruled nets, no place under the rule)
and failed the top in 2 places of its 387 ruled nets:

::

    places under the rule's spacing: 2 (by layer: M4 2; by other shape: special 2)
      _14197_ to VSS (special) on M4 at (53.060, 193.617): 0.030 um, rule 0.048 um, 0.014 um from its pin, 0.000 um from the other's
      _14197_ to VSS (special) on M4 at (53.063, 193.617): 0.030 um, rule 0.048 um, 0.017 um from its pin, 0.000 um from the other's

``_14197_`` is the gated clock of ``u_dispatch.done_slot[7]`` from its
clock gate to the root buffer ``clkbuf_0__14197_``. Its via stack down to the
buffer's input lands on M4 beside a VSS strap. The ECO stage's rule repair
found it in each of its three passes (6, 1 and 1 nets) and routed it again,
and the router put it back, since it keeps a rule's spacing to other signal
wires but not to supply straps. The stage stops after three passes, so the
place stays. A fix in the flow (a keep-out beside the strap while the net is
routed again, or the buffer moved off the strap) needs the top laid out and
signed off again; it is open.

Power, drop and area
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat or block
   * - static IR at virus power (sign-off), limit 0.6% and 1.8%
     - 0.378% VDD, 0.351% VSS
     - 1.210% VDD, 1.081% VSS
     - at 1.25 times, the envelope of the virus and the fill mix: 1.05% VDD,
       1.31% VSS (virus 1.04% and 1.21%, fill mix 0.66% and 0.77%), limit 3%
   * - power on the virus window (sign-off)
     - 63.25 mW
     - 323.3 mW (slices counted at 64.0 mW each)
     -
   * - SLVT share of placed cells, limit 32%
     - 1.33% (500 of 37,701)
     - 6.40% (3,968 of 62,011)
     - 2.80% (5,968 of 212,815)
   * - utilization, final
     - 52.49% (window 51.5% to 52.5%)
     - 79.0%
     -
   * - die area, um2
     - 27,537 (goal 27,290 to 27,820)
     - 157,931 (at most 160,100)
     -
   * - cells
     - 24,065 logic, 37,701 placed
     - 37,732 logic, 62,011 placed
     - 133,992 at all levels
   * - scan chains
     - 8 of at most 1,258 flops
     - 9 of at most 1,205 flops
     -

The flat IR maps of the envelope are `VDD <ir_vdd_envelope_first_pass.png>`_
and `VSS <ir_vss_envelope_first_pass.png>`_ (``make flat-ir``, SRAMs at the
grade's estimates). The slice's utilization is 52.49% against the 52% that
set the outline: the outline is unchanged and the rise from the 51.9% of
Release 1.3 came with the grade's register stages and the repair at
1.000 ns; it stays inside the floorplan target's window.

Function and throughput
-----------------------

From the sign-off runs' benches (the kept testbench): hit to line 10
cycles (at most 12), 1.000 lines per slice per cycle on hits (at least
0.99), 0.782 on random banks, virus bank duty 1.000 with every return bit
turning every cycle, fill mix R duty 0.333. The fill runs' bank-duty figures
assume a bank read 4 cycles before its line and 5 before its AR, and the
third CAM cycle puts the AR one cycle later, so those figures are a cycle
off at the AR's marks; no goal reads them. Coverage: slice 100% lines and
branches, top 100% lines and 99.7% branches (the ``else`` at
``rtl/top_miss_response.v`` line 51). Mutants: slice 29 of 30 and 17 of
20 in control, top 28 of 30 and 20 of 20. The surviving mutant in the
grade's new logic is ``delivery`` stuck at 1 in ``delivery & first_found``
(``rtl/slice_return.v``, line 114), which the delivery bench's fault copy
``delivery_unqualified`` kills (``make own-tests-faults``); the kept
testbench cannot change before the release. The other survivors are those
of Release 1.3: the leaf tag compare and the start gate (killed formally by
``make leaf-tag`` and ``make start-gate``), the buffered hit candidate's
reload, and at the top two round-robin starting points.

Scan and four-state
-------------------

Scan flush passed every chain of both levels, scan capture found no mismatch
(every clock gate captured open), and the four-state runs passed on the RTL
and on both final netlists.

Pictures
--------

Placed: `slice <traversal_slice_placed_first_pass.png>`_,
`top <node_addresser_placed_first_pass.png>`_. Routed, without the supply
meshes: `slice <traversal_slice_routed_first_pass.png>`_,
`top <node_addresser_routed_first_pass.png>`_.

Open after the pass
-------------------

- The top's setup margin, +11.8 ps against the 20 ps aimed at.
- The flat skew at FF, 50.2 ps against the aim of 44.1 ps.
- The top's ndr check, 2 places of one net beside a VSS strap on M4.
- The surviving mutant in the delivery logic, listed until the release.

None of these calls for an RTL change: the first three are in the layout,
and the mutant has its test in an own bench.
