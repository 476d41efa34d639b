Clock rules and flat skew at the 1.000 ns grade
===============================================

Both levels were built from synthesis at 1.000 ns in a build folder of
their own, on four threads throughout (``ROUTE_THREADS=4``), once with the
flow as set up for the grade (``clock-base``) and then after each change
below. Flat skew and flat timing were read with ``make flat-skew`` and
``make flat-timing FLAT_MODES=func`` on the flow's extraction, since no
sign-off run was made. The rule check is ``make ndr-check``.

Non-default rules
-----------------

The top's trunk, branches and delay stages carried ``clock_trunk`` at twice
the width and spacing, and the tree builder gave its root nets a rule of
twice the spacing. The router wrote much of the trunk at the layer's least
width, and with that it dropped the rule's spacing:

::

    [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are written as taper,
    without the rule's spacing, since the cuts under them have to be as wide as the metal, or the layer's table
    of widths lacks theirs.

The doubled widths (0.036 um on M2 and M3, 0.048 on M4 and M5, 0.064 on M6
and M7) are not in the layers' width tables (M6 allows 0.032, 0.16, 0.288
and wider), so the trunk could not be drawn at the rule's width. On the
Release 1.3 top, 1,352 of the trunk's 1,495 places on M6 and M7 lay more
than 2 um from any pin. The root rule lost its spacing at the stubs into
the pins of the clock gates and root buffers, where the neighbouring cells'
own stubs sit on the next track: 1,901 of its 1,917 places lay on M2 and
M3 within 0.1 um of the net's pin. The clock nets are routed on M4 and
above.

Both levels now give their clock nets one rule, ``clock_spacing``, at the
layer's own width with twice the spacing from M4 up and the layer's own on
M1 to M3. The nets that the tree builder ruled take it after the tree is
built. With that the router wrote 36 um of rule wire as taper at the top
(DRT-9922, against 1,320 um at Release 1.3), and 53 of the 55 places left
lay on the branch to ``u_slice2`` in one crowded stretch. The ECO stage therefore routes again, the rule
nets first, every rule net that another net or a supply strap comes nearer
than the rule's spacing, together with those nets, in up to three passes.
At the top the first pass took 21 nets and the second and third 2 each,
the two root nets below, which the router put back where they were.

``ndr-check`` reads every routed net under a rule and measures each wire
segment against the rule's width and every wire, via, patch and pin of
every other net, supply straps included, on M2 and above. A place is each
pair of shapes under the wider of the two nets' spacings. The fault target
``ndr-check-faults`` lays 2.5 um of the slice's clock wire on the free track
beside a signal wire on M4 and expects the check to fail there:

::

    fault: clk laid beside _10259_ on M4 from (112.520, 2.892) to (115.021, 2.892)
    clock_wire_beside_signal: fails as it should (places under the rule's spacing: 1 (by layer: M4 1; by other shape: segment 1))

Flat skew
---------

The flat skew runs from the earliest to the latest late arrival at any flop
or SRAM. At ``clock-base`` the early end was the top's centre group
(457.2 ps at SS) and the late end the slices' ``g_ray`` flops (523.7 ps).
The slices' own registers spread over 52 ps below their pins, so the top's
groups only have to lie inside the slices' range. The balance step had
aimed each group's mean at an estimate of the slices' mean, read from the
slow view's clock tree paths at zero input slew, which put the slices
21 ps early against the extracted layout.

The step now reads the slices' earliest and latest registers from the
view at the slew that each slice pin sees, the shortest path taken from
the early derate to the late one, and centres the middle of each group's
earliest and latest registers on the middle of the slices'. Whole delay
stages (some 24 ps each) go in while they bring a group nearer, and the
tap is then sized from BUFx6f to BUFx24 for the rest. The estimate held
the slice ends to within 1 ps of the extracted ones on ``clock-base``
(271.7 and 323.1 ps against 270.7 and 322.7 ps below the driver, worked
by hand for ``u_slice0`` from its extracted slew and arrival). Sizing
the slice repeaters on the global routes was tried in ``clock-skew-1`` and
dropped, because after extraction it spread the slice pins over 11.3 ps,
against 6.9 ps with equal repeaters. From ``clock-skew-3``'s tree step:

::

    slice registers from 485.8 to 548.1 ps on the global routes, middle 517.0 ps
    west group: 2 delay stages and a BUFx8_ASAP7_75t_L tap, registers from 497.6 to 524.4 ps, middle -6.0 ps from the target
    centre group: 2 delay stages and a BUFx12f_ASAP7_75t_L tap, registers from 501.7 to 539.1 ps, middle 3.4 ps from the target
    east group: 2 delay stages and a BUFx24_ASAP7_75t_L tap, registers from 496.5 to 540.6 ps, middle 1.6 ps from the target

The flat skew is now the slices' own range at both corners, with the
centre group's latest flop 0.4 ps above it at SS. The SRAM clock pins stay
on the register tree as before.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Places under a rule: slice, top
     - Flat skew SS, FF (ps)
     - Flat setup SS, hold FF (ps)
     - Port registers top, slices, SS/FF (ps)
     - Insertion SS, mean and latest (ps)
   * - ``signoff-9`` (0.9 GHz, read with ``ndr-check``)
     - ``988b2f2``
     - 12, 3,981 (and 219 segments under the width)
     - 66.6, 45.7 (sign-off)
     - +46.1, +13.3 (sign-off)
     - 24.0/17.9, 16.1/12.4
     - 476.1, 501.9
   * - ``clock-base``
     - ``d6f3871``
     - 8, 4,616 (and 230)
     - 66.5, 49.6
     - +25.9, +13.5
     - 13.4/8.7, 20.7/11.7
     - 488.3, 523.7
   * - ``clock-ndr``
     - ``963904f``
     - 0, 55
     - 71.3, 54.2
     - +14.8, +13.6
     - 20.4/20.0, 20.7/11.7
     - 469.1, 504.8
   * - ``clock-skew-1``
     - ``7f60724``, one pass of the rule repair
     - 0, 0
     - 62.7, 40.6
     - +35.7, +5.6
     - 18.1/21.9, 20.7/11.7
     - 472.4, 505.1
   * - ``clock-skew-2``
     - ``4cce006``
     - 0, 9
     - 56.8, 37.0
     - +35.0, +5.4
     - 20.4/16.5, 20.7/11.7
     - 473.7, 503.5
   * - ``clock-skew-3``
     - ``8ab6a12``
     - 0, 6
     - 56.7, 37.0
     - +37.5, +5.4
     - 20.4/16.5, 20.7/11.7
     - 473.7, 503.5

At ``clock-skew-3`` the levels alone read setup +39.9 ps (SS) and hold
+12.7 ps (FF) for the slice, as at ``clock-base``, and +32.7 and +5.4 ps for
the top, against +25.9 and +13.5 ps. The router left no violation at
either level in any run. The worst hold at FF is a scan path between the
top's fill and AXI flops, which the ECO stage repairs to its 5 ps margin.
``clock-ndr`` lost 11 ps of flat setup, on an AXI input path, while the top
alone gained 4.4 ps (+30.3 against +25.9 ps). Its balance, still aimed at
the means, left the centre group 11 ps from its target.

Open
----

- ``ndr-check`` fails on the top with 6 places: the M4 stubs of the root
  nets ``clknet_0__13972_`` and ``clknet_0__13991_`` lie 0.030 and 0.045 um
  from the pads of VSS vias on M4, against 0.048 um. The router does not
  hold a rule's spacing to supply wires, and routing them again put them
  back.
- M1 to M3 hold only the layer's own spacing for clock nets, because the
  stubs into cell pins on M2 cannot keep twice that beside the
  neighbouring cells' stubs.
- The hold at FF fell from 13.5 to 5.4 ps, within the 5 ps that the flow
  aims at.
- No whole sign-off run was made, so the figures come from the flow's
  extraction, not sign-off's parasitics. ``flat-timing`` ran in func mode
  only. ``signoff run signoff/node_addresser.toml --only clocks,slack`` on
  the ``clock-skew-3`` top passed slack (54 of 54 items, setup +31.1 ps at
  SS, hold +4.5 ps at FF, the slices by their views); its clocks check did
  not end within 25 minutes, nor alone within 35, beside other work on the
  machine, so port registers were judged by ``flat-timing`` only.
- The flat skew now equals the slices' own spread (56.4 ps at SS). Going
  lower needs a tighter tree inside the slice.
