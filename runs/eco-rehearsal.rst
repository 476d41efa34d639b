ECO rehearsal on the Release 1.3 top
====================================

The metal-only stage was reworked for Release 1.3 and rehearsed on the
Release 1.3 top with a change that is not released: ``REVISION`` reads
0x0000_0104 in place of 0x0000_0103 (``eco/rehearsal``). The rework answers
the two weak points of ``eco-1``. A new wire kept only the layer's spacing
to a clock root, whose rule asks double, and ECO 1 changed twelve masks for
23 nets. Three runs are recorded here.

``eco-trial-1``
    trials of the stage on the Release 1.1 slice, with a change of nine nets
    written by hand, in a scratch build
``eco-replay-1``
    ECO 1's patches made again with the reworked stage on the Release 1.1
    top, rebuilt from ``4de5adb``'s sources and equal to every hash of
    ``eco/release-1.1.sha256`` of that commit
``eco-rehearsal-1``
    ``make eco-route`` and every later ECO target with ``ECO=rehearsal`` on
    the Release 1.3 top of the main build, in a build folder of its own

All ran on four threads, with the scripts of the commit that adds this
record. A second run of the stage on the rehearsal's connections, in a
scratch folder, wrote the same DEF byte for byte.

Cause and fix
-------------

Every net that an ECO leaves alone is held as a special net while the
changed ones are routed, and the router reads no non-default rule of a
special net. A held net with a wider rule is now shown to the router with
each shape above M1 widened by the rule's spacing less the layer's. After
the last round, every shape of a changed net is measured against every other
net's wiring, at the wider rule of the two, and the stage fails on any place
that is closer (``9_eco.spacing.rpt``).

ECO 1 routed its 23 nets on M2 to M7 in one pass. The stage now routes in
rounds, M2 and M3 first, and gives a net one more layer only when a round
leaves it with a violation or an antenna. The widened shapes stand in the
router's report as violations among held nets alone, and only the changed
nets' violations count. ``drt::check_drc`` judges the real wiring afterwards.

The trials showed that the router routes anew the whole wire of a net that
gains a pin wherever that wire reaches above M3. A net kept its wire and
gained a branch only where the wire lay on M2 and M3. Keeping the wire, with
its own guides added or with the round's top layer at or above the wire's,
changed nothing, so every changed net is routed anew and the layers of its
old wire change too.

The first try of the rehearsal took four of its eight spares from a group of
the treelet table, nearer than the register port's second group, because
the free spares were sorted by distance after their region. They are now
sorted by region first.

Rehearsal
---------

The start was the Release 1.3 top of the main build, read through links,
whose ``final.odb``, ``final.def`` and ``final.gds`` hash to
``082a7a06...``, ``a64404f4...`` and ``50aecf2e...``.
The equivalence checker found three registers whose next state differs,
``u_registers.stage_data[0]`` to ``[2]``. The cone of the patched netlist
would have taken 77 spare cells. The difference form took 8 on five nets of
the released netlist, all from the register port's two groups.

.. list-table:: Spares used
   :header-rows: 1

   * - Region
     - Kind
     - Count
   * - register port
     - inv
     - 4
   * - register port
     - nand2
     - 4

The 23 connections changed 19 nets, which routed in the first round on M2
and M3, with 66,997 nets held and 11,286 shapes widened::

    round layers       nets  violations  among held  nets failed
        1 M2 to M3       19           0       11393            0

    checks       router 0 on the changed nets and drt::check_drc 0 violations at the end,
                 the router's wiring check 0 faults, check_antennas 0 violations
    0 places where a changed net's shape is closer to another net's wiring
    than the wider of the two nets' rules asks (non-default or the layer's least).

Wire on the 19 nets grew from 110.3 to 221.9 um. Setup (SS) and hold (FF)
of the whole design stayed at +52.2 and +14.4 ps in the stage's own
extraction, and the worst path through a changed net kept +271.3 ps of
setup (``u_registers.stage_data[2]``). No pin is over the slew or load limit
before or after.

Every new wire lies on M2 and M3, with vias V1 and V2. The layer comparison
of the DEFs found eight layers changed, V1 to V4 and M2 to M5. V3, M4, V4 and
M5 changed only where old wire was taken up: on M4 that of seven nets, the
released data nets of the three registers, two other nets that the patch
reads and two tie nets of the spares, and on M5 that of two of them. The GDS
comparison, mask by mask and flattened through the slices and cells,
agreed (``make eco-masks``, 805 s)::

    layer     name       verdict   polygons   area (um2)
       20/0   M2         changed        145       3.0969
       21/0   V1         changed         51       0.0165
       25/0   V2         changed        245       0.0794
       30/0   M3         changed        128       1.2206
       35/0   V3         changed         23       0.0099
       40/0   M4         changed         13       1.8887
       45/0   V4         changed          6       0.0035
       50/0   M5         changed          3       0.0114
    8 of 44 layers changed, in 805 s
    MASK DIFF PASS: only M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 may change, and nothing else did

The ECO's netlist was proved equal to the synthesized patched netlist,
register by register, and the start's netlist failed the same proof on the
first register of the change::

    ECO PROOF PASS: .../layout/final.v equals .../synth/netlist.v, register by register (... 7 s)
    start_netlist: fails as it should (ECO PROOF FAIL: the comparison ended NOT-EQUIVALENT:
      the designs differ at u_registers.stage_data[0]:data in frame 1; ...)

Every fault copy failed as it should: the two DEF copies of the layer
comparison, the four bad files of connections, the slice's GDS with an M1
box, and the route with one changed net's wire replaced by a segment beside
a clock gate's root net::

    close_wire: fails as it should (2 places where a changed net is closer to another net than
      their rules ask, first rehearsal_stage_data_1_d _13928_ M4, ...)
    rehearsal_stage_data_1_d       _13928_                            M4       284.221    229.476    0.024    0.048

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Nets
     - Layers of new wire
     - Nets changed on M4, M5, M6, M7
     - Masks changed
     - Places closer than a rule
   * - ``eco-1`` (Release 1.2)
     - Release 1.1 top
     - 23
     - M2 to M7
     - 21, 17, 11, 3
     - 12 (V1 to V6, M2 to M7)
     - 1 (0.032 um to ``clock_root_out`` on M6)
   * - ``eco-replay-1``
     - Release 1.1 top
     - 23
     - M2, M3
     - 6, 1, 1, 1 (old wire taken up)
     - 12 (V1 to V6, M2 to M7)
     - 0
   * - ``eco-rehearsal-1``
     - Release 1.3 top
     - 19
     - M2, M3
     - 7, 2, 0, 0 (old wire taken up)
     - 8 (V1 to V4, M2 to M5)
     - 0

The GDS comparison of ``eco-replay-1`` (982 s) found the same twelve layers
as ``eco-1``, with 14, 6, 3 and 2 polygons changed on M4 to M7 against 75,
58, 23 and 6. M5 to M7 changed for one net alone, the top's reset
``_02333_`` (93.5 um, on M1 to M7), which the patch reads and which the
router routed anew on M2 and M3 (98.8 um). Its worst setup slack went from
+200.2 to +180.3 ps (SS), against +194.4 ps in ``eco-1``.

Not done or not shown
---------------------

- No round beyond the first was needed in ``eco-replay-1`` or
  ``eco-rehearsal-1``. The retry with a wider range ran only in
  ``eco-trial-1``, on the slice, where a temporary copy of the script marked
  two nets of the first round as failed: they were routed again on M2 to M4
  with the others held, and every check passed.
- The masks that a change costs still include the layers of every old wire
  that is taken up. Cutting such a wire at its lowest via and leaving the
  metal above would keep those masks, at the cost of dead metal that the
  wiring check counts as a fault. It was not tried.
- A widened shape on M4 and M5 is wider than 0.025 um, where the layer asks
  0.072 um of spacing, so near clock roots a new wire keeps more than the
  rule's spacing there.
- The start itself does not keep its clock rules' spacing. The stage's
  measurement, run on the start from a scratch script with the stage's own
  procedures, found 2,094 places where another net lies closer to one of the
  20 ``clock_trunk`` nets than the rule asks, on 561 pairs of nets, 1,368 of
  them on M6 at the layer's 0.032 um against 0.064 um. For the 371
  ``CTS_NDR_0`` nets it found 2,168, nearly all on M2 at 0.018 um against
  0.036 um. The 11,393 violations among held nets in the rehearsal's route
  (6,011 metal spacing, 3,329 widths outside the layer's table, 1,267
  shorts and others) come from the widened shapes meeting such neighbours
  and from their widths. The ECO's wires are thus held to a stricter
  spacing than the layout around them.
- The rehearsal was not signed off and has no configuration of its own, and
  its testbench was not run. The bench checks ``REVISION`` against
  0x0000_0103, so a released change would carry a ``tb.patch`` too.
- The main build's top may be built again before Release 1.3. The hashes
  above name the layout that this rehearsal read.
