Timing profile for a 1.000 ns grade
===================================

The Release 1.3 layouts of ``traversal_slice`` and ``node_addresser`` sign
off at 1.111 ns. This run, ``timing-profile-1``, times the same layouts at
SS at that period and at 1.000 ns, to show which paths a faster grade would
have to close and by what means. It ran ``make timing-profile`` on commit
``1cdbe5a`` with the profile's own scripts in the working tree, on the
layouts, views and sign-off parasitics of Release 1.3 that the build held
(not rebuilt for the run, and the commits since the layout change only the
bench). Each session ran on one thread, three side by side, and the whole
run took 81 s.

Method
------

Three views are timed, each in func and capture mode: the slice alone, the
top with the slice's slow timing view in each of the four places, and the
flat design with both netlists (the four copies as ``u_slice0`` to
``u_slice3``, each with the slice's parasitics), as the flat timing check
reads it. At 1.111 ns the sign-off SDC is read as committed. At 1.000 ns a
copy of the constraints is written into the build folder at run time, with
the clock at 1,000 ps and each port budget kept at its share of 1,111 ps to
the nearest percent. Uncertainty, derates, drivers and loads stay as they
are, and the scan budgets, given as a share of the period, scale
themselves.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Level
     - Ports
     - At 1.111 ns
     - Share
     - At 1.000 ns
   * - top
     - box-test units
     - 445
     - 40%
     - 400
   * - top
     - dispatcher and primitive unit
     - 500
     - 45%
     - 450
   * - top
     - register port and reset
     - 555
     - 50%
     - 500
   * - top
     - AXI
     - 610
     - 55%
     - 550
   * - slice
     - ``bt_*``
     - 445
     - 40%
     - 400
   * - slice
     - ``req_*`` (edges 4 to 5)
     - 830
     - 75%
     - 750
   * - slice
     - ``bank_hit_*``, ``miss_*``, ``bank_*``
     - 780
     - 70%
     - 700
   * - slice
     - ``lk_*``, ``ret_*``
     - 300
     - 27%
     - 270
   * - slice
     - other inputs
     - 400
     - 36%
     - 360
   * - slice
     - other outputs
     - 680
     - 61%
     - 610

Rounding to whole percents moves the slice's 830, 780 and 680 ps budgets
3, 2 and 2 ps from an exact scaling.

A path class is a start and an end, each named by its unit and register
with bit and array indices stripped. The four slice copies count as one
class, and so do the box-test and primitive ports of the four slices
(``bt*_``). Paths are read worst first, three to an endpoint and 4,000 in
all, and each class is listed by its worst path. The worst classes that an
SRAM launches are listed beside the ten (rows S1 to S3). The classes of the
1.111 ns list are then found again at 1.000 ns, both as the class's own
worst path there and as the path between the same two pins.

The columns are as follows. Cells between counts the cells from the
launching register to the capturing one. Cell delay is the sum of the
cell arcs, the launching clock-to-output or SRAM access included, and a
driver's delay into a long net counts as cell delay. Wire delay is the sum
of the net arcs. Skew is the capture clock latency less the launch latency,
each as timed (late launch, early capture, with the derates), and the
reconvergence credit (up to 63 ps) comes on top. For a port the latency is
that of the register against whose mean arrival the budgets count. In the
top view a slice pin has the latency of the slice's clock pin, and the
slice's own tree lies inside the view's arcs, so a slice start shows a long
launch arc and a slice end a large setup. The SRAM access is the macro's
clock-to-output with the 10% margin of its typical-only view. The last
column is a trial at 1.000 ns: every cell between the two registers that is
not SLVT is replaced by its SLVT twin, the same pins are timed again, and
the cells are put back (the restored slack is checked against the first).
It changes no placement, size or wire, and shows only whether the
threshold alone would close that path.

Later commits time only the committed core period by default, so this
record's two periods are reproduced by running ``make timing-profile`` on
``1cdbe5a``, whose constraints are at 1.111 ns.

Timer
-----

Every figure comes from the layout tool's timer, which the flat timing check
also uses, and it reads the slice more pessimistically than sign-off does.
Paths of the slice were timed again by hand in OpenSTA, the sign-off timer,
on the same netlist, SPEF and SDC at 1.111 ns.

.. list-table:: Slice at 1.111 ns, func, the same pins in both timers (ps)
   :header-rows: 1

   * - Path
     - This run
     - OpenSTA
   * - ``u_leaf_queue.head[0]`` to ``sending_offset[1]``
     - +46.1
     - +52.8
   * - ``u_leaf_queue.head[1]`` to ``sending_offset[1]``
     - +47.3
     - +52.3
   * - ``g_ray[5].u_ray.busy`` to its worst endpoint
     - +51.3
     - +54.6
   * - ``req_credit[1]`` to ``u_requests.bank_credits[2][0]``
     - +44.7
     - +47.2
   * - ``u_requests.req_valid`` to port ``req_valid``
     - +33.9
     - +65.8
   * - worst of the slice
     - +33.9
     - +47.2

The slice's own sign-off run reads +52.3 and +48.1 ps for the second and
fourth rows, within 1 ps of OpenSTA. Paths inside the slice read 3 to 7 ps
worse here. The port budgets count from a register near the mean clock
arrival, which this timer picks as ``u_leaf_queue.g_entry[6].data[28]`` and
sign-off as ``g_ray[7].u_ray.flight_line[20]``, and that moves the slice's
output paths by up to 32 ps. The slice's request output, which leads its
list at 1.111 ns, has +65.8 ps in sign-off's timer, so the slice's port rows
are pessimistic here. The profile was also run in OpenSTA, but it crashed with a
segmentation fault in each of four attempts on the slice once a few thousand
paths had been reported, so the run stayed with the layout tool's timer.

Parasitics
----------

The slice's figures use the SS SPEF of the slice's sign-off run in the
build, whose DEF equals the layout's. The build held no sign-off run of the
top, so the top's nets use the flow's extraction of its final layout, with
the kit's rules. The flat figures therefore combine sign-off parasitics in
the slices with the flow's extraction in the top. The top view reads the
slice's slow view, written from the same slice layout.

Results
-------

Every session passes at 1.111 ns and fails at 1.000 ns. Func and capture
give the same classes, figures and failing endpoints in every view. Each
slice class of the flat list has the same slack in the slice's own
sessions, and each internal class of the top the same slack in the top's,
so the levels can be worked on apart, except at the crossings.

.. list-table:: Worst class of each view (func mode, ps)
   :header-rows: 1

   * - View
     - Worst at 1.111 ns
     - Slack
     - Worst at 1.000 ns
     - Slack
     - Failing endpoints at 1.000 ns
   * - slice alone
     - ``u_requests`` req_valid to port ``req_valid``
     - +33.9
     - ``u_leaf_queue`` head to ``u_leaf_queue`` sending_offset
     - -64.9
     - 305
   * - top with the slice views
     - ``u_return`` entry to ``u_slice*`` ret_entry
     - +52.2
     - ``u_return`` entry to ``u_slice*`` ret_entry
     - -58.8
     - 328
   * - flat
     - ``u_leaf_queue`` head to ``u_leaf_queue`` sending_offset (slices)
     - +46.1
     - the same
     - -64.9
     - 1,426

The slice's worst class at 1.000 ns is the leaf queue's send path, 26 cells
deep with 6.9 ps of wire, from the report of ``timing-profile-1``
(slice, func, 1.000 ns), clock lines left out::

    Startpoint: u_leaf_queue.head[0]$_SDFFE_PP0P_
    Endpoint: u_leaf_queue.sending_offset[1]$_DFF_P_
        1.8  282.9 ^ u_leaf_queue.head[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
       72.3  355.1 ^ u_leaf_queue.head[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
       29.8  385.0 v _31959_/Y (INVx4_ASAP7_75t_L)
       51.8  436.7 v _31960_/Y (OR2x2_ASAP7_75t_SL)
       68.7  505.4 v _31963_/Y (OR2x4_ASAP7_75t_L)
       ...
       73.1 1126.6 v _33137_/SN (FAx1_ASAP7_75t_L)
       36.9 1163.6 ^ _33138_/CON (FAx1_ASAP7_75t_L)
       ...
       29.4 1284.2 ^ _33173_/Y (XOR2x1_ASAP7_75t_R)
             1284.2   data arrival time
        1.5 1243.0 ^ u_leaf_queue.sending_offset[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      -30.0 1213.0   clock uncertainty
       39.7 1252.7   clock reconvergence pessimism
      -33.3 1219.3   library setup time
            -64.9   slack (VIOLATED)

The top's worst is the delivery lookup across the return port (edges 9 to
10). Flat, the top drives ``ret_entry`` over the spine through an
inverter and two repeaters in 261 ps, and the slice compares it against every slot's
waiting entry in about 600 ps more (flat, func, 1.000 ns)::

    Startpoint: u_return.entry[1]$_DFF_P_
    Endpoint: u_slice3/g_ray[6].u_ray.waiting$_SDFFE_PP0P_
       77.3  554.3 v u_return.entry[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       72.6  678.1 ^ rebuffer4998/Y (BUFx3_ASAP7_75t_SL)
       80.9  759.1 ^ rebuffer4997/Y (BUFx2_ASAP7_75t_L)
       56.6  815.6 ^ u_slice3/input4249/Y (BUFx3_ASAP7_75t_L)
       56.0  895.2 v u_slice3/rebuffer661/Y (BUFx3_ASAP7_75t_L)
       ...
       42.8 1422.2 v u_slice3/_35239_/Y (OA21x2_ASAP7_75t_R)
            -53.6   slack (VIOLATED)

No class is limited by an SRAM. The worst that an SRAM launches is the tag
SRAM's read into its own write (an install's compare), +124.9 ps at
1.000 ns after an access of 239.8 ps, and the tag compare into the data SRAM address has
+135.2 ps, so the tag compare in the tag read's cycle is not at risk.

Port paths
~~~~~~~~~~

Where a port is involved, the slack between the same two pins must fall by
111 ps less the change of its budget, and it does in all ten port paths
of the lists (the last table below): 31.0 ps for the slice's request and
bank outputs (830 to 750 ps and 780 to 700 ps), 71.0 ps for its credit and
miss-response inputs (400 to 360 ps), 66.0 ps for the box-test outputs of
the top (445 to 400 ps) and 51.0 ps for ``axi_rready`` (610 to 550 ps).
Every path without a port falls by exactly 111 ps. At 1.000 ns the slice's
request outputs keep +2.9 to +16.7 ps and its bank outputs +16.2 to
+21.4 ps, so the budgets' shares hold there. The slice's input paths from
``req_credit`` and ``mrsp_entry`` fail, by 26.3 and 20.9 ps.

Tables of the run
-----------------

Written by ``make timing-profile`` (``scripts/timing_profile.py``), run ``timing-profile-1`` on ``1cdbe5a``. Parasitics at SS: slice sign-off, top extracted. Times in ps.

Slice alone
~~~~~~~~~~~

.. list-table:: traversal_slice alone, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.111 ns
     - Slack at 1.000 ns
     - At 1.000 ns, those cells in SLVT (cells swapped)
   * - 1
     - ``u_requests`` req_valid
     - port ``req_valid``
     - 2
     - 189.2
     - 1.3
     - -36.3
     -
     - +33.9
     - +2.9
     - +13.9 (2)
   * - 2
     - ``u_requests`` req_line
     - port ``req_line``
     - 2
     - 182.4
     - 1.4
     - -36.1
     -
     - +40.7
     - +9.7
     - +40.0 (2)
   * - 3
     - port ``req_credit``
     - ``u_requests`` bank_credits
     - 17
     - 566.9
     - 3.3
     - -46.5
     -
     - +44.7
     - -26.3
     - +143.1 (15)
   * - 4
     - ``u_leaf_queue`` head
     - ``u_leaf_queue`` sending_offset
     - 26
     - 994.4
     - 6.9
     - -39.9
     -
     - +46.1
     - -64.9
     - +0.6 (22)
   * - 5
     - ``u_bank`` bank_hit_valid
     - port ``bank_hit_valid``
     - 2
     - 225.3
     - 1.8
     - -36.3
     -
     - +47.2
     - +16.2
     - +50.0 (1)
   * - 6
     - ``u_requests`` req_slot
     - port ``req_slot``
     - 2
     - 175.3
     - 1.6
     - -36.1
     -
     - +47.7
     - +16.7
     - +45.5 (2)
   * - 7
     - port ``mrsp_entry``
     - ``g_ray.u_ray`` waiting
     - 15
     - 560.8
     - 8.4
     - -40.1
     -
     - +50.1
     - -20.9
     - +69.2 (9)
   * - 8
     - ``u_bank`` result_slot
     - port ``miss_slot``
     - 3
     - 221.1
     - 2.6
     - -36.6
     -
     - +50.3
     - +19.3
     - +60.1 (2)
   * - 9
     - ``g_ray.u_ray`` busy
     - ``u_control`` tl_req_treelet
     - 22
     - 940.8
     - 5.5
     - -56.3
     -
     - +51.3
     - -59.7
     - +92.8 (20)
   * - 10
     - ``u_bank`` result_line
     - port ``miss_line``
     - 2
     - 213.5
     - 11.6
     - -33.1
     -
     - +52.4
     - +21.4
     - +43.0 (2)
   * - S1
     - ``u_bank.u_tags`` u_macro
     - ``u_bank.u_tags`` u_macro
     - 10
     - 776.4
     - 18.7
     - -38.6
     - 239.8
     - +235.9
     - +124.9
     - +316.6 (10)
   * - S2
     - ``u_bank.u_tags`` u_macro
     - ``u_bank.g_data.u_data`` u_macro
     - 9
     - 694.9
     - 85.7
     - -18.6
     - 239.8
     - +246.2
     - +135.2
     - +268.0 (9)
   * - S3
     - ``u_bank.u_tags`` u_macro
     - ``u_bank`` lru_write
     - 8
     - 609.4
     - 13.0
     - -41.4
     - 239.8
     - +399.2
     - +288.2
     - +401.9 (8)

.. list-table:: traversal_slice alone, func mode, classes that enter the ten worst at 1.000 ns
   :header-rows: 1
   :widths: 5 22 22 6 7 7 7 8 9

   * - Rank there
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - Slack at 1.000 ns
     - Those cells in SLVT (cells swapped)
   * - 3
     - ``u_leaf_queue`` sending_offset
     - ``u_leaf_queue`` leaf_line
     - 27
     - 950.3
     - 7.4
     - -55.7
     - -56.6
     - +57.8 (15)
   * - 4
     - ``g_ray.u_ray`` has_leaves
     - ``u_control`` start_grants
     - 20
     - 940.0
     - 11.4
     - -54.2
     - -56.1
     - +44.8 (17)
   * - 5
     - ``u_leaf_queue`` head
     - ``u_leaf_queue`` count
     - 25
     - 978.1
     - 8.0
     - -40.3
     - -49.7
     - -3.0 (16)
   * - 6
     - ``u_stack`` g_side.reading_slot
     - ``u_stack0`` u_macro
     - 19
     - 932.9
     - 18.7
     - -27.3
     - -49.3
     - +66.7 (17)
   * - 7
     - ``g_ray.u_ray`` request_want
     - ``u_requests`` retry_line
     - 20
     - 942.0
     - 18.8
     - -35.2
     - -38.4
     - +80.2 (14)
   * - 8
     - ``u_hit_path`` formed_new
     - ``g_ray.u_ray`` refill
     - 18
     - 918.4
     - 15.9
     - -49.9
     - -35.5
     - +46.1 (16)
   * - 9
     - ``u_leaf_queue`` sending_base
     - ``u_leaf_queue`` leaf_line
     - 27
     - 941.8
     - 6.5
     - -43.0
     - -34.6
     - +79.2 (15)
   * - 10
     - ``u_hit_path`` turn
     - ``u_hit_path`` formed_new_group
     - 25
     - 953.9
     - 21.4
     - -38.2
     - -33.0
     - +54.1 (18)

Capture mode gives the same classes and figures as func mode.

Top with the slice views
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: node_addresser with the slice views, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.111 ns
     - Slack at 1.000 ns
     - At 1.000 ns, those cells in SLVT (cells swapped)
   * - 1
     - ``u_return`` entry
     - ``u_slice*`` ret_entry
     - 3
     - 246.3
     - 47.0
     - -303.8
     -
     - +52.2
     - -58.8
     - -43.6 (1)
   * - 2
     - ``u_slice*`` bt_line_ray
     - port ``bt*_line_ray``
     - 1
     - 800.3
     - 1.4
     - +206.6
     -
     - +55.4
     - -10.6
     - +8.9 (1)
   * - 3
     - ``u_axi`` axi_rready
     - port ``axi_rready``
     - 5
     - 286.7
     - 61.7
     - -73.2
     -
     - +63.8
     - +12.8
     - +23.5 (1)
   * - 4
     - ``u_axi`` ready_delay
     - ``u_request`` lk_line_high_n
     - 20
     - 897.5
     - 28.5
     - -71.9
     -
     - +65.3
     - -45.7
     - +40.3 (13)
   * - 5
     - ``u_scheduler`` candidate
     - ``u_request`` lk_line_high_n
     - 17
     - 903.7
     - 30.0
     - -62.5
     -
     - +66.9
     - -44.1
     - +71.9 (13)
   * - 6
     - ``u_axi`` ready_delay
     - ``u_table`` entry.entry_waiting
     - 24
     - 927.2
     - 16.2
     - -63.8
     -
     - +67.0
     - -44.0
     - +53.7 (11)
   * - 7
     - ``u_dispatch`` free_slots
     - ``u_dispatch`` free_slots
     - 18
     - 959.2
     - 2.9
     - -63.7
     -
     - +67.9
     - -43.1
     - +182.9 (17)
   * - 8
     - ``u_request.slice.bank.u_queue`` full
     - ``u_request.u_allocator`` grant_mask
     - 20
     - 916.4
     - 10.3
     - -67.0
     -
     - +68.3
     - -42.7
     - +98.9 (14)
   * - 9
     - ``u_cam`` free_entry
     - ``u_cam`` free_entry
     - 24
     - 920.4
     - 5.5
     - -68.6
     -
     - +69.8
     - -41.2
     - +0.2 (6)
   * - 10
     - ``u_axi`` rvalid_q
     - ``u_request`` lk_line_high_n
     - 21
     - 879.5
     - 63.1
     - -53.6
     -
     - +70.1
     - -40.9
     - +64.6 (11)
   * - S1
     - ``u_fill_lo`` u_macro
     - ``u_return`` ret_data_n
     - 6
     - 655.3
     - 58.9
     - -60.0
     - 239.8
     - +265.7
     - +154.7
     - +310.7 (6)
   * - S2
     - ``u_fill_hi`` u_macro
     - ``u_return`` ret_data_n
     - 5
     - 638.5
     - 49.6
     - -60.5
     - 239.8
     - +283.8
     - +172.8
     - +351.3 (5)
   * - S3
     - ``u_treelet_table`` u_macro
     - ``u_registers`` cfg_rdata
     - 1
     - 340.7
     - 3.3
     - -72.0
     - 239.8
     - +650.1
     - +539.1
     - +581.7 (1)

.. list-table:: node_addresser with the slice views, func mode, classes that enter the ten worst at 1.000 ns
   :header-rows: 1
   :widths: 5 22 22 6 7 7 7 8 9

   * - Rank there
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - Slack at 1.000 ns
     - Those cells in SLVT (cells swapped)
   * - 9
     - ``u_cam`` second_line
     - ``u_table`` freed
     - 23
     - 886.6
     - 40.3
     - -64.7
     - -39.1
     - -30.7 (2)
   * - 10
     - ``u_axi`` rvalid_q
     - ``u_table`` entry.entry_waiting
     - 24
     - 926.9
     - 16.1
     - -57.8
     - -37.7
     - +60.0 (11)

Capture mode gives the same classes and figures as func mode.

Flat
~~~~

.. list-table:: flat, both netlists, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.111 ns
     - Slack at 1.000 ns
     - At 1.000 ns, those cells in SLVT (cells swapped)
   * - 1
     - ``u_slice*/u_leaf_queue`` head
     - ``u_slice*/u_leaf_queue`` sending_offset
     - 26
     - 994.4
     - 6.9
     - -63.2
     -
     - +46.1
     - -64.9
     - +0.6 (22)
   * - 2
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_control`` tl_req_treelet
     - 22
     - 940.8
     - 5.5
     - -80.0
     -
     - +51.3
     - -59.7
     - +92.8 (20)
   * - 3
     - ``u_slice*/u_leaf_queue`` sending_offset
     - ``u_slice*/u_leaf_queue`` leaf_line
     - 27
     - 950.3
     - 7.4
     - -79.2
     -
     - +54.4
     - -56.6
     - +57.8 (15)
   * - 4
     - ``u_slice*/g_ray.u_ray`` has_leaves
     - ``u_slice*/u_control`` start_grants
     - 20
     - 940.0
     - 11.4
     - -77.9
     -
     - +54.9
     - -56.1
     - +44.8 (17)
   * - 5
     - ``u_return`` entry
     - ``u_slice*/g_ray.u_ray`` waiting
     - 21
     - 882.4
     - 62.8
     - -73.4
     -
     - +57.4
     - -53.6
     - +42.3 (16)
   * - 6
     - ``u_return`` entry
     - ``u_slice*/u_return`` bt_line_ray
     - 20
     - 881.8
     - 66.1
     - -71.1
     -
     - +57.9
     - -53.1
     - +11.3 (16)
   * - 7
     - ``u_slice*/u_leaf_queue`` head
     - ``u_slice*/u_leaf_queue`` count
     - 25
     - 978.1
     - 8.0
     - -63.8
     -
     - +61.3
     - -49.7
     - -3.0 (16)
   * - 8
     - ``u_slice*/u_stack`` g_side.reading_slot
     - ``u_slice*/u_stack0`` u_macro
     - 19
     - 932.9
     - 18.7
     - -51.0
     -
     - +61.7
     - -49.3
     - +66.7 (17)
   * - 9
     - ``u_axi`` ready_delay
     - ``u_request`` lk_line_high_n
     - 20
     - 897.5
     - 28.5
     - -71.9
     -
     - +65.3
     - -45.7
     - +40.3 (13)
   * - 10
     - ``u_scheduler`` candidate
     - ``u_request`` lk_line_high_n
     - 17
     - 903.7
     - 30.0
     - -62.5
     -
     - +66.9
     - -44.1
     - +71.9 (13)
   * - S1
     - ``u_slice*/u_bank.u_tags`` u_macro
     - ``u_slice*/u_bank.u_tags`` u_macro
     - 10
     - 776.4
     - 18.7
     - -61.9
     - 239.8
     - +235.9
     - +124.9
     - +316.6 (10)
   * - S2
     - ``u_slice*/u_bank.u_tags`` u_macro
     - ``u_slice*/u_bank.g_data.u_data`` u_macro
     - 9
     - 694.9
     - 85.7
     - -42.1
     - 239.8
     - +246.2
     - +135.2
     - +268.0 (9)
   * - S3
     - ``u_fill_lo`` u_macro
     - ``u_return`` ret_data_n
     - 6
     - 655.3
     - 58.9
     - -60.0
     - 239.8
     - +265.7
     - +154.7
     - +310.7 (6)

Capture mode gives the same classes and figures as func mode.

.. list-table:: Each session: worst class, total negative slack and failing endpoints
   :header-rows: 1
   :widths: 30 10 10 10 12 10

   * - View
     - Mode
     - Period (ns)
     - Worst slack
     - TNS
     - Failing endpoints
   * - traversal_slice alone
     - func
     - 1.111
     - +33.9
     - 0.0
     - 0
   * - traversal_slice alone
     - func
     - 1.000
     - -64.9
     - -4305.0
     - 305
   * - traversal_slice alone
     - capture
     - 1.111
     - +33.9
     - 0.0
     - 0
   * - traversal_slice alone
     - capture
     - 1.000
     - -64.9
     - -4305.0
     - 305
   * - node_addresser with the slice views
     - func
     - 1.111
     - +52.2
     - 0.0
     - 0
   * - node_addresser with the slice views
     - func
     - 1.000
     - -58.8
     - -4866.4
     - 328
   * - node_addresser with the slice views
     - capture
     - 1.111
     - +52.2
     - 0.0
     - 0
   * - node_addresser with the slice views
     - capture
     - 1.000
     - -58.8
     - -4866.4
     - 328
   * - flat, both netlists
     - func
     - 1.111
     - +46.1
     - 0.0
     - 0
   * - flat, both netlists
     - func
     - 1.000
     - -64.9
     - -22142.6
     - 1426
   * - flat, both netlists
     - capture
     - 1.111
     - +46.1
     - 0.0
     - 0
   * - flat, both netlists
     - capture
     - 1.000
     - -64.9
     - -22142.6
     - 1426

.. list-table:: Port paths: slack lost between 1111 and 1000 ps on the same pins
   :header-rows: 1
   :widths: 12 40 12 10 12 10

   * - View and mode
     - Path
     - Budget
     - Slack lost
     - 111 ps less the budget change
     - Result
   * - slice, func
     - ``u_requests`` req_valid to port ``req_valid``
     - 830 to 750 ps
     - 31.0
     - 31.0
     - agrees
   * - slice, func
     - ``u_requests`` req_line to port ``req_line``
     - 830 to 750 ps
     - 31.0
     - 31.0
     - agrees
   * - slice, func
     - port ``req_credit`` to ``u_requests`` bank_credits
     - 400 to 360 ps
     - 71.0
     - 71.0
     - agrees
   * - slice, func
     - ``u_bank`` bank_hit_valid to port ``bank_hit_valid``
     - 780 to 700 ps
     - 31.0
     - 31.0
     - agrees
   * - slice, func
     - ``u_requests`` req_slot to port ``req_slot``
     - 830 to 750 ps
     - 31.0
     - 31.0
     - agrees
   * - slice, func
     - port ``mrsp_entry`` to ``g_ray.u_ray`` waiting
     - 400 to 360 ps
     - 71.0
     - 71.0
     - agrees
   * - slice, func
     - ``u_bank`` result_slot to port ``miss_slot``
     - 780 to 700 ps
     - 31.0
     - 31.0
     - agrees
   * - slice, func
     - ``u_bank`` result_line to port ``miss_line``
     - 780 to 700 ps
     - 31.0
     - 31.0
     - agrees
   * - top, func
     - ``u_slice*`` bt_line_ray to port ``bt*_line_ray``
     - 445 to 400 ps
     - 66.0
     - 66.0
     - agrees
   * - top, func
     - ``u_axi`` axi_rready to port ``axi_rready``
     - 610 to 550 ps
     - 51.0
     - 51.0
     - agrees

What would close each class
---------------------------

Wire delay is under 22 ps in every slice class, so placement closes
nothing inside a slice. At the top it reaches 63 to 66 ps only where a path
crosses the spine. The threshold is the main lever: the SLVT share is 2.94%
of placed cells against the specification's 32%, and the trial above
closes every class but two with the cells between in SLVT (up to 22 cells
a path). The two are the leaf queue's count and the miss CAM's second
cycle, and the crossing closes only with the slice's side swapped as well.
Sizing has to add the last few picoseconds where the trial leaves under
10 ps. The classes below are those of all
three views, the crossings merged, with the worst slack of any view.

.. list-table:: Classes at 1.000 ns and what closes them (ps)
   :header-rows: 1
   :widths: 34 16 8 8 34

   * - Class
     - Stage
     - Slack
     - In SLVT
     - Closed by
   * - ``u_leaf_queue`` head to sending_offset
     - leaf queue, after edge 2
     - -64.9
     - +0.6
     - SLVT and sizing, or a stage in the leaf send path
   * - ``u_leaf_queue`` head to count
     - leaf queue
     - -49.7
     - -3.0
     - a stage in the leaf send path (SLVT alone falls short)
   * - ``u_leaf_queue`` sending_offset, sending_base to leaf_line
     - leaf queue
     - -56.6, -34.6
     - +57.8, +79.2
     - SLVT
   * - ``g_ray.u_ray`` busy to ``u_control`` tl_req_treelet
     - descriptor lookup
     - -59.7
     - +92.8
     - SLVT
   * - ``g_ray.u_ray`` has_leaves to ``u_control`` start_grants
     - start credits
     - -56.1
     - +44.8
     - SLVT
   * - ``u_stack`` g_side.reading_slot to the stack SRAM
     - stack refill
     - -49.3
     - +66.7
     - SLVT
   * - ``g_ray.u_ray`` request_want to ``u_requests`` retry_line
     - held request
     - -38.4
     - +80.2
     - SLVT
   * - ``u_hit_path`` formed_new to ``g_ray.u_ray`` refill
     - hit path, edge 3
     - -35.5
     - +46.1
     - SLVT (child pick keeps its two cycles)
   * - ``u_hit_path`` turn to formed_new_group
     - hit path, edge 2
     - -33.0
     - +54.1
     - SLVT
   * - port ``req_credit`` to ``u_requests`` bank_credits
     - request credits
     - -26.3
     - +143.1
     - SLVT
   * - port ``mrsp_entry`` to ``g_ray.u_ray`` waiting
     - miss response
     - -20.9
     - +69.2
     - SLVT
   * - ``u_return`` entry to the slice's waiting flags and ``u_return`` bt_line_ray
     - delivery lookup, edges 9 to 10, across the boundary
     - -58.8 (top view), -53.6 (flat)
     - -43.6 (top cells), +42.3 and +11.3 (flat)
     - SLVT on both sides with the repeaters over the spine placed and
       sized again, and the split of the ``ret_*`` budget moved toward the
       top; or the entry sent a cycle ahead of the line
   * - ``u_slice*`` bt_line_ray to port ``bt*_line_ray``
     - node-line output, edge 10
     - -10.6 (top view)
     - +8.9 (top cell)
     - sizing and SLVT of the slice's output register and buffer
   * - ``u_axi`` ready_delay, rvalid_q, ``u_scheduler`` candidate to ``u_request`` lk_line_high_n
     - lookup register, edge 5, install leg
     - -45.7, -40.9, -44.1
     - +40.3, +64.6, +71.9
     - SLVT, and placement for the 63 ps of wire from the R register
   * - ``u_request`` bank queue full to ``u_allocator`` grant_mask
     - allocator, edge 5
     - -42.7
     - +98.9
     - SLVT
   * - ``u_axi`` ready_delay, rvalid_q to ``u_table`` entry_waiting
     - fill table
     - -44.0, -37.7
     - +53.7, +60.0
     - SLVT
   * - ``u_dispatch`` free_slots to itself
     - ray dispatch
     - -43.1
     - +182.9
     - SLVT
   * - ``u_cam`` free_entry to itself
     - miss CAM allocation
     - -41.2
     - +0.2
     - SLVT and sizing (18 of its 24 cells are SLVT already)
   * - ``u_cam`` second_line to ``u_table`` freed
     - miss CAM, second cycle
     - -39.1
     - -30.7
     - a third CAM cycle (21 of its 23 cells are SLVT already)

The SLVT figures are for one path each. The sessions at 1.000 ns fail 305
endpoints in a slice and 328 in the top, so the threshold change would
reach well beyond the cells of these paths. Each cell of a slice counts four
times in the share.

Cost of a pipeline change
-------------------------

A stage on the hit path, between the hit result at the pin (edge 0) and
the node line leaving it (edge 10), moves the line to edge 11 of the twelve
that the requirements allow (Requirements, section 4, Known risks; BVH node
addresser: architecture, section Traversal slice, hit path table). It also
lengthens each ray's loop through the box-test unit from 25 to 26 cycles.
A slice sustains min(1, ``RAYS``/round trip) lines a cycle (Requirements,
section 2, Function), and ``RAYS`` = 25 covers 25 cycles exactly
(specification, Size and ``RAYS``). With 25 slots the slice would fall to
0.96 lines a cycle, under the specification's 0.99, so ``RAYS`` would go to
26: one more slot a slice at about 720 cells, some 2,900 cells in the block.
Child pick and offset are held to two cycles by the architecture
(Requirements, section 4), so no stage can go into edges 3 and 4. None of
the hit-path classes above needs one, since SLVT closes each.

The classes that SLVT leaves short, or closes by under a picosecond, are
off the hit path, and so are the delivery lookup and the install leg, where
a stage is the cleaner fix. A stage there costs no cycle of the twelve and
no ray:

- A stage in the leaf queue's send path delays each leaf request, and the
  ray's done record that waits for its last one, by a cycle.
- A third cycle in the miss CAM delays each miss by a cycle, and the bypass
  that requalifies a match against the previous allocation must then cover
  two cycles of allocations.
- The delivery lookup can take a cycle of its own if the top sends the fill
  entry one cycle ahead of the line. The top chooses each delivery from the
  bank hit registers (edge 7), at least a cycle before its line reaches the
  return register, so this costs a narrow port and a register in the slice,
  and the hits on the same return port keep edge 10. It changes the
  partition interface and its budgets.
- The paths from the AXI manager into the lookup register (edge 5) are the
  install select (``install_go``). Registering that select a cycle earlier
  delays each install by a cycle and moves no hit.

Not checked
-----------

- Every figure is the layout tool's timer's, which reads the slice's
  internal paths 3 to 7 ps worse than sign-off and its port paths up to
  32 ps worse, as measured above. The same comparison was not made for the
  top or the flat design, and the profile could not run in OpenSTA.
- The top's figures rest on the flow's extraction, because the build held
  no sign-off run of the top. Its flat timing against sign-off parasitics
  was not run for this record.
- The enumeration reads three paths to each endpoint, so a class whose
  every path sits behind worse ones at each endpoint it reaches could be
  missed. The 1.000 ns lists were read the same way.
- The SLVT trial times one path with its cells swapped, without moving,
  resizing or legalizing anything, and checks neither hold at FF nor
  leakage and the IR drop that more SLVT cells would bring. No layout was
  made at 1.000 ns, and no figure here is a sign-off figure.
- The slice's view in the top carries the slice's arcs as written from the
  1.111 ns layout. A slice built for 1.000 ns would have other arcs.
- Hold, the FF corner, shift mode and the clock targets at 1.000 ns were
  not looked at.
- The SRAM delays come from typical-only views with 10% margin, so the
  SRAM access figures are estimates.

Sign-off parasitics (``timing-profile-2``)
------------------------------------------

``make timing-profile THREADS=3`` ran again in the ``signoff-9`` clone
(``988b2f2``) on its layouts, which equal those above, with the sign-off
parasitics of both levels (76 s). The slice's figures are those above, the
top reads better than on the flow's extraction, and the classes keep their
order::

    slice: worst at 1111 ps u_requests req_valid -> port req_valid +33.9, at 1000 ps u_leaf_queue head -> u_leaf_queue sending_offset -64.9
    top: worst at 1111 ps u_slice* bt_line_ray -> port bt*_line_ray +52.0, at 1000 ps u_return entry -> u_slice* ret_entry -49.6
    flat: worst at 1111 ps u_slice*/u_leaf_queue head -> u_slice*/u_leaf_queue sending_offset +46.1, at 1000 ps u_slice*/u_leaf_queue head -> u_slice*/u_leaf_queue sending_offset -64.9
    port checks: 9, failures: 0

At 1.000 ns the top has 170 failing endpoints in func and in capture (328 on the
flow's extraction) and the flat design 1,275 (1,426).
