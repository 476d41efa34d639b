Trial layouts of the 1.0 GHz grade
==================================

Before the first full pass, both levels were synthesized, placed and routed
at 1.000 ns in the working build, four threads a stage, to see where the
grade stands and to set the slice's port budgets. The figures come from the
flow's own reports (placement with ideal clocks, routing with the flow's
extraction), from ``make flat-timing`` and ``make timing-profile`` on the
same layouts. No sign-off run was made on these layouts.

Runs
----

``grade-trial-1`` is Release 1.3's RTL (only ``REVISION`` changed) under the
grade's constraints, commit ``9fbb13b``. The slice's box-test pins were
moved by the pin placer once the slice was synthesized again, which the
top's floorplan refused (``pin bt0_hit_key[0] is not in line with its
slice's pin``), so the slice now places them from Release 1.2's pin file.
``grade-trial-2`` has the grade's three register stages (``705f594``),
placed only. ``grade-trial-3`` adds the slice budgets set from that
placement (``284b009``), ``grade-trial-4`` gives the slice's west-end inputs
3% back (``9fb4e39``).

.. list-table:: Worst slack (ps), flow reports; setup at SS, hold at FF after the ECO stage
   :header-rows: 1

   * - Run
     - Slice placed
     - Slice routed, setup / hold
     - Top placed
     - Top routed, setup / hold
     - Flat, setup / hold
   * - ``grade-trial-1``
     - -24.6
     - +39.9 / +12.6
     - -49.9
     - +25.9 / +13.5
     - +25.9 / +13.5
   * - ``grade-trial-2``
     - +37.3
     -
     - -7.1
     -
     -
   * - ``grade-trial-3``
     - +5.0
     - +7.1 / +6.6
     - -26.0
     - +24.8 / +7.5
     -
   * - ``grade-trial-4``
     - +17.4
     - +19.8 / +13.5
     - -32.8
     - +30.4 / +13.8
     - +5.8 / +13.8

The placed worst of the top is a path that routing repairs every time: the
slices' scan outputs to the west edge (``scan_out[15]`` and
``scan_out[12]``, 400 ps budget, in ``grade-trial-1``, ``-3`` and ``-4``) and
a slice's ``bt_line_valid`` into the ``LINES`` counter at the west end
(``grade-trial-2``). With the three stages the
profile's failing classes are gone at placement: the leaf queue's send path
went from +56.2 to +224.5 ps placed, the delivery lookup's entry from
+54.4 ps (``ret_entry`` to ``bt_line_ray``) to +204.6 ps (``dlv_entry`` to the
match register) and +211.4 ps after it, and the CAM's path into the fill
table's ``freed`` from +20.0 to +37.3 ps.

Budgets
-------

``make partition-budgets`` on ``grade-trial-2`` gave each side's use of every
slice pin, and the specification's Partition budgets table shows the shares
taken from it. At those shares the routed slice of ``grade-trial-3`` kept
+7.1 ps on ``tl_rsp_base`` and ``start_root`` into ``u_control``, because its
clock tree clocks those flops early against the mean arrival that the
budgets count from. At 73% instead of 76% it kept +19.8 ps.

Classes at 1.000 ns
-------------------

``make timing-profile TIMING_PROFILE_RUN=grade-trial-4`` on the
``grade-trial-4`` layouts (flow extraction at both levels) found no failing
endpoint in any view or mode at SS, and no hold miss at FF. Its five worst
classes of each view (func; capture gives the same):

.. list-table:: Worst classes, setup at SS (ps); last column with the path's cells in SLVT
   :header-rows: 1

   * - View
     - Start
     - End
     - Slack
     - SLVT trial
   * - slice
     - ``u_requests`` req_line
     - port ``req_line``
     - +14.9
     - +40.0
   * - slice
     - ``u_bank`` result_src
     - port ``bank_hit_src``
     - +19.3
     - +37.0
   * - slice
     - ``u_requests`` req_slot
     - port ``req_slot``
     - +22.5
     - +32.4
   * - slice
     - port ``start_ray``
     - ``u_control`` alloc_ray
     - +24.6
     - +77.6
   * - slice
     - port ``tl_rsp_base``
     - ``u_control`` answer_base
     - +25.3
     - +76.9
   * - top
     - port ``axi_arready``
     - ``u_axi`` ar_line
     - +28.8
     - +100.9
   * - top
     - ``u_scheduler`` slice_hold
     - ``u_request`` lk_line_high_n
     - +30.4
     - +106.1
   * - top
     - ``u_axi`` ready_delay
     - ``u_request`` lk_line_high_n
     - +31.4
     - +77.6
   * - top
     - ``u_scheduler`` slice_hold
     - ``u_request`` lk_slot_n
     - +37.4
     - +97.6
   * - top
     - ``u_invalidate`` busy_q
     - ``u_request`` lk_slot_n
     - +39.6
     - +63.5
   * - flat
     - port ``axi_arready``
     - ``u_axi`` ar_line
     - +5.8
     - +77.9
   * - flat
     - port ``axi_rdata``
     - ``u_axi`` rdata_q
     - +22.2
     - +124.1
   * - flat
     - port ``axi_arready``
     - ``u_axi`` spare_line
     - +22.9
     - +83.6
   * - flat
     - ``u_scheduler`` slice_hold
     - ``u_request`` lk_line_high_n
     - +30.4
     - +106.1
   * - flat
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_hit_path`` candidate_root
     - +35.8
     - +163.3

The flat worst is the AXI ready input, the one input that drives logic
ahead of its flop. Flat, the port's budget counts from the block's mean
register arrival (486.6 ps), while ``u_axi.ar_line`` is clocked at 397.7 ps,
so the path loses 89 ps to the top's west group sitting early. The top's
clock balance was aimed at the slices' range afterwards (Clock rules and
flat skew at the 1.000 ns grade), which the first full pass carries.

The install select (``u_axi`` ready_delay and ``u_scheduler`` slice_hold into
``lk_line_high_n``) keeps +30.4 to +31.4 ps without a stage, as the plan
says. No class launched by an SRAM is near: the tag SRAM into its own write
keeps +76.5 ps.

.. list-table:: Clock, flat, ``grade-trial-4`` (``make flat-timing``, flow extraction, ps)
   :header-rows: 1

   * - Corner
     - Insertion max
     - Insertion min
     - Skew
     - Top port registers
     - Slice port registers
   * - SS
     - 510.7
     - 389.2
     - 63.1
     - 14.8
     - 16.8
   * - FF
     - 320.5
     - 243.3
     - 42.4
     - 8.4
     - 10.1

Areas at ``grade-trial-4``: slice 13,961 um2 of cells and macros at 52%
utilization, top 122,730 um2 at 79% (the slices counted as macros). Not
measured on the trial layouts: SLVT share, drop, scan, sign-off parasitics
and the bench's figures, which the first full pass gives.
