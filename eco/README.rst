Metal-only changes
==================

A release after tape-out changes metal and vias only. The frozen design's
RTL, testbench, model and flow stay as Release 1.1 left them, so that
``make`` still rebuilds its databases, and ``release-1.1.sha256`` holds the
hashes of the netlists, DEFs and GDS files that Release 1.1 signed off
(``make release-1.1-check`` compares a rebuild with them). Each change lives in
a folder of its own, ``eco/ecoN``, as patches for ``patch -p1`` against the
frozen sources.

=================  ==========================================================
Patch              Changes
=================  ==========================================================
``rtl.patch``      the RTL of the change, and the new ``REVISION`` value
``tb.patch``       the testbench: checks of the change, and whatever the
                   existing runs need to pass with it
``model.patch``    the reference model, where its cases change
=================  ==========================================================

``make eco1-src`` copies ``rtl``, ``tb``, ``model`` and ``tests/cases`` to
``build/eco1/src``, applies the patches with no fuzz, and writes the cases
again with the patched model. A patch that no longer applies stops the build.
The patched testbench runs from the project's root and reads its cases from
``build/eco1/src/tests/cases``.

The ECO itself is a chain of make targets on the rebuilt Release 1.1 top.

==================  ===========================================================
Target              Step
==================  ===========================================================
``eco1-synth``      synthesis of the patched RTL, as the top is synthesized
``eco1-patch``      the registers whose next state changed, found by the
                    equivalence checker against the released netlist, their
                    new logic cut where it meets nets of the released netlist
                    (each match proved by SAT), and mapped onto the spare
                    cells' masters (``scripts/eco_patch.py``)
``eco1-spares``     a free spare for each gate, the register port's groups
                    first, then the nearest (``flow/eco_spares.tcl``)
``eco1-route``      the connections made and only the changed nets routed
                    (``flow/metal_eco.tcl``)
``eco1-proof``      the ECO's netlist proved equal to the patched netlist
==================  ===========================================================

A later ECO copies this pattern as ``eco/eco2``, applied on top of the
patches of ``eco1``, and must change ``REVISION`` in its ``rtl.patch``. The
value is a constant of the register port's read multiplexer, so the new
value costs a few spare gates in the register port's groups, on the data
bits of the staging register that change.
