Metal-only changes
==================

A change after tape-out may touch metal and vias only. It is made on the
routed top of a release, whose RTL, testbench, model and flow stay as that
release left them, so that ``make`` still rebuilds its databases. Each change
lives in a folder of its own, ``eco/ecoN``, as patches for ``patch -p1``
against those sources. No rule of the default ``make``, ``make ci`` or
``make signoff`` applies one.

=================  ==========================================================
Patch              Changes
=================  ==========================================================
``rtl.patch``      the RTL of the change, and the new ``REVISION`` value
``tb.patch``       the testbench: checks of the change, whatever the existing
                   runs need to pass with it, and ``CASES`` in
                   ``bench_pkg.sv`` pointed at the patched cases
``model.patch``    the reference model, where its cases change
=================  ==========================================================

Every change must give ``REVISION`` a new value in its ``rtl.patch``. The
value is a constant of the register port's read multiplexer, so it costs a
few spare gates in the register port's groups, on the data bits of the
staging register that change.

Running a change
----------------

The stages are make targets that take the change's name, such as
``make eco-route ECO=eco2``. Each target makes the ones above it.

=========================  ====================================================
Target                     Step
=========================  ====================================================
``eco-src``                ``rtl``, ``tb``, ``model`` and ``tests/cases``
                           copied to the ECO's ``src`` folder, the patches
                           applied with no fuzz, and the cases written again by
                           the patched model; a patch that no longer applies
                           stops the build
``eco-synth``              synthesis of the patched RTL, as the top is
                           synthesized
``eco-patch``              the registers whose next state changed, found by
                           the equivalence checker against the start's
                           netlist, their new logic cut where it meets nets of
                           that netlist (each match proved by SAT), and mapped
                           onto the spare cells' masters
                           (``scripts/eco_patch.py``)
``eco-spares``             a free spare for each gate, those of
                           ``ECO_SPARE_REGION`` first, then the nearest
                           (``flow/eco_spares.tcl``)
``eco-route``              the connections made and only the changed nets
                           routed, lowest layers first (``flow/metal_eco.tcl``)
``eco-gds``                the GDS, merged as the top's
``eco-proof``              the ECO's netlist proved equal to the patched
                           netlist, register by register
``eco-masks``              the GDS compared with the start's, mask by mask
                           (``scripts/mask_diff.py``)
``eco-picture``            the change's region with its nets highlighted
=========================  ====================================================

``eco-proof-faults``, ``eco-layers-faults``, ``eco-connection-faults``,
``eco-spacing-faults`` and ``eco-masks-faults`` run the checks above on broken
inputs, each of which must fail: the start's netlist, which lacks the change;
copies of the ECO's DEF with an M1 rail or a V1 via of another net moved;
four bad files of connections; the ECO's route with one changed net's wire
replaced by a segment at the layer's least spacing beside a clock root; and a
copy of the slice's GDS with an M1 box added.

=======================  ======================================================
Variable                 Meaning
=======================  ======================================================
``ECO``                  the change's folder under ``eco/``
``ECO_START``            the routed top the change is made on; by default
                         ``build/node_addresser/layout/final.odb``, with its
                         DEF, netlist, SDC and GDS beside it
``ECO_SPARE_REGION``     the spare region taken first, ``registers`` by
                         default
``ECO_CONNECTIONS``      a file of connections in place of ``eco-spares``'s
=======================  ======================================================

The start and the slice's views and GDS in the build are read where they
stand and never made by these targets, since a newer flow script would
otherwise route both levels anew before the change. A hash of the start
tells when the later stages must run again. Every output goes to
``build/node_addresser_ecoN``, which is also the folder that the project's
own checks read with ``TOP_LEVEL=node_addresser_ecoN``.

Routing
-------

The other nets of the design are held as special nets while the changed
ones are routed, because the router moves the wires of its neighbours,
whatever their type. A held net with a non-default rule, such as the clock
root's double spacing, is shown to the router with each shape above M1
widened by the rule's spacing less the layer's, so that a new wire keeps
the rule.

The changed nets are routed in rounds. The first round may use M2 and M3
only, and each later round one layer more, up to M7. A net that a round
leaves with a violation or an antenna is routed again in the next, while the
nets already routed are held. Every changed net is routed anew, so the
layers of its old wire change too. In the runs ``eco-trial-1`` and
``eco-replay-1``, the router took up the whole wire of a net that only gained
a pin wherever that wire reached above M3, so keeping such a wire gained
nothing.

The stage fails unless, after the last round, the router leaves no violation
on the changed nets, ``drt::check_drc`` and the router's check of the wiring
find nothing, ``check_antennas`` finds no violation, the cell count is that
of the start, ``scripts/eco_layers.py`` finds the DEF changed only on the
changed nets and only on V1 to M7, and no shape of a changed net lies closer
to another net's wiring than the wider of the two nets' rules.

``eco.txt`` beside the ECO's layout gives the rounds, the masks that the DEF
comparison finds changed, the places closer than a rule (none), the spares
used, the length of each rerouted net, the layers against the start and the
slack through each changed net before and after.

Sign-off of a change
--------------------

A change that is released gets a sign-off configuration of its own,
``signoff/node_addresser_ecoN.toml``, with the top's limits, a ``[frozen]``
table against the start's DEF and its own goals, and a design file
``designs/node_addresser_ecoN.json`` on the patched sources. The project's
own checks read the top's settings through ``flow/node_addresser_ecoN``,
whose ``settings.tcl`` sources those of ``flow/node_addresser``.

Folders
-------

``eco1`` holds the patches of Release 1.2, a metal-only change of the
Release 1.1 top in which ``CONTROL`` bit 0 resets to 0 and ``REVISION``
reads 0x0000_0102. Release 1.3 is laid out anew with that change in ``rtl``,
so ``eco1`` no longer applies to the sources and is kept as the record of
Release 1.2. That release, with its sign-off configuration and the hashes of
the Release 1.1 layouts that it was made on, is built from its own commit
(``4de5adb``).

``rehearsal`` holds a change that is never released, ``REVISION`` reading
0x0000_0104. It was made on the Release 1.3 top to try the stage (run
``eco-rehearsal-1``).
