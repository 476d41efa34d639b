ECO 1: ray starts disabled at reset, and REVISION
=================================================

Release 1.2 changes the top by a metal-only ECO on the Release 1.1 layout,
which ``make`` rebuilds from the frozen sources byte for byte
(``release-1.1-check``). ``CONTROL`` bit 0 now resets to 0, and ``REVISION``
(0x008) reads 0x0000_0102. The run ``eco-1`` is the ECO chain in the working build, with the scripts
committed as ``f8d8628``, and ``signoff-8`` repeated it from a clean clone of
``ade3b62`` with the same result: the patch, the connections, the routed DEF,
the netlist and the GDS are identical byte for byte.

Logic
-----

The equivalence checker, run once over the released netlist and the
synthesized patched RTL with registers paired by name, found three points
that differ, in 4 s: the data of ``u_registers.enable``,
``u_registers.stage_data[1]`` and ``u_registers.stage_data[8]``. Random
states over 8,192 vectors showed only the first, because the ``REVISION``
read needs 16 register bits at once.

Two forms of the change were built and mapped onto the spare masters alone.

.. list-table::
   :header-rows: 1

   * - Form
     - Inputs
     - Spare cells
   * - the patched cone, cut where a net equals a released net (33 of 53
       candidate matches proved by SAT)
     - 33
     - 27
   * - the released data nets, with the difference masked out (enable) or
       ORed in (bits 1 and 8); four released nets that compute part of the
       ``REVISION`` decode reused
     - 8
     - 10

The difference form was taken. Each difference was found by SAT to depend on
1 variable (enable: the top reset) and on 16 (the two data bits: the access
decode and the address), and both data bits share one decode.

.. list-table:: Spares used
   :header-rows: 1

   * - Region
     - Kind
     - Count
     - Use
   * - register port
     - inv
     - 4
     - enable's data net, decode, the two ORs
   * - register port
     - nor2
     - 4
     - enable mask, decode, the two ORs
   * - register port
     - nand2
     - 2
     - decode

No spare of another region, no spare flop and no spare clock gate was
needed. 266 of the top's 276 spare cells stay free.

Layout
------

The connections (29 pins, ``connections.tsv``) move only spare inputs off
their tie nets, connect the spare outputs, and move the three registers' D
pins onto the new nets. The 23 changed nets were routed on M2 to M7 with the
68,768 other nets held as special nets, in about 1.5 minutes and 2.7 GB. The
router and ``drt::check_drc`` found no violation, ``check_wiring`` no fault
and ``check_antennas`` no violation, and no diode was needed. Wire on the 23
nets grew from 171.3 to 380.6 um.

.. list-table:: Layers against the start (DEF, ``eco_layers.py``)
   :header-rows: 1

   * - Layers
     - Verdict
   * - V0, M1
     - unchanged
   * - V1, M2, V2, M3 (23 nets), V3, M4 (21), V4, M5 (17), V5, M6 (11), V6,
       M7 (3)
     - changed, only on the listed nets
   * - V7, M8, V8, M9
     - unchanged

The GDS of the ECO top was compared with that of the rebuilt Release 1.1 top
mask by mask, each layer flattened through the slices and cells and XORed
(``make eco1-masks``, 827 s in ``signoff-8``). Twelve of 44 layers changed,
all within the change's box, (48.4, 212.1) to (126.2, 229.1) um::

    layer     name       verdict   polygons   area (um2)
       20/0   M2         changed         97       0.4147
       21/0   V1         changed         70       0.0227
       25/0   V2         changed        117       0.0379
       30/0   M3         changed         91       0.5319
       35/0   V3         changed         77       0.0333
       40/0   M4         changed         75       3.7783
       45/0   V4         changed         83       0.0478
       50/0   M5         changed         58       2.0587
       55/0   V5         changed         36       0.0276
       60/0   M6         changed         23       3.9807
       65/0   V6         changed         12       0.0123
       70/0   M7         changed          6       0.7763
    MASK DIFF PASS: only M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 may change, and nothing else did

The masks that the change costs are therefore V1 to V6 and M2 to M7 of the
top: twelve. Every base layer, V0, M1 (also where the new V1 vias land on cell
pins), V7 to V9, M8, M9, the pins, labels and boundary are unchanged, and so
is the slice's GDS. A copy of the slice's GDS with one M1 box added fails the
same comparison (``MASK DIFF FAIL: changed outside the allowed layers:
M1``).

Sign-off's ``frozen`` check in ``signoff-8`` compared the ECO layout with the
rebuilt Release 1.1 DEF and passed all 14 items: ports, pins, pin order,
outline, placement, base layers and clock tree with 0 changes, and the
layers V0, M1, V7, M8, V8 and M9 with 0 changes outside the excepted nets
(21 changes on M1, all new V1 vias of the change's nets, allowed by
``frozen.except``). Its figures, held by the configuration's goals::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 23

Timing of the changed paths
---------------------------

Extracted with the platform's rules, at SS and FF. Setup and hold are the
worst through each net, before and after, in ps.

.. list-table::
   :header-rows: 1

   * - Net
     - Setup SS before, after
     - Hold FF before, after
     - Worst endpoint after
   * - whole design
     - 27.8, 27.7
     - 14.1, 14.1
     -
   * - ``eco1_enable_d``
     - new, 411.3
     - new, 51.2
     - ``u_registers.enable``
   * - ``eco1_stage_data_1_d``
     - new, 396.0
     - new, 84.8
     - ``u_registers.stage_data[1]``
   * - ``eco1_stage_data_8_d``
     - new, 279.5
     - new, 98.4
     - ``u_registers.stage_data[8]``
   * - ``_02333_`` (top reset, read by the enable mask)
     - 200.2, 194.4
     - 32.1, 35.0
     - ``u_table.entry[43]``
   * - ``_31787_`` (decode input)
     - 410.6, 301.7
     - 86.9, 92.4
     - ``u_registers.stage_data[8]``
   * - ``_31903_`` (bit 8's released data net)
     - 379.3, 279.5
     - 61.8, 98.4
     - ``u_registers.stage_data[8]``

No pin is over the slew or load limit before or after.

Sign-off
--------

``signoff run signoff/node_addresser_eco1.toml --record`` in ``signoff-8``:
SIGNOFF PASS, 30 checks passed, with setup +34.4 ps (SS), hold +13.7 ps
(FF), shift setup +2.38 ns, worst slew 279.3 ps, static drop 1.081% (VDD) and
1.222% (VSS), power 293.1 mW, coverage 100% of lines and 99.7% of branches,
and 28 of 30 and 20 of 20 mutants caught on the patched RTL. ``equiv``
compared the ECO netlist with the resynthesized patched netlist and ``rtl``
with the patched RTL. Slack and drop match Release 1.1's (``signoff-7``)
within 0.1 ps and 0.001 points, as the changed paths have hundreds of
picoseconds to spare.

Weak points
-----------

- While the other nets are held as special nets, the clock nets lose their
  non-default spacing rule. One new wire (``eco1_n39679``, M6, near
  (53.1, 222.4) um) runs 0.032 um from ``clock_root_out``, at the layer's own
  spacing but under the rule's. It is no DRC violation, and the coupling is
  extracted and timed, but the clock root has less shielding there than the
  tree was built with.
- The method rests on the router leaving special nets alone, which held in
  every trial and is not a documented promise. The DEF comparison and the
  mask comparison check it after the fact.
- The DEF comparison counts a via's M1 enclosure with the via, and the
  sign-off ``frozen`` check counts it as M1, so its M1 item excepts the
  change's own nets. The GDS comparison shows that the M1 mask is unchanged.
- The matches that the cone form uses are proved by SAT one by one; the
  difference form's reused nets are exact over the difference's variables
  by their truth tables. Either way, the ECO netlist is proved equal to the
  patched netlist register by register afterwards (``make eco1-proof``), and
  the released netlist fails that proof.
