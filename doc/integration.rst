Integration
===========

The node addresser is placed in the ray core as one hard macro,
``node_addresser``, built in ASAP7 for 1.0 GHz. It holds four copies of the
traversal slice around a spine of top logic, takes its supply from the bump
array over it, and registers every port in the first or last flop behind the
pin. Its ports and their protocols are specified in the Interface document.

Release 2.1 is the block's 1.0 GHz grade, ``REVISION`` 0x0000_0201. Every
figure below names the run that gave it, and most come from run
``signoff-12``, which signed off both levels of Release 2.1, laid out anew
from commit ``d3ab498``. Release 1.3, the 0.9 GHz grade, still builds from
commit ``649a56e``, and the Integration document of that commit gives its
figures.

Changes from Release 1.3
------------------------

Release 2.1 is built on every layer. It keeps the function, ports, pins,
outline, layers, bumps and supply grid of Release 1.3, which are those of
Release 1.2, and the sign-off finds the top's ports, pins, pin order and
outline equal to Release 1.2's (run ``signoff-12``). The ray core places it
as it places Release 1.3 and takes its new views (section Views). The new port
between the top and each slice (``dlv_valid`` with ``dlv_entry``) is internal
and adds no pin. A slice gives a fill delivery that is due its node-line
credit ahead of new requests (Specification, section Requests and credits),
so with few node-line credits a slice's hits wait on its deliveries, within
what the Interface document, section Return port of a slice, leaves free.

.. list-table:: Changes at the pins
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.3
     - Release 2.1
   * - ``clk`` period in function and capture
     - 1.111 ns
     - 1.000 ns
   * - capture pulse
     - 1.111 ns, high for 0.5555 ns
     - 1.000 ns, high for 0.5 ns
   * - box-test budget (40%)
     - 445 ps
     - 400 ps
   * - dispatcher and primitive unit budget (45%)
     - 500 ps
     - 450 ps
   * - register port and reset budget (50%)
     - 555 ps
     - 500 ps
   * - AXI budget (55%)
     - 610 ps
     - 550 ps
   * - scan port budget in function and capture (40%)
     - 444 ps
     - 400 ps
   * - mean clock insertion over the flops and SRAMs, flat
     - 476.1 ps at SS (``signoff-9``)
     - 495.7 ps at SS, 309.0 ps at FF (``signoff-12``)
   * - ``REVISION`` (0x008)
     - 0x0000_0103
     - 0x0000_0201
   * - ``axi_arvalid`` of a miss with no miss ahead of it, counted from the
       edge that launches its hit result
     - edge 11
     - edge 12
   * - node lines a second on hits, each slice on its own bank
     - 3.6 x 10^9 (``signoff-9``)
     - 4.0 x 10^9 (``signoff-12``)

The budgets keep their shares of the period and still count from the mean
clock arrival at the top's port registers, so the time left in the block
falls with the period (section Port budgets). Scan shift stays at 10 ns, with
4 ns for every port. A partner's port registers must follow the block's new
clock arrival, which section Clock gives.

The hit path keeps its cycles. A node line still leaves 10 cycles after its
hit result, and a slice still sends one line a cycle on hits (bench run
``hits``, ``signoff-12``). The leaf queue now picks from a front register,
but a leaf request leaves in the same cycle as before, and groups follow one
another without an idle cycle. A fill delivery leaves the same number of
cycles after its R beat, because its fill entry now reaches the slice a cycle
ahead of the line.

Only a miss moves. The miss CAM looks a miss up in three cycles instead of
two, so its AR leaves one cycle later, and for the same L1 latency the missed
line's node line comes one cycle later too. ``MERGES``, ``PARKS`` and the
fill entries and parked misses that ``STATUS`` shows change a cycle later,
within the cycles that the Interface document, section Register port, leaves
free. Every outcome and order given in the Interface document, section Where
requests meet, holds as stated.

Reset and credits keep their cycles. A ray core that times ``rst_n``, the
reset sweep or the first credits in nanoseconds must count them again at
1.000 ns (section Reset and credits).

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size or place (um)
   * - block
     - 354.456 x 445.56
   * - slices (166.104 x 165.78 each)
     - slice 0 at (6, 273.78) R0, slice 1 at (182.352, 273.78) MY, slice 2
       at (6, 6) MX, slice 3 at (182.352, 6) R180
   * - spine
     - y = 171.78 to 273.78, the full width

Every signal pin stands on the block's edge. The box-test pins of a slice lie
on the outer edge straight out from the slice, and every other pin lies on the
west or east edge within the spine.

.. list-table:: Pins
   :header-rows: 1
   :widths: 22 26 30 10 12

   * - Interface
     - Ports
     - Edge and place
     - Layer
     - Pins
   * - box-test units 0, 1
     - ``bt0_*``, ``bt1_*``
     - north, over slices 0 and 1
     - M5
     - 627 each
   * - box-test units 2, 3
     - ``bt2_*``, ``bt3_*``
     - south, over slices 2 and 3
     - M5
     - 627 each
   * - dispatcher
     - ``disp_*``
     - west, y = 172.78 to 272.78
     - M4, M6
     - 57
   * - primitive units
     - ``prim0_*`` to ``prim3_*``
     - west, y = 172.78 to 272.78
     - M4, M6
     - 48 each
   * - register port and reset
     - ``cfg_*``, ``rst_n``
     - west, y = 172.78 to 272.78
     - M4, M6
     - 80
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, y = 172.78 to 272.78
     - M4, M6
     - 78
   * - clock
     - ``clk``
     - west, y = 222.78
     - M4
     - 1
   * - AXI
     - ``axi_*``
     - east, y = 172.78 to 272.78
     - M4, M6
     - 584
   * - supply
     - ``VDD``, ``VSS``
     - M9 straps over the whole block
     - M9
     -

The pins stand on the kit's tracks, counted from the block's lower-left corner.
Where the ray core's tracks have the same pitches and offsets from its own
origin, the pins meet them when that corner lies on a multiple of 48 nm in x
and of 192 nm in y.

.. list-table:: Pin tracks
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch (nm)
     - Offset (nm)
   * - M4
     - horizontal
     - 48
     - 12
   * - M5
     - vertical
     - 48
     - 12
   * - M6
     - horizontal
     - 64
     - 16

Layers and keep-outs
--------------------

The slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the
block's supply straps, over the whole outline. The abstract blocks every layer
that the block uses, M1 to M9, over the whole outline. The ray core places no
cell and routes no wire or strap over the block, and reaches each pin from
outside the outline on the pin's own layer.

Supply
------

The block has one supply, VDD at 0.7 V nominal, with VSS. It is fed from the
package's bumps over it alone, and its grid analysis assumes no other supply
connection. The bump array is fixed by the package, and the block's grid is
drawn for bumps at the positions below in the block's own frame, whatever its
orientation in the ray core.

.. list-table:: Bumps and grid
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - bump centres
     - (25 + 50i, 25 + 50j) um from the block's lower-left corner, i = 0 to 6,
       j = 0 to 8
   * - bump nets
     - VDD where i + j is even (32 bumps), VSS where it is odd (31 bumps)
   * - M9 straps
     - vertical, 2.0 um, VDD at x = 4.6875 + 6.25k um and VSS at
       7.8125 + 6.25k um
   * - M8 straps
     - horizontal, 2.0 um, VDD at y = 4.6875 + 6.25k um and VSS at
       7.8125 + 6.25k um
   * - pad size
     - assumed square, 18 um a side (at most half the bump pitch); the
       package fixes only the pitch
   * - feed points
     - the nine crossings of a bump's own M9 and M8 straps under its pad,
       288 for VDD and 279 for VSS

Each pad must join the three M9 straps of its own net that pass under it. The
drop limit is 3% of 0.7 V at 1.25 times the power at the virus load, analysed
flat through the slices, and it is shared out as 1.8% for the top and 0.6% for
a slice at the virus load. The figures are estimates, because the SRAM powers
are.

.. list-table:: Static drop
   :header-rows: 1
   :widths: 34 18 32 16

   * - Drop
     - Limit
     - Measured
     - Run
   * - flat, 1.25 times the power virus (the worse of the virus and the
       fill mix at each cell)
     - 3%
     - 1.14% VDD, 1.29% VSS, with the SRAMs at 86.5 mW (section Power)
     - ``signoff-12``
   * - top share, virus load
     - 1.8%
     - 1.245% VDD, 1.076% VSS
     - ``signoff-12``
   * - top share, fill mix
     - 1.8%
     - 1.211% VDD, 1.003% VSS
     - ``signoff-12``
   * - slice share, virus load
     - 0.6%
     - 0.311% VDD, 0.293% VSS
     - ``signoff-12``
   * - slice share, fill mix
     - 0.6%
     - 0.294% VDD, 0.291% VSS
     - ``signoff-12``

Clock
-----

``clk`` enters on the west edge at y = 222.78 um on M4. The top's tree runs a
trunk from the pin to the die centre and branches of matched length to the four
slice clock pins and to the spine's west, centre and east sink groups, on wires
at twice the layer's spacing from M4 up. The port budgets count from the mean
clock arrival at the top's own port registers. A partner's port registers must
therefore be clocked at that mean, which is the ray core's arrival at ``clk``
plus the block's mean arrival at those registers (below) at the same corner.

.. list-table:: Clock figures
   :header-rows: 1
   :widths: 32 16 36 16

   * - Figure
     - Target
     - Measured
     - Run
   * - insertion, ``clk`` pin to any flop or SRAM, flat
     - at most 595 ps
     - 545.3 ps at SS, 357.1 ps at FF
     - ``signoff-12``
   * - mean insertion over the flops and SRAMs, flat
     - near Release 1.3's 476.1 ps at SS
     - 495.7 ps at SS, 309.0 ps at FF; missed, 19.6 ps above Release
       1.3's at SS
     - ``signoff-12``
   * - mean arrival at the top's port registers, the budgets' reference
     - reported
     - 465.9 ps at SS, 288.9 ps at FF
     - ``signoff-12``
   * - skew, flat
     - within 100 ps; aim 64.5 ps at SS and 44.1 ps at FF
     - 75.1 ps at SS, 69.8 ps at FF; limit met, aims missed
     - ``signoff-12``
   * - top's port registers from the top's mean
     - within 50 ps
     - 28.6 ps at SS, 31.3 ps at FF
     - ``signoff-12``
   * - a slice's port registers from the slice's mean
     - within 50 ps
     - 8.2 ps at SS, 5.6 ps at FF
     - ``signoff-12``

Reset and credits
-----------------

``rst_n`` is synchronous and active low, and is registered at the west edge.
The ray core drives it from the reset that it shares with every link partner
(the box-test units, the dispatcher, the primitive units and the L1, whose AXI
reset it is). Cycle 1 is the first cycle with ``rst_n`` high.

.. list-table:: Reset rules
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - Value
   * - ``rst_n`` low
     - at least 8 cycles
   * - partners out of reset
     - by cycle 16
   * - first credit granted by a partner
     - cycle 17 or later
   * - first credits granted by the block
     - hit results in cycle 18. Ray starts three cycles after the ``CONTROL``
       write that sets enable is raised, and not before cycle 136, the end of
       the 128-cycle reset sweep
   * - reset of the block without its partners
     - not supported

The Interface document, section Reset, gives what the ports do in and after
reset.

Ray starts are disabled after every reset, because the treelet table keeps
its contents over a reset and holds unknown values after power-up. After each
reset, software starts the block in this order:

1. It writes the descriptors that the coming rays use, ``TREELET_LO`` and
   then ``TREELET_HI`` for each.
2. It writes ``CONTROL`` with bit 0 set and bit 1 clear (0x1).

Both steps may fall in the reset sweep, and the credits then start in cycle
136. The dispatcher needs nothing more than its credits. Releases 1.0 and 1.1
enabled ray starts at reset, and software that must run on every release
writes the enable in every case.

Port budgets
------------

Each budget is the input or output delay outside the block, counted from the
mean clock arrival at the top's registers. Minimum delays are 0. The setup
uncertainty is 30 ps, the hold uncertainty 8 ps and the on-chip variation 5%,
at SS (0.63 V, 100 C) for setup and at SS and FF for hold. Every input is timed
with a ``BUFx4_ASAP7_75t_R`` driving it and every output with 10 fF of load. The
ray core's drivers and loads at the pins must be no worse.

.. list-table:: Budgets in function and capture (period 1.000 ns)
   :header-rows: 1
   :widths: 36 32 32

   * - Interface
     - Input and output delay (ps)
     - Left in the block (ps)
   * - box-test units
     - 400 (40%)
     - 570
   * - dispatcher, primitive units
     - 450 (45%)
     - 520
   * - register port, reset
     - 500 (50%)
     - 470
   * - AXI
     - 550 (55%)
     - 420
   * - scan
     - 400 (40%)
     -

In shift, with a period of 10 ns, every port takes 4 ns (40%).

Scan and test
-------------

Scan is full, with mux-D flops and synchronous resets only. Each slice has
eight chains and the top nine, stitched by placement, so the order of the flops
in a chain is read from the netlist. Every scan flop has only an inverting
output, and the test program takes the inversions along each chain from the
netlist.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - Chains
     - Ports
     - Flops in a chain
   * - slice N, 8
     - ``scan_in[8N+7:8N]``, ``scan_out[8N+7:8N]``
     - seven of 1,258 and one of 1,256 (run ``signoff-12``)
   * - top, 9
     - ``scan_in[40:32]``, ``scan_out[40:32]``
     - eight of 1,205 and one of 1,198 (run ``signoff-12``)

.. list-table:: Test sequence
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Step
     - ``scan_en``
     - ``test_mode``
     - Period
     - Cycles
   * - shift (load and unload)
     - 1
     - 1
     - 10 ns
     - the longest chain, 1,258, a slice's (run ``signoff-12``)
   * - capture
     - 0
     - 1
     - 1.000 ns
     - as the test program sets
   * - return to function
     - 0
     - 0
     - 1.000 ns
     - ``rst_n`` low for at least 8 cycles, then the start-up sequence
       above, with every treelet descriptor written again

While ``scan_en`` is high the clock gates are open and every SRAM's chip
enable and write enable are held low, so shifting never writes an SRAM. In
capture the clock gates follow their functional enables, and a capture cycle
can write any SRAM, which is why the treelet table is written again after a
test. No logic of this revision reads ``test_mode``, which selects the timing
mode only.

Capture test
~~~~~~~~~~~~

A pattern is loaded and unloaded at the shift period, and between the two the
shift clock is stopped for a single capture pulse shaped as one cycle of the
functional clock (1.000 ns, high for 0.5 ns). ``test_mode`` stays high
throughout. ``scan_en`` is low for one shift period before the capture edge,
rises one shift period after it and is high for one more shift period before
the first unload edge, which gives each of its edges 10 ns to reach every flop
and clock gate. The ``shift`` mode of sign-off leaves ``scan_en`` free at the
10 ns period, with 4 ns of it taken outside the block, so both changes are
timed.

.. list-table:: Capture sequence
   :header-rows: 1
   :widths: 40 24 18 18

   * - Event
     - Time from the capture edge (ns)
     - ``scan_en``
     - ``clk``
   * - last load edge
     - -15
     - 1
     - rises
   * - end of the last load cycle
     - -10
     - falls
     - low
   * - capture edge
     - 0
     - 0
     - rises
   * - end of the capture pulse
     - 0.5
     - 0
     - falls
   * - return to shift
     - 10
     - rises
     - low
   * - first unload edge
     - 20
     - 1
     - rises

A clock gate's latch is transparent while the clock is low, so at the capture
edge it holds the functional enable alone, and a flop behind a gate whose
enable is low keeps its loaded value.

``make scan-capture`` runs this sequence on both final netlists, the top with
its four slice netlists, once for each of many patterns in one simulation
run: two random patterns, then patterns chosen so that every clock gate
still closed is captured open, then two with the reset asserted. Every other
input is held at a value of the pattern. Each unloaded flop is compared with
its next state computed from the netlist's cell functions as the slow-corner
Liberty gives them, flat through the slices at the top. The check fails when
a clock gate was never captured open. The SRAMs are not loaded, and flops
whose next state depends on an SRAM output are left out. Spare flops are on
no chain and are only counted, and any other flop off the chains fails the
check. The simulation has no delays, so it checks the function of the
capture and not its timing.

.. list-table:: Capture test (run ``signoff-12``)
   :header-rows: 1

   * - Level
     - Chains
     - Flops on chains
     - Patterns
     - Clock gates captured open
     - Compared
     - Reset flops clocked with the reset asserted
     - Left out (SRAM)
     - Spare flops
     - Mismatches
   * - slice
     - 8
     - 10,062
     - 29
     - 221 of 221
     - 9,549
     - 468
     - 513
     - 16
     - 0
   * - top with its slices
     - 41
     - 51,086
     - 103
     - 1,131 of 1,131
     - 48,999
     - 3,243
     - 2,087
     - 88
     - 0

Every flop was clocked in at least one pattern, and every flop behind a
clock gate (8,435 in the slice, 40,056 at the top) through an open gate.

Views
-----

Each level's views are written from its final routed database. The ray core
takes those of ``node_addresser``, and the slice's own are used inside the
block. ``make handoff`` writes both levels' views and reads them back (run
``handoff-8``, on the Release 2.1 layouts, which ``signoff-12`` built
again from ``d3ab498`` and signed off). The LEF,
Liberty and SDC files of Release 2.1 are kept in the repository's ``views`` folder, and each
level's sign-off checks that the views it builds equal them.

.. list-table:: Views of ``node_addresser``
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Corners or modes
     - Content
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the whole block, each corner written in a session of
       its own. The SRAM models are typical only and stand in at every
       corner.
   * - LEF
     -
     - abstract with the outline, the pins and every layer that the block
       uses blocked over the outline
   * - netlist
     -
     - Verilog of the top with its four slice instances, without tap or
       filler cells, and the slice's netlist beside it
   * - SPEF
     - SS, TT, FF
     - the routed top's extraction, one file a corner. The kit has one RC
       model, so the three carry the same values.
   * - SDC
     - ``func``, ``capture``, ``shift``
     - one file a mode. Every port delay that the block's constraints count
       from a reference register is written as a number, the budget plus
       that register's clock arrival for an input and less it for an output.
       The arrival is taken at SS for the maximum delays and at FF for the
       minimum ones, late or early as the check takes it. The numbers lose the
       common clock pessimism that a reference pin gets back, so they lie a
       few picoseconds on the safe side.
   * - GDS
     -
     - merged layout of both levels. The SRAM cells are empty, because the
       kit has no SRAM layout.

Metal-only changes
------------------

A fix after tape-out must leave the base layers of all 96 instances as they
are. It may change the vias from V1 up and the signal wires on M2 to M6 in a
slice, and on M2 to M7 at the top. Every cell keeps its place, its master and
its M1, and no rail, strap or supply pin may move. A fix that needs a new gate
or flop takes a spare.

Each level carries spare groups beside the logic where fixes are expected,
as the specification's Spare cells section lists (8 groups of 21 cells in a
slice, 12 groups of 23 at the top). A group holds two scan flops, NAND2, NOR2,
AOI21, OAI21, AOI22, OAI22, two AO22 for muxes, inverters, buffers, at the top
a clock gate, and the tie cells that hold their inputs. Every spare input is
on a tie net and every output is open. The spare flops already hang on the
register tree.

Spares are found by name, ``spare_REGION_N_KIND_M``, where ``REGION`` is
``control``, ``tags``, ``pick`` or ``stack`` in a slice and ``request``,
``return``, ``fill``, ``axi``, ``treelet`` or ``registers`` at the top, and
``KIND`` is ``flop``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``aoi22``,
``oai22``, ``mux``, ``inv``, ``buf`` or ``clock_gate``. In OpenROAD a query
such as ``get_cells spare_tags_*_nand2_*`` gives them with their places, and a
spare is still free while each of its inputs is on a net named
``spare_*_low_*``.

An ECO script takes the nearest free spare of the kind it needs, moves its
input pins from the tie net to the new nets, connects its output, and removes
the wires of every net that it changed. Spares and their tie nets carry
``dont_touch``, so that the flow's own repair never uses one, and an ECO
clears it on the spares that it takes (and on a tie net while its pins
move). No placement step runs, so no cell moves. The router moves
neighbouring wires to make room whatever their wire type, so every net that
the ECO leaves alone is held as a special net with its shapes fixed while
the changed nets are routed on M2 to M7, and gets its own wire back
afterwards. Antennas are cured by layer changes and bridges only, because a
diode would be a new cell. The new database is signed off whole before its
GDS is taken, with a ``[frozen]`` comparison against the released one.

Release 1.2 was such a change of the Release 1.1 top. Its scripts found the
registers whose next state changed, built the new logic on the released
nets, took ten spares of the register port's groups and routed 23 nets, and
the run record ``eco-1`` gives the figures. Release 1.3 carries that change
in its RTL. Releases 1.3 and 2.1 are each built on every layer, and no
spare of Release 2.1 is used (run ``signoff-12``), so all of their spares
are free. A metal-only change of either follows the same steps,
with its RTL and testbench changes kept as patches that the build applies to
a copy of that release's sources. It also gives ``REVISION`` a new value, as
the next section states.

Revision
--------

``REVISION`` (0x008) gives the release of the layout, so that software and
test can tell every released layout apart. Releases 1.0 and 1.1 have no such
register and read 0 there, as at an unlisted address. The value is a constant
of the register port's read multiplexer, which ends in the staging register
``stage_data``.

A release number is never used twice. Each new layout, full-layer or
metal-only, takes the minor number after the highest one given out so far in
its major number, or a full-layer release starts a new major number at minor
0. The release is named by that number.

- A full-layer release sets its number in the RTL constant.
- A metal-only change of a release sets its number with an RTL patch that
  is built on spare cells. A data bit that goes from 0 to 1 ORs the
  ``REVISION`` decode into that bit's data net, and one that goes from 1 to 0
  masks it out. Release 1.2 set bits 1 and 8 (0x0102) with four spares for
  the decode and two for each OR.

Release 2.0, the 1.0 GHz grade, is a full-layer release and starts major
number 2, so it reads 0x0000_0200. Release 1.3 stays the 0.9 GHz grade at
0x0000_0103. Release 2.1, the repair of the slices' delivery credits, is a
full-layer release that takes the next minor number, 0x0000_0201. A
metal-only change of Release 2.1 reads 0x0000_0202 while no layout has been
given 2.2, and a metal-only change of Release 1.3 reads
0x0000_0104 while no layout has been given 1.4. Otherwise each takes the
minor number after the highest one given out in its major number.

Power
-----

The power at the virus load comes from the testbench's virus run. The SRAM
views have no power model. The SRAMs count at the specification's estimates,
and the totals are estimates too.

.. list-table:: Power at the virus load
   :header-rows: 1
   :widths: 50 26 24

   * - Part
     - Power (mW)
     - Run
   * - standard cells of the four slices and the top
     - 148.4
     - ``signoff-12``
   * - 31 SRAMs (the specification's 1.0 GHz estimates, section Drop
       budget, summed over the macros)
     - 86.5
     - estimate
   * - block (estimate)
     - 234.8, and 293.5 at 1.25 times
     - ``signoff-12``
   * - block under the power virus, each cell at the larger of its virus and
       fill-mix power (estimate)
     - 243.2, and 304.0 at 1.25 times
     - ``signoff-12``

At 0.7 V the block draws about 335 mA at the virus load. The virus run reads
every bank in every cycle (bank duty 1.000) and turns every bit of every
return path in every cycle (run ``signoff-12``, bench). The fill mix draws
45.6 mW in the cells (run ``signoff-12``), because most slots wait on fills.
The sign-off command's figure for the block, 330.1 mW (run ``signoff-12``),
counts each SRAM both by its view and by its estimate, so it is higher than
the sum above.
