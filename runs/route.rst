Clock tree and routing
======================

``route-1`` took the slice from its placed database through the clock tree,
global and detailed routing, fill and GDS with ``make
build/traversal_slice/layout/final.gds``, wrote its views, and ran the whole
sign-off. The top followed with the slices as macros.

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and
hung on the register tree afterwards. The first hang joined each SRAM pin to
the nearest leaf net of the ungated tree. All four data SRAMs landed on one
leaf, up to 80 um from its buffer, and were clocked 170 ps after the
registers::

    425.9 source latency u_bank.g_data[3].u_data.u_macro/clk ^
   -257.2 target latency u_bank.bank_data[481]$_DFF_P_/CLK ^

Hold repair then started at -162 ps on the SRAM write data and stopped at its
buffer limit (6,626 buffers). The eastern data SRAMs have no ungated leaf
near them, because the bank's registers there are behind clock gates. Each
SRAM now gets a copy of the nearest leaf buffer, fed from that buffer's input
net and placed at the SRAM pin. A copy placed beside the leaf buffer instead,
so that the long wire hangs on the copy alone, was worse, and
``repair_clock_tree`` changed nothing (67.2 ps of skew before and after).

.. list-table::
   :header-rows: 1

   * - SRAM clock hang
     - Data SRAM 3 latency, SS (ps)
     - Hold WNS before repair (ps)
     - Hold buffers
   * - on the nearest leaf net
     - 426
     - -162
     - 6,626 (limit)
   * - copy of the leaf buffer, beside it
     - 360
     - -107
     - 6,628 (limit)
   * - copy of the leaf buffer, at the SRAM pin
     - 336
     - -77
     - 6,569

The eastern data SRAMs remain about 45 ps later than the mean register
arrival. This costs hold buffers on their inputs but no setup.

Slice
-----

Every stage ran on eight threads. Global routing left 2 gcell edges above the
adjusted capacity, both with free tracks, and detailed routing ended with no
violation in 3.4 s. There are no antenna rules in the kit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Utilization
     - Wall time (s)
     - Peak memory (MB)
   * - detailed placement (ideal clock)
     - -3.7
     - +1.6
     - 50%
     - 2
     - 432
   * - clock tree and repair
     - +27.7
     - +13.1
     - 53%
     - 16
     - 1,041
   * - global route and repair
     - +27.5
     - +15.0
     - 54%
     - 11
     - 1,050
   * - detailed route, extracted
     - +27.8 (SS)
     - +8.3 (FF)
     - 54%
     - 6
     - 1,042
   * - sign-off
     - +52.9 (SS)
     - +7.0 (FF)
     - 53.8%
     - 1,064
     - 7,300

The sign-off run (``signoff run signoff/traversal_slice.toml -j 8``) passed
26 checks and failed two::

    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": bt_hit_node[72], ...
    PASS  slack        54 of 54 items passed, 328 s
    PASS  drc          3 of 3 items passed, 814 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  clocks       15 of 15 items passed, 1059 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for traversal_slice: run once with --record, and commit it

The unread inputs are bits 79 to 72 of ``bt_hit_node`` and one more, which
the hit path does not take. Both misses are in signoff/pending. The other
figures were: clock skew 44 ps, mean insertion 253 ps at SS and 145 ps at
FF, port registers within 20 ps of the mean, clock-pin slew 31 ps, IR drop
0.557% (3.9 mV, against 0.6%), 41.3 mW, no DRC marker and no router
violation, 427 SLVT cells of 38,306 (1.1%).

Slice after the RTL change
--------------------------

The slice was built again on the RTL of ``67bbf0f``, with the ECO stage's
repair at a 20% slew margin (197 hold buffers, no slew repair needed). The
whole run with ``--record`` passed every check but ``record``, whose pending
row no longer applied and was removed. The next whole run (21 minutes, 7.2
GB) ended in ``SIGNOFF PASS traversal_slice: 28 passed``. Setup was +51.1 ps at SS and hold
+13.2 ps at FF, clock skew 35 ps, mean insertion 259 ps at SS and 154 ps at
FF, port registers within 19 ps of the mean, clock-pin slew 29 ps, IR drop
0.388%, 41.3 mW, utilization 53.5%, and 1,130 SLVT cells of 37,268 (3.0%).

Top
---

The top was synthesized with the slice's slow view and placed. The tree
builder balanced the slices by the latency of their views: their clock pins
are reached at about 165 ps at SS, and the top's registers at up to 555 ps.
The nets from the clock port to the slices carry a rule of double width and
spacing.

In the first top layout the worst path at global route ran from slice 0's
``bank_data`` to the return register and read -90.6 ps. It read +42.5 ps
once routed and extracted, because the estimates put 40 ps more on the
capturing clock and about 10% more on each long wire. Its first check
(``--only slack,electrical,clocks``) passed slack and clocks (skew 62 ps,
port registers within 38 ps of the mean) and failed on slews at SS::

    fail slew/func/SS: 5 pins over; worst load_slew22207/A 0.3795 ns (at most 0.32), load_slew23378/A 0.3493 ns (at most 0.32)

The flow's extraction gave that pin 310 ps, so sign-off reads such long nets
about 22% slower. The slice's RTL then changed and both levels were built
again. With the new views, electrical repair on global routes buffered
9,991 nets, most of them nets over or into the slices that the router's own
crosstalk rule wanted sharper (RSZ-9972), and global routing failed::

    [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill, up to 146% near (160.7, 171.0) um.
    [ERROR GRT-0232] Routing congestion too high.

That repair was taken out of the global-route stage, and the slew repair
moved to the ECO stage on extracted wires, with a 20% margin. On the top it
did not converge:

.. list-table::
   :header-rows: 1

   * - Top, extracted
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Slew pins over 320 ps
     - Router violations
   * - detailed route
     - +35.7
     - +12.5
     - 40
     - 0
   * - ECO round 1 (812 buffers, 670 of them for crosstalk)
     - -55.4
     - +13.3
     - 27
     - 0
   * - ECO round 2 (260 buffers)
     - not extracted
     -
     -
     - 3,871, stopped after 15 minutes

A 20% margin in the tree stage, on placement estimates, added only 11
buffers and changed nothing after routing, and a wire limit of 100 um there
(1,177 buffers) left 37 pins over, as before. Among the worst are scan hops
between return registers at the spine (``u_return.ret_data_n[1076]`` QN to
``ret_data_n[1103]`` SI at 378 ps), which no repair buffers. The top now takes no ECO round
(``eco_rounds`` is 0) and goes to sign-off with its slew misses, which stand
in signoff/pending. The final top routed with no violation in 152 s (2.7
GB), at +46.2 ps setup (SS) and +8.6 ps hold (FF) extracted, with 2.4% of the
die above what detailed routing can fill at global route.

Not done: a way to keep the router's repair from buffering for crosstalk,
which the flow's commands do not reach, and the top's own trunk with matched
branches that the specification describes. The top's tree is the tree
builder's, balanced by the slices' view latency.

The whole run of the top (``signoff run signoff/node_addresser.toml -j 8
--record``, 46 minutes, 14.3 GB) failed three checks::

    FAIL  structure    5 of 7 items passed, 50 s
    FAIL  electrical   10 of 19 items passed, 862 s
            fail slew/func/SS: 52 pins over; worst load_slew9203/A 0.3827 ns (at most 0.32), load_slew8564/A 0.3818 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_leaf1.middle_data[5]$_DFF_P_/D 0.3345 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1107 s
            fail drop/VDD: 4.3254 % (at most 1.8), 30.3 mV at u_slice0 (87.972, 352.167)
            fail drop/VSS: 3.916 % (at most 1.8), 27.4 mV at u_slice3 (261.924, 89.457)
    PASS  slack        54 of 54 items passed, 864 s
    PASS  clocks       15 of 15 items passed, 2317 s
    PASS  drc          3 of 3 items passed, 2753 s
    PASS  levels       1 of 1 items passed, 0 s

Setup was +28.0 ps at SS and hold +10.6 ps at FF. The top's registers had
62.9 ps of skew and a mean insertion of 490 ps at SS and 289 ps at FF, and
its port registers lay within 32.1 ps of the mean at SS, which passes the
check (55.6 ps) but not the 30 ps of the specification. Clock-pin slew was
33 ps, power 197.8 mW, utilization 78.6%, and 2,743 of the top's 58,232 cells
are SLVT (3.5% with the slices' cells). There was no DRC marker and no router
violation. The structure faults are the constant ``axi_araddr[5:0]`` and the
unread ``axi_rlast``, ``axi_rresp[0]`` and ``cfg_addr[1:0]``, which have
since been listed under ``[[allow]]``. The slews and the drop are in
signoff/pending.

