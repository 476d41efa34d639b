First sign-off run of the slice
===============================

``signoff-slice-1`` is the first whole run of ``signoff run
signoff/traversal_slice.toml`` on the routed slice of commit ``35d0d75``'s
flow, with the RTL of ``cde81bf`` (before the slot views were widened). It
took 17 minutes 44 seconds on 8 jobs with 7.2 GB at its peak. Every check
passed but two::

    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 9 unread inputs not listed under [[allow]] what =
            "unread_input": bt_hit_node[72], bt_hit_node[73], bt_hit_node[74],
            bt_hit_node[75], bt_hit_node[76] and 4 more
    ERROR record       0 of 1 items passed, 0 s
    PASS  slack        54 of 54 items passed, 328 s
    PASS  clocks       15 of 15 items passed, 1059 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  lvs          7 of 7 items passed, 196 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  rtl          7 of 7 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 899 s
    figures: synth_cells=23812 core_area_um2=25895 cell_area_um2=6453
      power_mw=41.277 setup_slack_ns=0.052948 hold_slack_ns=0.006999

The unread inputs are the child-treelet field of the hit result
(``bt_hit_node[79:72]``), which the slice takes from the node line as it
leaves, and ``test_mode``, which no clock gate reads since their test enable
is ``scan_en``. Both follow from the interface and the review (row 19), so
they are now listed under ``[[allow]]`` with that reason. The record check
failed because ``runs/signoff.csv`` did not exist yet.

Figures of this run, from its log: setup slack +52.9 ps (SS), hold slack
+7.0 ps (FF), clock latency 253 ps at SS, skew 44 ps, port-register skew
20 ps, clock slew 31 ps at typical, static IR drop 0.557% against the slice's
0.6%, 41.3 mW on the virus workload (SRAMs at the specification's estimates),
no DRC marker beyond the stock ones, no router violation, utilization 53.8%.
Not run here: the levels check, which needs the top.
