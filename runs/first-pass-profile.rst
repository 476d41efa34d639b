Written by ``make timing-profile`` (``scripts/timing_profile.py``), run ``first-pass-2`` on ``04fa2ac``. Setup at SS at 1.000 ns, hold at FF at 1.000 ns. Parasitics: slice sign-off, top sign-off, the same at both corners. Times in ps.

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
     - +13.3
     - 0.0
     - 0
   * - node_addresser with the slice views
     - capture
     - 1.000 ns
     - +13.3
     - 0.0
     - 0
   * - flat, both netlists
     - func
     - 1.000 ns
     - +7.1
     - 0.0
     - 0
   * - flat, both netlists
     - capture
     - 1.000 ns
     - +7.1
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
     - +13.0
     - 0.0
     - 0
   * - node_addresser with the slice views
     - capture
     - +13.0
     - 0.0
     - 0
   * - flat, both netlists
     - func
     - +13.0
     - 0.0
     - 0
   * - flat, both netlists
     - capture
     - +13.0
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
     - 9
     - 331.3
     - 9.5
     - -41.0
     -
     - +13.3
     - +143.3 (9)
   * - 2
     - ``u_registers.u_parks`` count
     - ``u_registers.u_parks`` count
     - 28
     - 900.0
     - 3.5
     - -59.5
     -
     - +32.8
     - +184.2 (25)
   * - 3
     - port ``axi_arready``
     - ``u_axi`` ar_line
     - 6
     - 280.1
     - 14.1
     - -67.0
     -
     - +35.7
     - +114.5 (4)
   * - 4
     - ``u_registers.u_parks`` event_count
     - ``u_registers.u_parks`` count
     - 28
     - 891.7
     - 3.4
     - -59.6
     -
     - +41.0
     - +191.8 (25)
   * - 5
     - ``u_request`` req_credit
     - ``u_slice*`` req_credit
     - 5
     - 366.7
     - 43.9
     - -302.3
     -
     - +41.9
     - +98.0 (5)
   * - 6
     - port ``axi_rvalid``
     - ``u_axi`` rvalid_q
     - 5
     - 246.9
     - 47.3
     - -37.9
     -
     - +43.1
     - +109.6 (5)
   * - 7
     - ``u_registers.u_lines`` count
     - ``u_registers.u_lines`` count
     - 31
     - 872.3
     - 3.7
     - -60.2
     -
     - +49.3
     - +142.9 (18)
   * - 8
     - port ``axi_arready``
     - ``u_axi`` spare_entry
     - 8
     - 257.0
     - 13.0
     - -66.7
     -
     - +52.6
     - +117.9 (5)
   * - 9
     - port ``axi_rresp``
     - ``u_axi`` rresp_q
     - 4
     - 216.6
     - 53.3
     - -38.0
     -
     - +54.0
     - +109.6 (3)
   * - 10
     - port ``axi_arready``
     - ``u_axi`` spare_line
     - 8
     - 255.7
     - 12.7
     - -66.6
     -
     - +54.2
     - +118.9 (5)
   * - S1
     - ``u_fill_hi`` u_macro
     - ``u_return`` ret_data_n
     - 7
     - 652.4
     - 49.5
     - -48.7
     - 239.8
     - +196.8
     - +333.8 (6)
   * - S2
     - ``u_fill_lo`` u_macro
     - ``u_return`` ret_data_n
     - 6
     - 629.5
     - 39.0
     - -50.4
     - 239.8
     - +222.1
     - +381.7 (6)
   * - S3
     - ``u_treelet_table`` u_macro
     - ``u_registers`` cfg_rdata
     - 1
     - 330.6
     - 2.6
     - -69.9
     - 239.8
     - +551.3
     - +589.3 (1)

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
     - port ``axi_rdata``
     - ``u_axi`` rdata_q
     - 9
     - 331.3
     - 9.5
     - -47.3
     -
     - +7.1
     - +137.1 (9)
   * - 2
     - port ``axi_arready``
     - ``u_axi`` ar_line
     - 6
     - 280.1
     - 14.1
     - -73.2
     -
     - +29.5
     - +108.3 (4)
   * - 3
     - ``u_registers.u_parks`` count
     - ``u_registers.u_parks`` count
     - 28
     - 900.0
     - 3.5
     - -59.5
     -
     - +32.8
     - +184.2 (25)
   * - 4
     - port ``axi_rvalid``
     - ``u_axi`` rvalid_q
     - 5
     - 246.9
     - 47.3
     - -44.2
     -
     - +36.9
     - +103.3 (5)
   * - 5
     - ``u_registers.u_parks`` event_count
     - ``u_registers.u_parks`` count
     - 28
     - 891.7
     - 3.4
     - -59.6
     -
     - +41.0
     - +191.8 (25)
   * - 6
     - ``u_request`` req_credit
     - ``u_slice*/u_requests`` bank_credits
     - 19
     - 798.7
     - 45.2
     - -64.0
     -
     - +43.0
     - +205.9 (15)
   * - 7
     - ``u_slice*/g_ray.u_ray`` busy
     - ``u_slice*/u_hit_path`` candidate_root
     - 22
     - 880.7
     - 4.5
     - -49.6
     -
     - +43.9
     - +170.0 (18)
   * - 8
     - ``u_slice*/u_hit_path`` formed_new_group
     - ``u_slice*/u_hit_path`` next_offset
     - 17
     - 884.9
     - 3.8
     - -47.5
     -
     - +45.2
     - +151.8 (17)
   * - 9
     - ``u_request`` req_credit
     - ``u_slice*/u_requests`` line_credits
     - 19
     - 796.3
     - 47.2
     - -64.5
     -
     - +45.2
     - +164.5 (16)
   * - 10
     - port ``axi_arready``
     - ``u_axi`` spare_entry
     - 8
     - 257.0
     - 13.0
     - -72.9
     -
     - +46.3
     - +111.7 (5)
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
     - -44.4
     - 239.8
     - +110.0
     - +273.6 (10)
   * - S3
     - ``u_fill_hi`` u_macro
     - ``u_return`` ret_data_n
     - 7
     - 652.4
     - 49.5
     - -48.7
     - 239.8
     - +196.8
     - +333.8 (6)

No endpoint fails setup in func mode at 1.000 ns.

No endpoint fails hold at FF in func mode.

Capture mode gives the same classes, figures and failing endpoints as func mode.
