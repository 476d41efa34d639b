Specification
=============

The node addresser turns box-test results into node-line addresses for one GPU
ray core. It keeps up to 4 x ``RAYS`` rays in flight (``RAYS`` = 32), walks each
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

Stack
~~~~~

The other 15 stack entries of a ray lie in the two 256x64 stack SRAMs. Ray r
owns the 16 words from (r div 2) x 16 in SRAM r mod 2, used as a ring from its
bottom pointer. A push writes the old current group to the SRAM. When a pick
empties the current group and the stack is not empty, the next entry is read
back during the ray's round trip, so a pop costs no cycle on the hit path.

Requests and credits
~~~~~~~~~~~~~~~~~~~~

The request register sends at most one request a cycle to the top, under a
credit for the line's bank (two a bank). Every request takes a node-line
credit when it issues, and a miss returns it. The slice grants the top delivery
credits out of spare node-line credits, at most two outstanding, and the top
sends a fill delivery only against one. A node line therefore never leaves
without a credit, and the return path never stalls.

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

An R beat is written into its entry. Its install and first delivery go
straight from the R register where a return slot and the bank are free in
time, and otherwise from the fill buffer later. The entry is freed when the
install and every delivery are done. An error response sends an error to each
waiter and installs nothing.

Treelet table and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The treelet table is the 128x64 SRAM. It serves one slice lookup a cycle,
round robin, and the register port's reads and writes. An invalidate stops new
lookups, waits until no fill entry is in use and the bank pipelines are empty,
sweeps the sets of all four banks, and then lets lookups resume.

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
slice has on the entry.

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
SS and FF. Port registers stay within 30 ps of their level's mean arrival at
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
flop has an asynchronous reset. Each slice has eight chains and the top four,
each of 2,000 flops or fewer, stitched by placement. Clock gates are ICG cells
behind a wrapper whose test enable is ``scan_en``. They are open in shift and
follow their functional enables in capture, so scan tests the enable logic.
Gating checks are timed in capture mode.

``rst_n`` is registered at the west edge. The top logic's reset ends 2 cycles
after ``rst_n`` rises and the slices' 4 cycles after, and ``link_up`` opens the
credit grants of every link inside the block in cycle 17.

Floorplan
---------

The slice outline follows from 52% utilization of its core. Its macros take
7,384 um2 (four 16.72 x 84, one 16.72 x 21.6 and two 16.72 x 42), and its cells
about 4,700 um2 after scan, tree and repair, so the core needs (7,384 + 4,700)
/ 0.52 = 23,240 um2, a square of about 152 um. The outline is fixed at RTL
freeze from the placed area.

.. list-table:: First floorplan
   :header-rows: 1

   * - Item
     - Size
   * - slice
     - about 152 x 152 um
   * - spine
     - about 100 um tall, full width
   * - channels
     - 10 um between the slices of a row, 6 um between a slice and the die edge
   * - die
     - 6 + 152 + 10 + 152 + 6 = 326 um wide, 6 + 152 + 100 + 152 + 6 = 416 um tall

The slices sit in a 2x2: slice 0 north-west (R0), slice 1 north-east (MY),
slice 2 south-west (MX), slice 3 south-east (R180). In slice 0's own frame the
box-test pins are on the north edge and every other pin on the south (spine)
edge. The bank sits in the south-east corner: the four data SRAMs in two
mirrored pairs, each pair facing one pin channel, with the tag SRAM beside
them. The bank's output and the return port are pinned on the eastern half of
the spine edge. Mirroring brings all four banks to the die centre, where the
crossbars are. The stack SRAMs, ray state and child pick lie in the outer half
near the box-test pins, and the return path crosses the slice to the line
register on the outer edge, over the macros on M5 and M6.

The spine height is set by the horizontal wires that cross the die's
north-south centre line, because the slices own M1 to M6 and the top's M7 runs
north-south. The return crossbar needs 2,048 of them (two 512-bit lines each
way), and requests, misses, fills, leaf requests, ray traffic and scan add
about 700. M4 has a 48 nm pitch and M6 64 nm, so 100 um offers 2,083 M4 and
1,562 M6 tracks, and at 75% use 2,734 wires. The spine holds the crossbars and
the CAM at the centre, the fill-buffer SRAMs, miss queue and AXI manager at the
east end with the R register at the east edge, and the register port,
treelet table, ray dispatch and leaf pipelines at the west end.

Power
-----

Slices use M1 to M6, with rails on M1 and M2, straps on M5 and M6, and supply
pins on the M6 straps. The top uses M7 for signals and straps, and M8 and M9 for
power only. The bumps are a 50 um array with centres at (25 + 50i, 25 + 50j) um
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
