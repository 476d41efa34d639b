Written by ``make timing-profile`` (``scripts/timing_profile.py``), run ``signoff-10`` on ``c9c4899``. Setup at SS at 1.000 ns, hold at FF at 1.000 ns. Parasitics: slice sign-off, top sign-off, the same at both corners. Times in ps.

.. list-table:: Setup at SS: worst slack, total negative slack and failing endpoints
   :header-rows: 1
   :widths: 30 10 10 10 12 10

   * - View
     - Mode
     - Period
     - Worst slack
     - TNS
     - Failing endpoints
   * - traversal_slice alone
     - func
     - 1.000 ns
     - +14.7
     - 0.0
     - 0
   * - traversal_slice alone
     - capture
     - 1.000 ns
     - +14.7
     - 0.0
     - 0
   * - node_addresser with the slice views
     - func
     - 1.000 ns
     - +51.5
     - 0.0
     - 0
   * - node_addresser with the slice views
     - capture
     - 1.000 ns
     - +51.5
     - 0.0
     - 0
   * - flat, both netlists
     - func
     - 1.000 ns
     - +43.9
     - 0.0
     - 0
   * - flat, both netlists
     - capture
     - 1.000 ns
     - +43.9
     - 0.0
     - 0

.. list-table:: Hold at FF at 1.000 ns
   :header-rows: 1
   :widths: 30 10 10 12 10

   * - View
     - Mode
     - Worst hold slack
     - TNS
     - Failing endpoints
   * - traversal_slice alone
     - func
     - +11.9
     - 0.0
     - 0
   * - traversal_slice alone
     - capture
     - +11.9
     - 0.0
     - 0
   * - node_addresser with the slice views
     - func
     - +10.3
     - 0.0
     - 0
   * - node_addresser with the slice views
     - capture
     - +10.3
     - 0.0
     - 0
   * - flat, both netlists
     - func
     - +10.3
     - 0.0
     - 0
   * - flat, both netlists
     - capture
     - +10.3
     - 0.0
     - 0

Slice alone
~~~~~~~~~~~

.. list-table:: traversal_slice alone, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.000 ns
     - Those cells in SLVT (cells swapped)
   * - 1
     - ``u_requests`` req_line
     - port ``req_line``
     - 2
     - 159.5
     - 1.4
     - -23.7
     -
     - +14.7
     - +39.5 (2)
   * - 2
     - ``u_bank`` result_src
     - port ``bank_hit_src``
     - 2
     - 162.0
     - 1.5
     - -25.6
     -
     - +20.3
     - +37.8 (1)
   * - 3
     - ``u_requests`` req_slot
     - port ``req_slot``
     - 2
     - 150.7
     - 1.7
     - -24.1
     -
     - +22.8
     - +32.6 (2)
   * - 4
     - port ``start_ray``
     - ``u_control`` alloc_ray
     - 4
     - 142.8
     - 0.4
     - -49.1
     -
     - +27.0
     - +79.6 (4)
   * - 5
     - port ``tl_rsp_base``
     - ``u_control`` answer_base
     - 5
     - 142.9
     - 0.3
     - -48.2
     -
     - +28.3
     - +79.7 (5)
   * - 6
     - port ``start_root``
     - ``u_control`` alloc_root
     - 4
     - 144.0
     - 0.6
     - -46.0
     -
     - +29.5
     - +83.4 (4)
   * - 7
     - ``u_bank`` miss_valid
     - port ``miss_valid``
     - 2
     - 153.8
     - 1.4
     - -21.6
     -
     - +32.5
     - +51.5 (2)
   * - 8
     - port ``req_credit``
     - ``u_requests`` bank_credits
     - 13
     - 428.9
     - 1.2
     - -49.6
     -
     - +35.6
     - +147.0 (10)
   * - 9
     - ``u_control`` start_credit
     - port ``start_credit``
     - 2
     - 167.4
     - 2.9
     - -22.1
     -
     - +36.9
     - +58.7 (2)
   * - 10
     - ``u_control`` tl_req_valid
     - port ``tl_req_valid``
     - 2
     - 160.3
     - 1.2
     - -25.5
     -
     - +42.3
     - +66.8 (2)
   * - S1
     - ``u_bank.u_tags`` u_macro
     - ``u_bank.u_tags`` u_macro
     - 11
     - 820.1
     - 15.2
     - -35.7
     - 239.8
     - +84.7
     - +292.2 (11)
   * - S2
     - ``u_bank.u_tags`` u_macro
     - ``u_bank.g_data.u_data`` u_macro
     - 10
     - 769.3
     - 33.0
     - -22.3
     - 239.8
     - +110.0
     - +273.6 (10)
   * - S3
     - ``u_bank.u_tags`` u_macro
     - ``u_bank`` lru_write
     - 8
     - 650.8
     - 5.6
     - -41.7
     - 239.8
     - +268.5
     - +408.7 (8)

No endpoint fails setup in func mode at 1.000 ns.

No endpoint fails hold at FF in func mode.

Capture mode gives the same classes, figures and failing endpoints as func mode.

Top with the slice views
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: node_addresser with the slice views, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.000 ns
     - Those cells in SLVT (cells swapped)
   * - 1
     - port ``axi_rdata``
     - ``u_axi`` rdata_q
     - 6
     - 247.0
     - 21.4
     - -70.5
     -
     - +51.5
     - +148.2 (6)
   * - 2
     - ``u_registers.u_hits`` count
     - ``u_registers.u_hits`` count
     - 29
     - 849.1
     - 3.6
     - -60.6
     -
     - +55.7
     - +133.0 (15)
   * - 3
     - ``u_registers.u_hits`` event_count
     - ``u_registers.u_hits`` count
     - 29
     - 845.9
     - 3.7
     - -60.7
     -
     - +58.8
     - +135.6 (15)
   * - 4
     - ``u_dispatch`` free_slots
     - ``u_dispatch`` free_slots
     - 15
     - 843.8
     - 3.1
     - -63.8
     -
     - +65.4
     - +205.9 (15)
   * - 5
     - ``u_request.slice.bank.u_queue`` full
     - ``u_request`` lk_line_high_n
     - 20
     - 799.0
     - 28.6
     - -54.2
     -
     - +67.2
     - +167.7 (8)
   * - 6
     - ``u_scheduler`` credits
     - ``u_scheduler`` candidate
     - 19
     - 872.9
     - 6.2
     - -61.0
     -
     - +67.4
     - +134.8 (17)
   * - 7
     - ``u_registers.u_misses`` count
     - ``u_registers.u_misses`` count
     - 30
     - 832.6
     - 7.4
     - -61.4
     -
     - +67.6
     - +83.9 (3)
   * - 8
     - ``u_scheduler`` slice_hold
     - ``u_request`` lk_line_high_n
     - 20
     - 798.1
     - 28.1
     - -54.4
     -
     - +68.5
     - +157.3 (7)
   * - 9
     - ``u_request.slice.bank.u_queue`` full
     - ``u_request.slice.bank.u_queue`` read_pointer
     - 23
     - 818.4
     - 9.0
     - -57.8
     -
     - +68.5
     - +158.3 (9)
   * - 10
     - ``u_axi`` ar_line
     - port ``axi_araddr``
     - 4
     - 289.9
     - 19.1
     - -54.9
     -
     - +69.7
     - +106.9 (3)
   * - S1
     - ``u_fill_hi`` u_macro
     - ``u_return`` ret_data_n
     - 9
     - 685.7
     - 41.1
     - -58.3
     - 239.8
     - +146.4
     - +322.3 (8)
   * - S2
     - ``u_fill_lo`` u_macro
     - ``u_return`` ret_data_n
     - 6
     - 616.0
     - 41.4
     - -78.6
     - 239.8
     - +199.1
     - +352.1 (6)
   * - S3
     - ``u_treelet_table`` u_macro
     - ``u_registers`` cfg_rdata
     - 1
     - 330.4
     - 2.3
     - -73.0
     - 239.8
     - +548.2
     - +586.2 (1)

No endpoint fails setup in func mode at 1.000 ns.

No endpoint fails hold at FF in func mode.

Capture mode gives the same classes, figures and failing endpoints as func mode.

Flat
~~~~

.. list-table:: flat, both netlists, func mode, ten worst classes (S: worst launched by an SRAM)
   :header-rows: 1
   :widths: 3 20 20 6 7 7 7 7 8 9

   * - Rank
     - Start
     - End
     - Cells between
     - Cell delay
     - Wire delay
     - Skew
     - SRAM access
     - Slack at 1.000 ns
     - Those cells in SLVT (cells swapped)
   * - 1
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_hit_path`` candidate_root
     - 22
     - 880.7
     - 4.5
     - -49.8
     -
     - +43.9
     - +170.0 (18)
   * - 2
     - ``u_slice*/u_hit_path`` formed_new_group
     - ``u_slice*/u_hit_path`` next_offset
     - 17
     - 884.9
     - 3.8
     - -47.7
     -
     - +45.2
     - +151.8 (17)
   * - 3
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_hit_path`` candidate_slot
     - 22
     - 877.9
     - 4.6
     - -49.9
     -
     - +48.7
     - +188.1 (18)
   * - 4
     - port ``axi_rdata``
     - ``u_axi`` rdata_q
     - 6
     - 247.0
     - 21.4
     - -72.3
     -
     - +49.7
     - +146.3 (6)
   * - 5
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_control`` tl_req_treelet
     - 18
     - 872.5
     - 3.8
     - -63.8
     -
     - +50.0
     - +138.4 (17)
   * - 6
     - ``u_slice*/u_hit_path`` turn
     - ``u_slice*/u_hit_path`` formed_new_group
     - 21
     - 845.4
     - 28.5
     - -63.5
     -
     - +52.6
     - +101.6 (13)
   * - 7
     - ``u_slice*/u_leaf_queue`` front
     - ``u_slice*/u_leaf_queue.u_front_gate`` u_icg
     - 15
     - 729.5
     - 6.5
     - -155.9
     -
     - +53.2
     - +132.9 (14)
   * - 8
     - ``u_slice*/u_hit_path`` formed_new
     - ``u_slice*/g_ray.u_ray`` refill
     - 17
     - 813.5
     - 18.0
     - -80.8
     -
     - +55.7
     - +106.0 (16)
   * - 9
     - ``u_registers.u_hits`` count
     - ``u_registers.u_hits`` count
     - 29
     - 849.1
     - 3.6
     - -60.6
     -
     - +55.7
     - +133.0 (15)
   * - 10
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_hit_path.u_candidate`` upper
     - 22
     - 874.4
     - 4.5
     - -59.7
     -
     - +55.8
     - +253.3 (18)
   * - S1
     - ``u_slice*/u_bank.u_tags`` u_macro
     - ``u_slice*/u_bank.u_tags`` u_macro
     - 11
     - 820.1
     - 15.2
     - -57.8
     - 239.8
     - +84.7
     - +292.2 (11)
   * - S2
     - ``u_slice*/u_bank.u_tags`` u_macro
     - ``u_slice*/u_bank.g_data.u_data`` u_macro
     - 10
     - 769.3
     - 33.0
     - -44.6
     - 239.8
     - +110.0
     - +273.6 (10)
   * - S3
     - ``u_fill_hi`` u_macro
     - ``u_return`` ret_data_n
     - 9
     - 685.7
     - 41.1
     - -58.3
     - 239.8
     - +146.4
     - +322.3 (8)

No endpoint fails setup in func mode at 1.000 ns.

No endpoint fails hold at FF in func mode.

Capture mode gives the same classes, figures and failing endpoints as func mode.
