Hand-off views
==============

``handoff-1`` ran ``make handoff`` on two threads on copies of two routed
databases of an earlier outline: the top of ``route-6`` (349.92 x 441.24 um,
hold-only ECO round) and the slice that was routed with it (163.944 x 163.62
um). The flow scripts have changed since those layouts were routed, so their
content stamps no longer match and make would have rebuilt them. Both
``final.odb`` files were therefore given to make with ``-o``. The copied GDS
of the top predated its ECO round and was merged again from the final DEF.
The run took 3 min 11 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Slice (s)
     - Top (s)
   * - GDS merge
     - 9
     - 34
   * - views, three corner sessions
     - 31
     - 61
   * - SDC, six sessions (three modes at two corners)
     - 15
     - 25
   * - read-back
     - 5
     - 7

Each level's views go to ``handoff/LEVEL/`` in the build folder.

.. list-table::
   :header-rows: 1

   * - File
     - Slice
     - Top
   * - ``LEVEL.gds``
     - top cell ``traversal_slice``, 233 cells
     - top cell ``node_addresser``, 283 cells, the slice's layout included
   * - ``LEVEL.v``
     - 27,086 instances, taps and fillers left out
     - 45,778 instances, the four slice copies among them
   * - ``LEVEL.lef``
     - 163.944 x 163.62 um, 2,004 signal pins on M5, VDD and VSS on the M6
       straps, obstructions over the whole outline on M1 to M6
     - 349.92 x 441.24 um, 3,500 signal pins (573 on M4, 2,508 on M5, 419 on
       M6), VDD and VSS on the 27 M9 straps, obstructions over the whole
       outline on M1 to M9
   * - ``LEVEL_slow.lib``, ``_typical``, ``_fast``
     - 3,992 timing groups, minimum period 1,071.8, 769.8 and 614.8 ps
     - 6,890 timing groups, minimum period 1,108.3, 785.0 and 639.7 ps
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - 38,823 nets
     - 63,497 nets, the slices' own nets not included
   * - ``LEVEL_func.sdc``, ``_capture``, ``_shift``
     - 4,006 port delays
     - 6,998 port delays

Both abstracts also block the threshold implant layers over the outline, as
the abstract writer does for every layer in use. The kit's extraction rules
hold one RC model, so the three SPEF files of a level carry the same values.
The GDS outlines were read once with KLayout and equal the LEF sizes.

Slice views from extracted wires
--------------------------------

The top's flow and sign-off read the slice's Liberty, which was written from
placement estimates even on the final database. ``flow/views.tcl`` now
extracts a routed stage and times it on that SPEF. A placed stage, as CI
writes it with ``VIEW_STAGE=5_detail_place``, keeps the estimates, and its
views came out byte for byte as before. The table compares the old and new
views of the ``handoff-1`` slice at the first table entry (no clock slew,
least load), taking the larger of rise and fall.

.. list-table::
   :header-rows: 1

   * - Arc
     - SS before (ps)
     - SS after (ps)
     - FF before (ps)
     - FF after (ps)
   * - clock tree path, late
     - 294.4
     - 275.9
     - 182.4
     - 170.0
   * - ``clk`` to ``req_valid``
     - 373.9
     - 353.9
     - 218.6
     - 207.1
   * - ``clk`` to ``bank_valid``
     - 389.7
     - 374.2
     - 220.3
     - 210.3
   * - ``clk`` to ``bt_line_valid``
     - 540.3
     - 518.7
     - 294.8
     - 278.5
   * - setup of ``lk_valid``
     - 107.3
     - 95.8
     - 49.6
     - 43.5
   * - setup of ``bt_hit_valid``
     - -65.6
     - -83.6
     - -55.5
     - -64.8
   * - setup of ``ret_data[353]``
     - 160.2
     - 235.9
     - 56.8
     - 90.8
   * - minimum period
     - 1,067.5
     - 1,071.8
     - 633.4
     - 614.8

Over all 1,219 outputs, clock-to-output fell by a median of 15.9 ps at SS
(from 71.4 ps less to 20.2 ps more) and 9.2 ps at FF. Over the 775 inputs,
setup rose by a median of 16.1 ps at SS (from 32.3 ps less to 75.7 ps more)
and 8.9 ps at FF, and hold fell by a median of 16.5 ps at SS. Most of it is
the clock tree, whose extracted M5 wires are faster than the estimate, so the
slice's flops are clocked 15 to 18 ps earlier at SS. For the top this means
less setup margin into the slices and less hold margin on the top's flops
that the slices feed, by about that much. The top of ``route-6`` was
balanced and repaired against the old views, and neither its flow nor its
sign-off has been run on the new ones. Because the slice's views are inputs
of the top's layout, the next build lays out the top again from its
floorplan.

Constraints in numbers
----------------------

The mode constraints count the port budgets from a reference register near
the mean clock arrival, which the sign-off command's SDC procedures pick. The
hand-off SDC is the timer's ``write_sdc`` of each mode with every reference
replaced by that register's arrival, each corner in a session of its own as
sign-off times them. Setup delays take the slow corner's arrival and hold
delays the fast corner's, late for a launch and early for a capture. The
driving cell is written without its library, so one file serves at every
corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Reference register
     - Early (ps)
     - Late (ps)
   * - slice
     - SS
     - ``g_ray[1].u_ray.flight_line[12]``
     - 240.8
     - 279.2
   * - slice
     - FF
     - ``g_ray[7].u_ray.treelet_base[3]``
     - 143.0
     - 164.3
   * - top
     - SS
     - ``u_table.entry[3].entry_line[29]``
     - 457.8
     - 524.8
   * - top
     - FF
     - ``u_return.ret_data_n[1678]``
     - 269.1
     - 304.4

A box-test input of the slice thus reads ``set_input_delay 724.2426 ... -max``
(445 + 279.2) and ``142.9524 ... -min``. A one-off session that is not kept
in the project timed each level on its routed netlist and SPEF with the
project's SDC and with the hand-off SDC, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Worst slack, func (ps)
     - Project SDC
     - Hand-off SDC
   * - slice inputs, setup SS
     - 61.6
     - 61.6
   * - slice outputs, setup SS
     - 79.3
     - 70.1
   * - slice inputs, hold FF
     - 20.1
     - 20.1
   * - slice outputs, hold FF
     - 29.4
     - 24.0
   * - top inputs, setup SS
     - 89.0
     - 89.0
   * - top outputs, setup SS
     - 90.6
     - 64.2
   * - top inputs, hold FF
     - 2.8
     - 2.8
   * - top outputs, hold FF
     - 39.3
     - 28.4

Capture gave the same figures. In shift the inputs agreed as well, and the
outputs read 9.3 ps (slice) and 13.5 ps (top) tighter at SS. Outputs read up
to 26.4 ps tighter because a reference pin shares the launching flop's clock
path and gets its common pessimism back, which a number cannot. A first
version took both corners into one session, and the register it picked
differed from sign-off's, which left the top's input setup 1.5 ps looser
than sign-off's. One session a corner removed that.

Read-back
---------

``scripts/handoff_check.tcl`` reads each level's hand-off into a fresh
timing session: the LEF (and the slice's for the top), the Liberty of all
three corners, the netlist, the three SPEF files and each mode's SDC in a
mode of its own. Any warning or error while a view is read is
a fault, as is a port of the netlist that the LEF or a Liberty file lacks or
gives another direction. Both levels passed::

    traversal_slice.lef: the netlist's 2004 ports with their directions
    traversal_slice: 12 reads, 0 faults
    HANDOFF READ-BACK PASS traversal_slice
    node_addresser_slow.lib: 19 outputs without a timing group, each tied off in the netlist: axi_araddr[5], ...
    node_addresser: 16 reads, 0 faults
    HANDOFF READ-BACK PASS node_addresser

The top's model gives its 19 constant AXI outputs (``axi_araddr[5:0]``,
``axi_arlen``, ``axi_arsize``, ``axi_arburst``) no timing group, and the
reader warns of them. The script takes such a warning back only when every
output of the view without a timing group is held constant by the netlist.
``make handoff-faults`` feeds it broken copies, and each fails as it should:

.. list-table::
   :header-rows: 1

   * - Broken view
     - Fault reported
   * - slice func SDC with ``bt_hit_key[9]``
     - port ``bt_hit_key[9]`` not found
   * - slice shift SDC, the same
     - port ``bt_hit_key[9]`` not found
   * - slice LEF without ``bt_hit_valid``
     - 1 port missing
   * - slice typical Liberty cut short
     - syntax error, 2,004 ports missing
   * - top slow Liberty without the timing of ``axi_arvalid``
     - 1 output without a timing group is not tied off

Not checked
-----------

The GDS is copied, not read back by the script. The netlist leaves out taps
and fillers, so it serves timing and equivalence, not LVS. Each SDC is timed
at SS for setup and FF for hold, so it is exact at neither the typical
corner nor the other check's corner. The top's SDC derates all four SRAM
cells, two of which sit only inside the slice, so a session that lacks their
libraries will warn of them. The fast views and the fast SDC sessions read
both of the kit's fast RVT SIMPLE libraries, as every flow stage does, and
take delays from the later one, while the read-back reads the first. The
top's model was written with the slices' ``lk_line[1:0]`` inputs tied, which
the timer reports as a possible gap in the model. None of the views rests on
a signed-off layout, and the top's sign-off on the new slice views is still
to run.

handoff-2
---------

``make handoff THREADS=2`` at commit ``00a10ec``, on the layouts that the
whole sign-off runs of that commit judged (slice and top of the closing
flow), took 1 minute 46 seconds and read both levels back::

    HANDOFF READ-BACK PASS traversal_slice in 3 s
    HANDOFF READ-BACK PASS node_addresser in 5 s

``make handoff-faults`` failed on each of the five broken views as before.
What the earlier section leaves unchecked holds here too, but for the last
two sentences: these views rest on the layouts of the release runs.

handoff-3
---------

``make handoff handoff-faults`` at commit ``9419816``, on the layouts that
``signoff-5`` signed off (the project's build folder held byte for byte the
same final databases as that run's clean clone), took 2 minutes 39 seconds::

    HANDOFF READ-BACK PASS traversal_slice in 4 s
    HANDOFF READ-BACK PASS node_addresser in 6 s
    node_addresser: 16 reads, 0 faults

Each of the five broken views failed as it should. What the earlier sections
leave unchecked holds here too; these views rest on the signed-off layouts.

handoff-7
---------

``make handoff VIEW_STAGE=final`` in a clean clone of ``abc735c``, on the
Release 2.0 layouts of ``signoff-10`` (given back by the tools for the same
inputs), took 1 minute 42 seconds and read both levels back::

    HANDOFF READ-BACK PASS traversal_slice in 5 s
    HANDOFF READ-BACK PASS node_addresser in 6 s

``make handoff-faults`` then failed on each of the five broken views as it
should. The LEF, Liberty and SDC files are committed in ``views``, and the
release runs ``release-9`` and ``release-10`` compared them with the views of
this run (``rebuilt``, 7 of 7 items at each level).

handoff-8
---------

``make handoff VIEW_STAGE=final`` at ``0083555``, on the Release 2.1 layouts
of ``repair-2`` (the layouts that ``signoff-12`` built again from
``d3ab498`` and signed off), read both levels back::

    HANDOFF READ-BACK PASS traversal_slice in 5 s
    HANDOFF READ-BACK PASS node_addresser in 8 s

``make handoff-faults`` then failed on each of the five broken views as it
should (``sdc_port``, ``sdc_port_shift``, ``lef_pin``, ``liberty_cut``,
``untimed_output``). The LEF, Liberty and SDC files are committed in
``views`` at ``d3ab498``; the top's LEF equals Release 2.0's. The clean run
``signoff-12`` compared them with the views that it wrote (``rebuilt``).
