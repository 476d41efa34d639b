Flat static IR
==============

``own-2`` ran ``make flat-ir`` on the top of ``route-5`` (the denser grid)
with the slices of ``route-4``. The script merges each slice copy's layout
into the top's DEF by its placement and orientation, loads every cell with
its power from the sign-off command's virus-workload tables (the slice's
table for every copy, the top's from the ``--only power,ir`` run of
``route-5``), loads the SRAMs with the specification's estimates in place of
their views, scales all by 1.25, and feeds each rail at the bump points of
``signoff/node_addresser.toml``::

    flat layout: 4 slice copies merged into the top in 7 s
    power at virus load: cells 39.9 mW, SRAMs 77.8 mW, analysed at 1.25 times: 147.1 mW
    | rail | cell pins | worst drop | of 0.7 V | limit | where | result
    | VDD | 204661 | 10.13 mV | 1.45% | 3.0% | rebuffer2223 (292.9, 214.4) | pass
    | VSS | 204661 | 10.65 mV | 1.52% | 3.0% | _48533_ (277.6, 204.9) | pass

The maps (``ir_vdd_route5.png``, ``ir_vss_route5.png``, 2 um a pixel, full
scale 21 mV) peak in the spine beside the fill-buffer SRAMs. The figures are
estimates, because the SRAM powers are.

The flat figure is lower than the sign-off command's drop at the top level
(2.52%), for two reasons seen in the tables: the sign-off run counts each
slice at its own run's 41.3 mW, which adds the SRAMs' estimates to the power
that their views already give (about 2.5 mW each), where the flat run takes
the estimates alone; and it draws each slice's current at the slice's supply
pins, where the flat run draws it at the cells. The top's own share against
its 1.8% stays a miss in ``signoff/pending``.
