Specification
=============

The node addresser turns box-test results into node-line addresses for one GPU
ray core. It keeps up to 4 x ``RAYS`` rays in flight (``RAYS`` = 25), walks each
ray's compressed 8-wide BVH, holds node lines in a 64 KB cache of four banks,
and fetches misses from the ray core's L1 over an AXI4 read port. It is built
in ASAP7 for 0.9 GHz (1.111 ns) as one hardened partition, ``traversal_slice``,
placed four times (``u_slice0`` to ``u_slice3``) around the top logic of
``node_addresser``. What is seen at the ports is specified in the interface
document. This document covers the structure behind them.

Hit path
--------

The path from a hit result at the block pin to the next node line at the block
pin is counted in clock edges. Edge 0 is the one that launches the hit result
from the box-test unit.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Where
   * - 1
     - hit-result input register
     - slice, outer edge
   * - 2
     - ray state read, new group base, push decision, leaf hits to the leaf queue
     - slice
   * - 3
     - child pick, count of internal children in lower slots
     - slice
   * - 4
     - line address = group base + offset, request register
     - slice, spine edge
   * - 5
     - per-bank queues or bypass, allocator, lookup register
     - top, spine centre
   * - 6
     - tag SRAM samples the set
     - home bank
   * - 7
     - ways compared in the tag read's cycle, hit way drives the data SRAM
       address, hit and miss registers
     - home bank
   * - 8
     - bank output register
     - home bank, spine edge
   * - 9
     - return register of the requesting slice
     - top, spine centre
   * - 10
     - node-line output register
     - requesting slice, outer edge

The line leaves at edge 10 without contention, two cycles inside the limit of
twelve. Edges 5, 6, 9 and 10 cross the partition boundary, each from a flop on
one side to a flop or SRAM pin on the other. No combinational path crosses the
boundary from port to port.

Traversal slice
---------------

Ray state
~~~~~~~~~

Each slot holds in flops: the dispatcher's ray id (10 bits), its state, the
current group (60), the stack depth (4) and bottom pointer (4), the current
treelet id and base (41), the treelet of the node in flight (7), the line
address of the node in flight (34), the fill entry it waits on (6), and the
overflow and error flags. The line address of the node in flight is written at
each pick and for the root, so that a parked ray can repeat its lookup when it
is woken.

Hit results
~~~~~~~~~~~

Hit results are held in a buffer of ``RAYS`` entries indexed by slot, and the
slice grants the box-test unit ``RAYS`` credits. Each ray has at most one
result outstanding, so the box-test unit can always return its results and
its line credits, even while lookups are stopped. A result whose ray waits for
a treelet descriptor or a stack refill stays in the buffer and does not block
others. With no result waiting, the input register feeds edge 2 directly.

Size and ``RAYS``
~~~~~~~~~~~~~~~~~~

``RAYS`` is set, within 25 to 32, to the value whose slice cell count is
nearest the planned 23,000, because a slice sustains min(1, ``RAYS``/25) lines
a cycle and 25 is the round trip through the box-test unit. The first trial
synthesis of the whole slice, bank included, at the slow corner gave these
counts.

.. list-table:: Slice cells by ``RAYS`` (trial synthesis)
   :header-rows: 1

   * - ``RAYS``
     - Cells
     - Flops
   * - 25
     - 23,465
     - 9,943
   * - 28
     - 25,740
     - 10,753
   * - 32
     - 28,051
     - 11,833

``RAYS`` is therefore 25. A slot costs about 720 cells, more than the plan's
300, because each slot also keeps its hit result (83 bits) and the line address
of its node in flight (34 bits), and is clock gated in eight groups. At 25 the
round trip is covered exactly, so the hit path must not lose a cycle anywhere
in steady state.

Stack
~~~~~

The other 15 stack entries of a ray lie in the two 256x64 stack SRAMs. Ray r
owns the 16 words from (r div 2) x 16 in SRAM r mod 2, used as a ring from its
bottom pointer. A push writes the old current group to the SRAM. When a pick
empties the current group and the stack is not empty, the next entry is read
back during the ray's round trip, so a pop costs no cycle on the hit path.
Pushes take priority over refill reads. A stack word holds the base in bits
[33:0], the remaining mask in [41:34], the internal mask in [49:42], the
treelet in [56:50] and the order key in [59:57], and bits [63:60] are zero.

Requests and credits
~~~~~~~~~~~~~~~~~~~~

The request register sends at most one request a cycle to the top, under a
credit for the line's bank (two a bank). Every request takes a node-line
credit when it issues, and a miss returns it. The slice grants the top delivery
credits out of spare node-line credits, at most two outstanding and never more
than the rays that wait on fills, and the top sends a fill delivery only against
one. A node line therefore never leaves without a credit, and the return path
never stalls. An error answer on the miss-response port needs no credit,
because it carries no line.

A request held back for want of a credit waits in one held-request register,
which also carries the repeated lookups of woken rays, and alternates priority
with new picks.

Leaf queue
~~~~~~~~~~

Hit leaf slots wait in a leaf queue of 16 groups (ray, leaf mask, order key,
leaf base, leaf lines). The queue sends one request a cycle. A hit result with
leaf hits waits while the queue is full.

Cache bank
----------

Each slice holds one bank of the node cache: 2 ways, 128 sets, 64-byte lines.
Tags sit in a 128x64 SRAM, one word a set: way 0 valid in bit 25 and tag in
bits [24:0], way 1 valid in bit 51 and tag in bits [50:26], bits [63:52] zero.
Data sit in four 256x128 SRAMs read side by side at word {way, set}, SRAM k
holding line bits [128k+127:128k]. The LRU bit of each set is a flop. A lookup
reads the tags at edge 6, compares both ways in that cycle and, on a hit, drives
the data SRAMs' address with the hit way at edge 7 and updates the LRU bit.

An install arrives as an install on the lookup port at edge X, with its line on
the return port at edge X + 1. The tags are read at X + 1 and compared in that
cycle. If the line is absent, the tag word and the data are written at X + 2,
into the invalid way if there is one and otherwise into the LRU way. If the
line is present, nothing is written. A written install makes its way the most
recently used, so the next install to the set does not evict it. The LRU flops
are not reset, because a set's LRU bit is read only once both ways are valid,
and by then an install has written it.

Reset and an invalidate command start a sweep that clears the tag words of the
128 sets, one a cycle. ``inv_busy`` rises in the cycle after ``inv_start``, and
an ``inv_start`` during a sweep is ignored.

While ``scan_en`` is high every SRAM's chip enable and write enable are held low, so shifting never writes an SRAM.

Top
---

Ray dispatch
~~~~~~~~~~~~

The top queues up to four ray starts and sends each to the slice with the most
free slots, the lowest index on a tie. A slice grants the top one start credit
for each free slot. Done records of the four slices are merged in a queue and
sent round robin.

Request crossbar and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's requests enter a two-entry queue for each bank, so a request held
by a busy bank does not block requests to other banks. A 4x4 allocator with two
round-robin matching iterations forwards at most one request from each slice
and at most one to each bank each cycle, and registers it on the bank's lookup
port (edge 5). A request that finds its queue empty and wins takes the bypass
and registers in the cycle after it left the slice. Lookups to a bank are
withheld while the bank's miss queue could overflow, while an install holds
the bank, and while an invalidate is in progress.

Return crossbar
~~~~~~~~~~~~~~~

The return register of slice s (edge 9) takes, in priority order: the bank
output that holds a hit for slice s, an install for bank s, a fill delivery for
slice s. The allocator guarantees that at most one bank output holds a hit for
a slice in one cycle. The top starts an install or a fill-buffer read for slice
s only when the bank hit registers (edge 7) show that no hit for slice s will
take that return register, so an install or a delivery is never displaced.

Fill buffer and misses
~~~~~~~~~~~~~~~~~~~~~~

The fill buffer has 64 entries of 512 bits in the two 64x256 SRAMs, one for
each half line. Each entry is a miss-status register: line address, AXI state,
install state, and a waiter count for each slice. Misses from the four banks
enter per-bank miss queues and are looked up one a cycle in a 64-entry
line-address CAM over two cycles. Stage 2 bypasses the previous cycle's
allocation and requalifies the match against the entry's valid bit and
address, so a match on an entry freed meanwhile counts as no match. A match
adds a waiter. Otherwise a free entry is allocated and an AR issued with ARID
equal to the entry. With no free entry the miss is parked in a queue of slice
and slot, and whenever that queue is not empty and an entry is free, the
oldest parked ray is woken and repeats its lookup. The slice learns each outcome
on its miss-response port.

Each freed entry wakes the oldest parked ray. Because a woken ray whose repeated
lookup hits takes no entry, the oldest parked ray is also woken when the parked
queue is not empty, an entry is free and no ray has been woken for 32 cycles, so
no parked ray waits for ever. Waking a ray in every cycle in which an entry is
free was tried and rejected, because woken rays then outnumbered the free
entries and parked again out of order. An entry that received an error
response is never matched again, and a later miss on its line allocates
afresh.

An R beat is written into its entry. Its install and first delivery go
straight from the R register where a return slot and the bank are free in
time, and otherwise from the fill buffer later. The entry is freed when the
install and every delivery are done. An error response sends an error to each
waiter and installs nothing.

``axi_arready`` is the one input that drives logic ahead of its flop. It
enables the load of the read-address register, because AXI4 requires
``axi_arvalid`` to stay high until the handshake and forbids a repeated
transfer, so the next address cannot wait for a registered copy of the ready.

Treelet table and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The treelet table is the 128x64 SRAM. It serves one slice lookup a cycle,
round robin, and the register port's reads and writes. An invalidate stops new
lookups, waits until no fill entry is in use and the bank pipelines are empty,
sweeps the sets of all four banks, and then lets lookups resume.

Size of the top
~~~~~~~~~~~~~~~

The first synthesis of the top at the slow corner, with the slices as black
boxes, gave 35,332 cells, 10,806 of them flops, against a planned 17,000. About
8,700 flops are storage that the plan requires: return registers (2,048),
fill entries (2,688), request queues (1,248), the per-ray miss records, the
miss queues and the R and beat registers. ASAP7 flops drive only an inverted
output, so most flops also cost an inverter. The planned size of the top is
therefore corrected to about 35,000 cells, and the block to about 130,000
(4 x 23,800 + 35,300). The sign-off ceiling of 34,000 cells for the top allows
1.5 times that in the synthesized netlist, so the corrected size stays within
it.

Partition interface
-------------------

Every output of ``traversal_slice`` is driven by a flop, and every input ends at
a flop or an SRAM pin, except the return port's data, which in an install feeds
the data SRAMs' write data directly. The slice has the box-test ports of the
block under the names ``bt_*`` (without the slice number), and these.

.. list-table:: Ports between a slice and the top
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``rst_n``
     - in
     - 1
     - the slice's reset, 4 cycles behind the block pin
   * - ``link_up``
     - in
     - 1
     - high from cycle 17 on: credit grants may start
   * - ``start_valid``
     - in
     - 1
     - ray start, with ``start_ray`` (10), ``start_treelet`` (7), ``start_root`` (24)
   * - ``start_credit``
     - out
     - 1
     - one free slot
   * - ``done_valid``
     - out
     - 1
     - done record, with ``done_ray`` (10), ``done_status`` (2)
   * - ``done_credit``
     - in
     - 1
     - done queue credit (the top grants 2)
   * - ``leaf_valid``
     - out
     - 1
     - leaf request, with ``leaf_ray`` (10), ``leaf_line`` (34), ``leaf_count`` (2)
   * - ``leaf_credit``
     - in
     - 1
     - the primitive unit's credit, passed through the top's pipeline
   * - ``tl_req_valid``
     - out
     - 1
     - descriptor lookup, with ``tl_req_treelet`` (7), ``tl_req_slot`` (5)
   * - ``tl_req_credit``
     - in
     - 1
     - lookup queue credit (the top grants 2)
   * - ``tl_rsp_valid``
     - in
     - 1
     - descriptor, with ``tl_rsp_slot`` (5), ``tl_rsp_base`` (34), ``tl_rsp_ok`` (valid bit)
   * - ``req_valid``
     - out
     - 1
     - line request (edge 4), with ``req_line`` (34), ``req_slot`` (5)
   * - ``req_credit``
     - in
     - 4
     - bit b: one place free in this slice's queue for bank b (the top grants 2 each)
   * - ``lk_valid``
     - in
     - 1
     - lookup or install on this slice's bank (edge 5), with ``lk_install``, ``lk_line`` (34), ``lk_src`` (2), ``lk_slot`` (5)
   * - ``bank_hit_valid``
     - out
     - 1
     - a lookup hit (edge 7), for slice ``bank_hit_src`` (2)
   * - ``miss_valid``
     - out
     - 1
     - a lookup missed (edge 7), with ``miss_line`` (34), ``miss_src`` (2), ``miss_slot`` (5)
   * - ``bank_valid``
     - out
     - 1
     - hit line (edge 8), with ``bank_src`` (2), ``bank_slot`` (5), ``bank_data`` (512)
   * - ``ret_valid``
     - in
     - 1
     - return (edge 9), with ``ret_kind`` (2: 0 hit, 1 delivery, 2 install), ``ret_slot`` (5), ``ret_entry`` (6), ``ret_data`` (512)
   * - ``mrsp_valid``
     - in
     - 1
     - miss response, with ``mrsp_kind`` (2: 0 wait, 1 park, 2 wake, 3 error), ``mrsp_slot`` (5), ``mrsp_entry`` (6)
   * - ``dlv_credit``
     - out
     - 1
     - one delivery credit
   * - ``inv_start``
     - in
     - 1
     - start an invalidate sweep of the bank
   * - ``inv_busy``
     - out
     - 1
     - sweep in progress (also after reset)
   * - ``overflow_event``
     - out
     - 1
     - a stack overflow, for the counter

A hit return names its ray by slot. A fill delivery names the fill entry, and
the slice sends the line for one of its rays waiting on that entry (the lowest
slot). A miss response of kind wait or park names the slot, and for wait the
entry too. A wake names the slot. An error names the entry, and ends one ray
waiting on it. The top sends one delivery or one error for each waiter that a
slice has on the entry, and the wait answer for a ray always reaches the slice
at least one cycle before any delivery or error for it.

A descriptor answer with the valid bit clear ends the ray once its outstanding
hit result, if any, has arrived. That result is dropped without leaf requests
and its credit is returned, so a late result never lands on a reused slot.

Clocking, reset and test
------------------------

One clock, ``clk``, enters on the west edge on the spine's centre line. The
top's tree runs a trunk along the spine to the die centre and branches, with
matched wire lengths, to the four slice clock pins (each in the middle of its
slice's spine edge) and to the top's west, centre and east sink groups. Leaves
are balanced by wire more than by buffers, and the trunk and branches use a
double-width, double-spacing rule. ASAP7 has one RC set while cell delay falls
to about 0.55 times at FF, so a tree balanced with buffers at SS splits at FF.
The target is at most 595 ps from the block pin to any flop or SRAM, flat,
with about 250 ps in the top and 300 ps in a slice, and skew within 100 ps at
SS and FF. Port registers stay within 55 ps (5% of the period) of their level's mean arrival at
every corner, the sign-off bar for ASAP7. SRAM clock pins are taken off the
macro tree and hung on the register tree.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Period
   * - ``func``
     - 0
     - 0
     - 1.111 ns
   * - ``capture``
     - 0
     - 1
     - 1.111 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns

Scan is full, with mux-D flops and synchronous resets only, since no ASAP7 scan
flop has an asynchronous reset. Each slice has eight chains and the top six,
each of 2,000 flops or fewer, stitched by placement. Clock gates are ICG cells
behind a wrapper whose test enable is ``scan_en``. They are open in shift and
follow their functional enables in capture, so scan tests the enable logic.
Gating checks are timed in capture mode.

``rst_n`` is registered at the west edge. The top logic's reset ends 2 cycles
after ``rst_n`` rises and the slices' 4 cycles after, and ``link_up`` opens the
credit grants of every link inside the block in cycle 17.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice core is sized for 52% utilization, counting the macros and every
placed cell (taps included) over the core. The cell area comes from the placed
slice and grows through the layout as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - seven SRAMs (4 x 16.72 x 84, 16.72 x 21.6, 2 x 16.72 x 42)
     - 7,384
   * - cells after synthesis (23,819 cells, 9,943 flops)
     - 4,246
   * - cells after scan swap, taps, port buffers, repair and detailed placement
     - 5,646
   * - cells after clock tree and hold repair (8% allowed)
     - 6,100

The core is therefore 160.92 x 160.92 um (2,980 sites by 596 rows, 25,895
um2): 50% after detailed placement and 52% with the allowance. The die is
163.944 x 163.62 um. Its width is an odd multiple of 24 nm, half the M5 pitch,
so that the M5 pins of a copy mirrored about the y axis land on the top's M5
tracks. For the same reason every slice pin is on M5. The outline is fixed at
RTL freeze from the placed area. The figures are from the placed slice of the
trial netlist (make place-traversal_slice).

Slice macros and pins
~~~~~~~~~~~~~~~~~~~~~

The macros are found by their cell names and placed relative to the core. Every
SRAM has its pins on its west edge on M4, so it is only ever mirrored, never
turned, and its pins face a channel of 20 um that holds rows for the drivers
and hold buffers of its pins. Rows are kept 2 um from every macro.

.. list-table:: Slice macros (slice 0 frame, lower-left corners)
   :header-rows: 1

   * - Macros
     - Orientation
     - Lower-left (um)
   * - data SRAMs 0 and 1 (``fakeram_256x128``)
     - MY, R0
     - (51.552, 13.392), (88.272, 13.392)
   * - data SRAMs 2 and 3
     - MY, R0
     - (108.992, 13.392), (145.712, 13.392)
   * - tag SRAM (``fakeram7_128x64``)
     - R0
     - (30.832, 13.392)
   * - stack SRAMs (``fakeram_256x64``)
     - MY, R0
     - (3.512, 101.376), (40.232, 101.376)

The bank stands on a band of 12 um along the spine edge that holds the bank
output registers and the request register. The data SRAMs' read data leave at
their southern ends, next to that band. The stack SRAMs stand above the western
end of the bank, and the north-east part of the core is left to the ray state,
the hit path and the node-line register.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports
   * - north, whole edge
     - ``bt_*``
   * - south, eastern half
     - ``bank_valid``, ``bank_src``, ``bank_slot``, ``bank_data``, ``ret_*``
   * - south, middle
     - ``clk``
   * - south, 36 um west of the middle
     - ``req_*``, ``lk_*``, ``miss_*``, ``bank_hit_*``
   * - south, western part
     - ``rst_n``, ``link_up``, ``start_*``, ``done_*``, ``leaf_*``, ``tl_*``,
       ``mrsp_*``, ``dlv_credit``, ``inv_*``, ``overflow_event``, ``scan_*``,
       ``test_mode``

Pins on the south edge may stand on adjacent M5 tracks, because the bank and
return ports bring 1,046 pins to about 80 um of edge.

Top
~~~

The slices sit in a 2x2: slice 0 north-west (R0), slice 1 north-east (MY),
slice 2 south-west (MX), slice 3 south-east (R180). Mirroring brings all four
banks to the die centre, where the crossbars are, and turns every box-test
edge outward.

.. list-table:: Top floorplan
   :header-rows: 1

   * - Item
     - Size or place (um)
   * - die
     - 6 + 163.944 + 10.008 + 163.944 + 6.024 = 349.92 wide,
       6 + 163.62 + 102 + 163.62 + 6 = 441.24 tall
   * - slice 0 (R0), slice 1 (MY)
     - (6, 271.62), (179.952, 271.62)
   * - slice 2 (MX), slice 3 (R180)
     - (6, 6), (179.952, 6)
   * - spine
     - y = 169.62 to 271.62, 102 high
   * - fill buffer halves (``fakeram7_64x256``)
     - MY at (241.908, 197.232) and R0 at (295.158, 197.232), facing a 20 um
       channel, with 20 um to the east edge for the AXI manager
   * - treelet table (``fakeram7_128x64``)
     - MY at (29.512, 209.856), pins toward the spine
   * - ``clk``
     - west edge, on the spine centre line

The eastern slices start on a multiple of the M5 pitch (48 nm). Each box-test
pin of the top is placed on the die edge straight out from its slice's pin, on
the same M5 track. The dispatcher, primitive-unit, register port, reset and
scan pins lie on the west edge and the AXI pins on the east edge, all within
the spine.

The spine height is set by the horizontal wires that cross the die's
north-south centre line, because the slices own M1 to M6 and the top's M7 runs
north-south. The return crossbar needs 2,048 of them (two 512-bit lines each
way), and requests, misses, fills, leaf requests, ray traffic and scan add
about 700. M4 has a 48 nm pitch and M6 64 nm, so 100 um offers 2,083 M4 and
1,562 M6 tracks, and at 75% use 2,734 wires. The spine holds the crossbars and
the CAM at the centre, the fill-buffer SRAMs, miss queue and AXI manager at the
east end with the R register at the east edge, and the register port,
treelet table, ray dispatch and leaf pipelines at the west end. The first
global route of the top must confirm the height.

Power
-----

Slices use M1 to M6, with rails on M1 and M2, straps on M5 and M6, and supply
pins on the M6 straps. The top uses M7 for signals and straps, and M8 and M9 for
power only.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - slice, spine
     - M1, M2
     - rails along the rows
   * - slice, spine
     - M5
     - 0.12 um, VDD and VSS every 5.4 um
   * - slice, spine
     - M6
     - 0.288 um, VDD and VSS every 5.4 um, the slice's supply pins
   * - slice, top
     - M4 to M5
     - each SRAM's M4 supply bars, joined by the M5 straps over it
   * - top
     - M7
     - 1.2 um, a VDD and a VSS strap in every 5.4 um over the whole die,
       because the slices draw their current through the M6 straps that M7
       crosses
   * - top
     - M8 (horizontal), M9 (vertical)
     - 2.0 um (the widest the layers allow), VDD at 18.75 + 25k um and VSS
       12.5 um further on

Every bump covers one M9 strap and one M8 strap of its own net, 6.25 um from its
centre in x and in y, and their crossing is the bump's feed point. Vias between
M6 and M7 take a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
because the default arrays break the via spacing rule and the top's own
wires. The bumps are a 50 um array with centres at (25 + 50i, 25 + 50j) um
from the die's lower-left corner, VDD where i + j is even and VSS where it is
odd. Every bump lands on M9 straps, and the feed points of the IR analysis are
the strap crossings under each bump.

Static drop scales with current, so 3% of 0.7 V at 1.25 times virus power is
2.4% at virus power. That is shared out as 1.8% for the top, from the bumps to
the slice pins, and 0.6% for a slice, from its pins to its cells. The SRAMs
count at 3.2 mW per 256x128, 1.8 mW per 256x64, 1.4 mW per 128x64 and 2.6 mW per
64x256, 77.8 mW in all. These are estimates, because the SRAM views have no
power model. The virus load peaks at the die centre, so the M7 to M9 straps
are densest over the crossbars and the four banks.

Partition budgets
-----------------

Every path between a slice and the top runs from a flop on one side to a flop
or SRAM pin on the other. Each crossing has the period less the setup
uncertainty, 1,081 ps, and the two levels share it. The slice's constraints
give the top's share as the port delay, counted from the mean clock arrival
at the slice's registers, and the slice keeps the rest.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 10 46

   * - Ports
     - Dir
     - Top (ps)
     - Slice (ps)
     - Reason
   * - ``bt_*``
     - in, out
     - 445
     - 636
     - the block's box-test budget, as the top adds only the wire across a
       6 um channel
   * - ``req_valid``, ``req_line``, ``req_slot`` (edges 4 to 5)
     - out
     - 830
     - 251
     - the request register sits at the spine edge, and the per-bank queues,
       the allocator and the bypass need most of the cycle
   * - ``bank_hit_*``, ``miss_*`` (edge 7), ``bank_*`` (edges 8 to 9)
     - out
     - 780
     - 301
     - driven from the bank's registers near the spine edge, and followed by
       the install and delivery decision, the miss queues and the return
       multiplexer
   * - ``lk_*`` (edges 5 to 6)
     - in
     - 300
     - 781
     - from the lookup register at the spine centre. In the slice the address
       passes the sweep multiplexer to the tag SRAM, whose setup is 55 ps
       with its margin
   * - ``ret_*`` (edges 9 to 10)
     - in
     - 300
     - 781
     - from the return register at the spine centre. The line crosses the
       slice to the node-line register, a delivery looks up the lowest
       waiting slot, and an install feeds the data SRAMs
   * - other inputs (``rst_n``, ``link_up``, ray start, credits, ``tl_rsp_*``,
       ``mrsp_*``, ``inv_start``)
     - in
     - 400
     - 681
     - from top flops, some at the west end of the spine; in the slice they
       end at credit counters, ray-state writes and the reset tree
   * - other outputs (``start_credit``, ``done_*``, ``leaf_*``, ``tl_req_*``,
       ``dlv_credit``, ``inv_busy``, ``overflow_event``)
     - out
     - 680
     - 401
     - from registers anywhere in the slice, carried by the top to the
       dispatcher, treelet table and leaf pipelines at the west end
   * - ``scan_*``, ``test_mode``
     - in, out
     - 50%
     - 50%
     - 40% outside the block and 10% for the top's wire from the west edge

In shift mode every slice port and every block port takes 40% of the 10 ns
period.

Layout flow
-----------

Each stage is a script in ``flow/`` that reads the previous stage's database
from ``build/LEVEL/layout`` and writes its own as ``.odb`` and ``.def``. The
slice is built first, because the top reads its views. ``make place-LEVEL``
runs synthesis and every stage below, and redoes a stage only when the content
of its inputs has changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
   * - floorplan: die, tracks, macros, pins, rows, taps, power grid
     - ``floorplan.tcl``, ``LEVEL/floorplan.tcl``, ``LEVEL/power.tcl``
   * - scan flop swap
     - ``scan_swap.tcl``
   * - global placement and electrical repair
     - ``global_place.tcl``
   * - scan stitching by location
     - ``scan_stitch.tcl``
   * - port buffers, repair, detailed placement
     - ``detail_place.tcl``
   * - check of constraints, macros and supplies
     - ``check.tcl``
   * - timing model and abstract, one corner a session
     - ``views.tcl``

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that
placement and repair see both the functional and the shift paths, and give
paths from them nine cycles for setup, because they change only while
shifting at 10 ns. The sign-off modes hold them by case analysis and time
shift at its own period, so this exception never reaches sign-off.

Each plain flop is replaced by its scan twin of the same drive and threshold
after the floorplan. The chains are stitched after the first global placement:
the core is cut into one strip of equal flop count for each chain, and each
chain runs up the western half of its strip and down the eastern half in bands
ten rows high, so that it starts and ends near the spine edge. ``SDFH`` has
only ``QN``, so every flop inverts the shifted data.

.. list-table:: Scan chains
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Ports
   * - slice
     - 9,943
     - 8 of about 1,243
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - top
     - 10,806
     - 6 of about 1,801
     - ``scan_in[37:32]``, ``scan_out[37:32]``

RTL freeze
----------

The RTL is frozen at the first full pass, with the slot views of commit
``67bbf0f`` as its last change. From here on an RTL change needs a reason from
a report, a review or a failing test, stated in its commit, and coverage is
part of every CI run.

The outlines follow from the placed area. The slice's cells take 6,453 um2
after the clock tree, repair and ECO of the first routed slice, and with the
macros' 7,384 um2 that is 53.4% of the 25,895 um2 core, against the 52% planned
from the placed netlist and its 8% allowance. The slice outline therefore stays
at 163.944 x 163.62 um (core 160.92 x 160.92 um), and the die at 349.92 x
441.24 um: two slices and the 10.008 um channel across, 6 and 6.024 um to the
edges; two slices, the 102 um spine and 6 um to each edge down.

Verification
------------

The reference model (``model/refmodel.py``) computes each ray's node lines,
leaf requests and done status from the BVH image, the treelet table and the
box-test model's hash. The self-checking testbench of ``node_addresser`` runs
in Verilator and in the four-state simulator and checks every port transfer
against it. The slice is tested where it stands, by this testbench. The Murphi
models of the miss protocol and of the bank pipeline (``model/``) check the
ownership of fill entries, a line in at most one way, the right data to every
waiter and freedom from deadlock.
