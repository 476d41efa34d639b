Specification
=============

The node addresser turns box-test results into node-line addresses for one GPU
ray core. It keeps up to 4 x ``RAYS`` rays in flight (``RAYS`` = 25), walks each
ray's compressed 8-wide BVH, holds node lines in a 64 KB cache of four banks,
and fetches misses from the ray core's L1 over an AXI4 read port. It is built
in ASAP7 for 1.0 GHz (1.000 ns, the grade of Releases 2.0 and 2.1; Release 1.3
is the 0.9 GHz grade at 1.111 ns) as one hardened partition, ``traversal_slice``,
placed four times (``u_slice0`` to ``u_slice3``) around the top logic of
``node_addresser``. What is seen at the ports is specified in the interface
document. This document covers the structure behind them.

Speed grade: 1.0 GHz
--------------------

Release 2.0 is the same block at 1.000 ns in function and capture, a drop-in
for the same ray core: the same function, ports, pins, outlines, macros,
levels, clock, modes and port prefixes as Release 1.3. Scan shift stays at
10 ns, uncertainty at 30 ps (setup) and 8 ps (hold), SS 0.63 V 100 C with 5%
OCV and hold also at FF. The block's port budgets keep their shares of the
period: box-test 400 ps (40%), dispatcher and primitive unit 450 ps (45%),
register port and reset 500 ps (50%), AXI 550 ps (55%). ``REVISION`` reads
0x0000_0200. Release 2.1 is the grade with the slices' delivery credits
repaired (section Requests and credits), laid out anew on every layer, and
reads 0x0000_0201. This section is the grade's plan. What it changes is
stated again in the sections that it touches.

Why the pipeline changes
~~~~~~~~~~~~~~~~~~~~~~~~

The timing profile of the Release 1.3 layouts at 1.000 ns (run record
Timing profile for a 1.000 ns grade) lists about 300 failing endpoints a
level. Most classes close with SLVT on their own cells. Three do not, or
only with every cell of the path swapped and no margin left, and they get a
register stage each, off the hit path:

.. list-table:: Classes closed by a stage
   :header-rows: 1
   :widths: 30 12 58

   * - Class (profile)
     - At 1.000 ns
     - Cause
   * - leaf queue head to ``sending_offset`` and ``count`` (slice)
     - -64.9 ps
     - the head's group is read through a 16-way multiplexer, its leaf mask
       passes the near-to-far pick, and the offset is the sum of up to
       seven 2-bit line counts, all in one cycle (26 cells); SLVT on all 22
       of its cells leaves +0.6 ps
   * - miss CAM stage 2 (``second_line``) to the fill table's ``freed``
       (top)
     - fails at placement in the profile's top run
     - the requalified match, the 34-bit compare with the last allocation,
       the decision and the fill table's allocation and free logic in one
       cycle
   * - return entry (``u_return.entry``) to the slices' ``waiting`` flags
       (top to slice)
     - -58.8 ps (-53.6 flat)
     - the entry crosses the spine (261 ps) and is then compared with every
       slot's waiting entry, the lowest slot picked and its flag cleared in
       the same cycle (about 600 ps)

Leaf queue
~~~~~~~~~~

The leaf queue reads its head group into a front register one cycle before
the pick: the front register holds the group at the head, with the mask of
leaves still to send, so the pick and the offset sum start at a flop. The
prefix sum of the line counts below each leaf is formed from the front
register's fields alone. The front register loads as a group is added, so a
leaf request leaves in the same cycle as at Release 1.3, and the queue still
sends one request a cycle while its head group has leaves left and the primitive unit
gives credits. The ray's leaf flag drops when its last leaf request enters the
leaf request register, as before, so the done record still follows the ray's
last leaf request by at least one cycle (interface, Rays and records). The
front register is a copy: the group keeps its place in the queue until its
last leaf is picked, so the leaf tag of a ray never points at a place that a
new group has taken. In the cycle that picks a group's last leaf the front
register loads the next group (from the add bus when the queue holds no
other), so groups follow one another without an idle cycle. The queue's full
flag and the hit path's late add decision are unchanged.

Miss CAM
~~~~~~~~

The miss CAM looks a miss up over three cycles instead of two. Stage 1
compares the line with every open entry. Stage 2 requalifies the match
against the entries' open bits and against the allocations still in flight,
and registers whether the miss matched and on which entry. Stage 3 acts: it
adds a waiter to the matched entry, or allocates the free entry picked a
cycle ahead and queues its AR, or parks the ray, and it drives the miss
response. The free pick is made as at Release 1.3, once with and once without
the entry that stage 3 takes in the same cycle, since only stage 3
allocates.

Stage 2 compares its line with the two allocations that it cannot yet see
in the table: the one that stage 3 makes in the same cycle and the one made
in the cycle before. Two or three misses on one line, one to three cycles
apart, therefore give one allocation and waiters on it. An entry is not freed
while stage 2 or stage 3 holds a match on it, so a match that stage 2 has
registered is still valid in stage 3 and needs no third requalification.
Every miss ends in exactly one of a read, a join or a park, as the counters
``MISSES``, ``MERGES`` and ``PARKS`` of the register port state. The CAM counts
as busy for the invalidate's drain while any of its three stages holds a miss.
A miss answers one cycle later than at Release 1.3. The parked queue, the wake
rule and the error rule are unchanged.

The testbench's fill runs report bank duty under the assumption that a bank
read comes 4 cycles before its line and 5 before its AR. With the third CAM
cycle a miss's AR leaves one cycle later, so the AR-based figures of those
runs are skewed by a cycle. No goal reads them, and the records say so where
they are reported.

Delivery lookup
~~~~~~~~~~~~~~~

The top sends the fill entry of a delivery one cycle ahead of its line on a
new narrow partition port, ``dlv_valid`` with ``dlv_entry`` (6 bits), from a
copy of the fill scheduler's registered choice for each slice, placed beside
that slice's return register at the spine centre. In that cycle the slice
compares ``dlv_entry`` with the waiting entry of every slot and registers the
25-bit match. When the line arrives on the return port in the next cycle as a
delivery, the slice picks the lowest slot of the registered match, leaving out
the slot that a delivery took in the cycle before, and loads the node-line
register and clears that slot's waiting flag, all from flops. ``ret_entry`` is
no longer needed and is removed from the partition interface.

Two deliveries on one entry for one slice in successive cycles therefore go
to two rays: the second match was taken while the first ray still waited, and
the first ray's slot, registered as it was picked, is left out. A wait answer
reaches the slice at least one cycle before the ``dlv_valid`` of any delivery
to its ray. The answer leaves stage 3 in the cycle in which the table adds the
waiter, the scheduler can choose the delivery one cycle later at the earliest,
and ``dlv_valid`` follows one cycle after that, by which time the slot's
waiting flag and entry are set. This is an assertion of the unit's own
testbench, not extra logic.

The match register loads in every cycle, so a ``dlv_valid`` that the top sent
just before a reset, whose line never comes, leaves nothing behind. The top's
reset ends two cycles before the slices' (Clocking, reset and test), and the
return registers are cleared with the top's. Install and hit returns do not
use the match.

The hit path
~~~~~~~~~~~~

No stage goes into the hit path (edges 0 to 10). The line still leaves at
edge 10, the credit loop keeps its 12 credits, child pick and offset stay in
two cycles (edges 2 to 3), each bank's tag compare stays in the tag read's
cycle (edge 7), and ``RAYS`` stays 25. Should a stage ever be needed there,
it goes before the node-line credit is taken, and ``RAYS`` becomes 27, not
26: the testbench's box-test unit answers in 15 or 16 cycles by the parity of
the line's content, so an odd hit-to-line count makes every loop 27 cycles
(Design review, finding 15).

The install select (the fill scheduler's candidate, ``ready_delay`` and
``rvalid_q`` into the lookup register's ``lk_line``) is closed by the
threshold and placement, not by a stage: a registered select would put the
install's line into the return register a cycle after the bank-hit check that
keeps that register free, where a hit for the same slice can take it (Design
review, finding 17).

Partition interface and budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice gains ``dlv_valid`` and ``dlv_entry`` (inputs, a budget group of
their own, with pins beside the return port) and loses ``ret_entry``. Every crossing still runs
from a flop on one side to a flop or SRAM pin on the other, and has the
period less the setup uncertainty, 970 ps. The top's share of each group is
set from the top's placed timing at 1.000 ns: the latest arrival of the
group's slice pins from the top's launching flops (inputs of the slice), or
the earliest required time at the top's capturing flops (outputs of the
slice), counted from the slices' mean clock arrival, rounded up to a whole
percent of the period with at least 3% of it left for the wire that routing
adds. The slice keeps the rest. The first placement of each level starts
from Release 1.3's shares, and one iteration sets them from the top's placed
timing. The table in Partition budgets gives each group's share and its
derivation.

Threshold plan
~~~~~~~~~~~~~~

Synthesis and repair choose each cell's threshold by cost, with SLVT priced
by its leakage. SLVT may go on the cells of paths that fail at SS after
placement: the classes of the profile that close with SLVT on their own cells
(the request credits, the ray state into the treelet lookup, the miss
response into the waiting flags, the install select, the top's request
crossbar and return multiplexer), and whatever placed timing shows next.
Clock buffers, clock gates and the flops' clock pins keep their threshold,
so the tree does not move with leakage. SLVT cells leak about ten times their
RVT twins at SS, so the share is watched per level and for the block
against the 32% cap, leakage at SS in the power runs, and hold at FF, where
SLVT cells are fastest. The drop is measured with their leakage in.

Clocking
~~~~~~~~

The clock trees stay as built for Release 1.3: the top's trunk and matched
branches, the slices' own trees, SRAM clock pins on the register tree. The
insertion limit (595 ps) and skew (100 ps) are unchanged, and the block's
mean insertion stays near Release 1.3's, since the box-test units and the L1
are clocked to match it. Port registers stay within 50 ps (5% of 1.000 ns)
of their level's mean arrival. Flat skew aims at Release 1.0's 64.5 ps (SS)
and 44.1 ps (FF). Routed clock nets keep their non-default rule's width and
spacing.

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
credits out of its node-line credits, at most two outstanding and never more
than the rays that wait on fills. A delivery credit that is due takes the next
free node-line credit ahead of any request: while one is due, a request issues
only if another node-line credit is left. The top sends a fill delivery or an
error answer on the miss-response port only against a delivery credit, and an
error answer, which carries no line, gives its node-line credit back to the
slice.

A miss returns its credit in the cycle in which its ray starts to wait, and the
credit goes to a delivery credit in the next cycle, so while any ray of a slice
waits on a fill, a delivery credit of that slice is outstanding or on its way.
Each delivery's credit comes back from the box-test unit once it takes the
line, and goes to the next waiting ray first. Deliveries therefore go on
whatever holds the lookups (an invalidate, an install or a full miss queue)
and with any count of node-line credits from 1 to 63, and no delivery credit
outlives the rays that it was granted for. A node line never leaves without a
credit, and the return path never stalls. With few node-line credits, waiting
rays take them ahead of hits, which lowers the slice's hit rate until the
fills are delivered; with no ray waiting the requests have every credit.

A request held back for want of a credit waits in one held-request register,
which also carries the repeated lookups of woken rays, and alternates priority
with new picks.

Leaf queue
~~~~~~~~~~

Hit leaf slots wait in a leaf queue of 16 groups (ray, slot, leaf mask, order
key, leaf base, leaf lines). A group is written at the tail at edge 2, and a
hit result with leaf hits waits while the queue is full. The ray's leaf tag is
the place of its newest group.

The group at the head is copied into a front register, which also holds the
mask of its leaves still to send. The next leaf is picked from the front
register in near-to-far order, and the line counts of the slots below each
slot are summed from the front register's line counts beside the pick, so
both start at flops. The queue sends one leaf request a cycle while the front
register holds a group and the primitive unit gives credits.

.. list-table:: Leaf request after its hit result
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 2
     - group written at the tail, and into the front register if the queue
       holds no other group
   * - 3
     - leaf picked, its line offset and line count registered
   * - 4
     - leaf request register (line = leaf base + offset), the ray's leaf flag
       cleared with its last leaf request
   * - 5
     - first register of the top's leaf path (``top_leaf_pipe``)
   * - 6
     - output register at the top's west edge, with the request at the block
       pins (``primN_*``)

A leaf is later only behind other leaves or for want of a credit. The group
keeps its place in the queue until its last leaf is picked, so a new group
never takes the place that a waiting ray's leaf tag names. In the cycle of
that pick the front register loads the next group, from the add bus when the
queue holds no other, and groups follow one another without an idle cycle.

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
for each free slot. The top grants the dispatcher start credits only once the
reset sweep has ended and while ``CONTROL`` bit 0 (enable) is set. Enable
resets to 0, so no ray starts until software has loaded the treelet table and
then set it. Done records of the four slices are merged in a queue and sent
round robin.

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

A delivery is announced to its slice one cycle ahead of its line, on
``dlv_valid`` with the fill entry on ``dlv_entry``, so that the slice can look
up its waiting rays in that cycle (Delivery lookup). The two are driven from a
copy of the fill scheduler's delivery choice for each slice, loaded in the
cycle in which the choice is registered, and each copy is placed beside its
slice's return register at the spine centre. The return register holds no
entry.

Fill buffer and misses
~~~~~~~~~~~~~~~~~~~~~~

The fill buffer has 64 entries of 512 bits in the two 64x256 SRAMs, one for
each half line. Each entry is a miss-status register: line address, AXI state,
install state, and a waiter count for each slice. Misses from the four banks
enter per-bank miss queues and are looked up one a cycle in a 64-entry
line-address CAM over three cycles. Stage 1 compares the line with every open
entry. Stage 2 requalifies the match against the entries' open bits, so a
match on an entry freed meanwhile counts as no match, and also matches the two
allocations that the table does not show yet: the one that stage 3 makes in
the same cycle and the one made in the cycle before. Both line compares are
made one stage early and registered as flags. Stage 2 registers only whether
the miss matched and on which entry. Stage 3 acts on it. A match adds a
waiter. Otherwise the free entry picked a cycle ahead is allocated and an AR
issued with ARID equal to the entry. Only stage 3 allocates, and the free pick
leaves out the entry that stage 3 takes in the same cycle. With no free entry
the miss is parked in a queue of slice and slot, and whenever that queue is
not empty and an entry is free, the oldest parked ray is woken and repeats its
lookup. Stage 3 drives the outcome onto the slice's miss-response port.
Every miss ends in exactly one of a read, a join or a park.

An entry is not freed while stage 2 or stage 3 holds a match on it, so a match
that stage 2 has registered is still valid when stage 3 adds the waiter. The
hold only delays the free, because the free condition is a level that stays
true until the entry is freed. The CAM counts as busy for the invalidate's
drain while any of its three stages holds a miss. All three stages wait while
the read-address queue is full.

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
sweeps the sets of all four banks, and then lets lookups resume. ``REVISION``
is a constant of the port's read multiplexer.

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
     - one free slot; none until a cycle after reset with ``link_up`` high and
       ``inv_busy`` low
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
     - return (edge 9), with ``ret_kind`` (2: 0 hit, 1 delivery, 2 install), ``ret_slot`` (5), ``ret_data`` (512)
   * - ``dlv_valid``
     - in
     - 1
     - a delivery's line comes on the return port in the next cycle, with
       ``dlv_entry`` (6), its fill entry
   * - ``mrsp_valid``
     - in
     - 1
     - miss response, with ``mrsp_kind`` (2: 0 wait, 1 park, 2 wake, 3 error), ``mrsp_slot`` (5), ``mrsp_entry`` (6)
   * - ``dlv_credit``
     - out
     - 1
     - one delivery credit, spent by a delivery or an error answer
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

A hit return names its ray by slot. A fill delivery names the fill entry on
``dlv_entry`` one cycle ahead of its line, and the slice sends the line for one
of its rays waiting on that entry (the lowest slot, less the ray that a
delivery took in the cycle before). A miss response of kind wait or park names
the slot, and for wait the entry too. A wake names the slot. An error names the entry, and ends one ray
waiting on it. The top sends one delivery or one error for each waiter that a
slice has on the entry, and the wait answer for a ray always reaches the slice
at least one cycle before the ``dlv_valid`` of any delivery to it and before
any error for it.

A descriptor answer with the valid bit clear ends the ray once its outstanding
hit result, if any, has arrived. That result is dropped without leaf requests
and its credit is returned, so a late result never lands on a reused slot.

Clocking, reset and test
------------------------

One clock, ``clk``, enters on the west edge on the spine's centre line. The
top's tree runs a trunk along the spine to the die centre and branches, with
matched wire lengths, to the four slice clock pins (each in the middle of its
slice's spine edge) and to the top's west, centre and east sink groups. Leaves
are balanced by wire more than by buffers, and every clock net keeps twice the
layer's spacing from M4 up (rule ``clock_spacing``, at the layer's own width,
because the doubled widths are not in the layers' width tables and the router
drew them as taper without the spacing). ASAP7 has one RC set while cell delay falls
to about 0.55 times at FF, so a tree balanced with buffers at SS splits at FF.
The target is at most 595 ps from the block pin to any flop or SRAM, flat,
with about 250 ps in the top and 300 ps in a slice, and skew within 100 ps at
SS and FF. Port registers stay within 50 ps (5% of the period) of their level's mean arrival at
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
     - 1.000 ns
   * - ``capture``
     - 0
     - 1
     - 1.000 ns
   * - ``shift``
     - 1 while shifting, timed free
     - 1
     - 10 ns

Clock tree
~~~~~~~~~~

The top's tree is built by its own layout script, and only the leaf trees
below the branch ends are left to the tree builder. A root buffer
(``BUFx16f_ASAP7_75t_L``) at the clock port drives the trunk along the
spine's centre line to a hub buffer at the die centre (177.23, 222.78 um).
At the hub each of seven branches has its own driver and one repeater on the
centre line halfway out (``BUFx12_ASAP7_75t_L`` throughout). Four branches end
at the slice clock pins and three at the taps of the top's west, centre and
east sink groups. Every branch is 139.2 um long, the distance from the die
centre to a slice clock pin (88.18 um across and 51.04 um down to slice 0's
pin at (89.05, 273.82) um, the same for every copy by the mirrored
placement). The centre group's branch runs out to its repeater and back to
match. Above the branch ends every path from the port passes the same four
cells and the same 314.8 um of wire, so the balance holds at every corner.
The trunk and branch nets have the clock rule, and their cells and nets are
fixed against repair. Each group's earliest and latest registers are centred
on the slices' range, read from the slice's view at the slew of each slice
pin, with whole delay stages first and the tap sized for the rest (run record
Clock rules and flat skew at the 1.000 ns grade).

The top's sinks, the SRAM clock pins aside, are sorted along the spine and
split into three groups of equal register count, a clock gate counting with
the registers behind it. The leaf trees behind the clock gates are built
first and the tap trees after them, so that gated and free registers of a
group stay within about 30 ps. A slice's registers are clocked at the arrival
at its clock pin plus its own latency, which the top reads from the slice's
slow view at the slew that each slice pin sees, its shortest path taken from
the early derate to the late one, so the slices' earliest and latest
registers are known on the global routes. Whole delay stages (about 24 ps
each) go in ahead of a group's tap while they bring the middle of the group's
earliest and latest registers nearer the middle of the slices' range, and
the tap is then sized (``BUFx6f`` to ``BUFx24``) for the rest, so the top's
registers sit inside the slices' window.

The global routes do not predict every group's arrival. In the first
closure layout the east group, which holds the AXI read registers, came out
18 ps ahead of the slices' middle at SS on the extracted wires against 6 ps
on the global routes, and its earliest registers set the flat skew at SS.
The top's ECO step therefore measures each group again on the extracted
wires and adds a delay stage ahead of a group's tap by the same rule (run
record Release 2.0, section Closure).

.. list-table:: Insertion budget at SS (ps)
   :header-rows: 1

   * - Segment
     - Plan
     - Tree stage, run ``clock-1``
   * - port to a slice clock pin
     - 250
     - 185
   * - slice clock pin to its registers
     - 300
     - 262 to 302
   * - port to the top's registers
     -
     - 445 to 481
   * - latest arrival, flat (limit 595)
     -
     - 488

Scan is full, with mux-D flops and synchronous resets only, since no ASAP7 scan
flop has an asynchronous reset. Each slice has eight chains and the top nine,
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

The outline is fixed at RTL freeze from the area of the first routed slice:
7,384 um2 of macros and 6,453 um2 of cells after the clock tree, repair and
ECO, 13,837 um2 in all. At 52% that needs a core of 26,610 um2. The core is
163.08 x 163.08 um (3,020 sites by 604 rows, 26,595 um2), which gives 52.0%,
and with the borders of 1.512 um and 1.35 um the die is 166.104 x 165.78 um
(27,537 um2). The die width is an odd multiple of 24 nm, half the M5 pitch,
so that the M5 pins of a copy mirrored about the y axis land on the top's M5
tracks. For the same reason every slice pin is on M5. The target script
(``flow/targets.tcl``) reports utilization in this way, as macros and every
placed cell over the core.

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
     - (53.712, 13.392), (90.432, 13.392)
   * - data SRAMs 2 and 3
     - MY, R0
     - (111.152, 13.392), (147.872, 13.392)
   * - tag SRAM (``fakeram7_128x64``)
     - R0
     - (32.992, 13.392)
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
     - ``bank_valid``, ``bank_src``, ``bank_slot``, ``bank_data``, ``ret_*``,
       ``dlv_valid``, ``dlv_entry``
   * - south, middle
     - ``clk``
   * - south, 36 um west of the middle
     - ``req_*``, ``lk_*``, ``miss_*``, ``bank_hit_*``
   * - south, western part
     - ``rst_n``, ``link_up``, ``start_*``, ``done_*``, ``leaf_*``, ``tl_*``,
       ``mrsp_*``, ``dlv_credit``, ``inv_*``, ``overflow_event``, ``scan_*``,
       ``test_mode``

Pins on the south edge may stand on adjacent M5 tracks, because the bank
output, the return port and the delivery lookup bring 1,047 pins to about
80 um of edge.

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
     - 6 + 166.104 + 10.248 + 166.104 + 6 = 354.456 wide,
       6 + 165.78 + 102 + 165.78 + 6 = 445.56 tall (157,931 um2)
   * - slice 0 (R0), slice 1 (MY)
     - (6, 273.78), (182.352, 273.78)
   * - slice 2 (MX), slice 3 (R180)
     - (6, 6), (182.352, 6)
   * - spine
     - y = 171.78 to 273.78, 102 high
   * - fill buffer halves (``fakeram7_64x256``)
     - MY at (246.444, 199.392) and R0 at (299.694, 199.392), facing a 20 um
       channel, with 20 um to the east edge for the AXI manager
   * - treelet table (``fakeram7_128x64``)
     - MY at (29.512, 212.016), pins toward the spine
   * - ``clk``
     - west edge, on the spine centre line

The eastern slices start on a multiple of the M5 pitch (48 nm), and the
channel between the slices of a row (10.248 um) also leaves the core a whole
number of sites. Each box-test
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

Power virus
-----------

The power virus is the worse, at each cell, of two runs of the testbench:
``virus``, which holds every bank busy, and ``fill_virus``, which holds the
read channel and the fill buffer as busy as the design allows (see Fill mix
below). Their activity on the routed netlists gives the power for the IR
analysis. In the ``virus`` run every slot of every slice holds a
ray for the whole measurement window, and every ray stays in the bank of its
own slice, so that all four banks are looked up in every cycle and no two
slices compete for a bank. Each bank holds one pair of resident lines whose
512 bits are each other's complement, and the rays of its slice visit the two
in turn. Both lines are valid nodes.

.. list-table:: Lines of a virus pair
   :header-rows: 1

   * - Field
     - First line
     - Second line (complement)
   * - internal slots
     - 0 to 3
     - 4 to 7
   * - occupied slots
     - 0, 4, 6, 7
     - 1, 2, 3, 5
   * - hit internal child
     - slot 0, offset 0: the second line
     - slot 5, offset 1: the first line, 4 lines further on
   * - child treelet
     - bit 7 clear, the node's own treelet
     - bit 7 set, bits [6:0] the node's own treelet
   * - hit leaf
     - slot 4, 1 line
     - slot 1, 2 lines

The child base of the first line is even, so that the two children lie in the
same bank. Each node therefore sends one node line and one leaf request a
cycle on every slice, and the data on each bank output, return register and
node-line port changes in every bit from one cycle to the next. The box-test
units time their results so that successive lines on a port are complements.
No lookup misses in the window, and the L1 offers an R beat in every cycle in
which a read is outstanding. The window is 3000 cycles long and begins 300
cycles after every ray has sent its first line, and ``virus_from_ns`` and
``virus_to_ns`` give it.

.. list-table:: Virus figures
   :header-rows: 1

   * - Figure
     - Goal
     - Measured (bench-3)
   * - ``virus_bank_duty``, share of the window's cycles in which the least
       busy bank reads its SRAMs
     - at least 0.95
     - 1.000
   * - ``virus_r_duty``, share of the window's cycles with an R beat
     -
     - 0.000
   * - ``virus_line_toggle``, share of successive node lines on a port that
       differ in every bit, least port
     -
     - 1.000

The bank duty is measured at the pins, so it holds on a netlist as well. A
node line marks a read of its line's bank 4 cycles before it leaves, and an AR
a read 5 cycles before it is accepted. A delivered line thus stands for its
install's tag read and an AR for the lookup that missed. With the third CAM
cycle of Release 2.0 the lookup lies 6 cycles before its AR, so the fill
runs' bank duty is one cycle off at the AR's marks (section Speed grade:
1.0 GHz). The virus has no miss in its window.

Mix of hits and misses
~~~~~~~~~~~~~~~~~~~~~~

The virus has no misses, because a miss removes more switching than it adds.
``RAYS`` = 25 covers the 25-cycle round trip exactly, so a ray that waits for a
fill leaves its slot's cycles empty, and no other ray fills them. An install
takes its bank for two cycles, one of them a write, and the install and the
delivery take return slots that hits would fill. The R beat, the fill-buffer
write and the CAM lookup that a miss adds do not make up for that. The mixes
were compared by the sign-off power check on routed layouts of both levels
(an earlier outline), at the typical corner over the virus window, with some
rays of each slice on chains of lines that always miss.

.. list-table:: Power by mix (bench-3, estimates)
   :header-rows: 1

   * - Rays a slice on missing lines
     - Bank duty
     - R duty
     - Line toggle
     - Slice (mW)
     - Top cells and SRAMs (mW)
     - Block (mW)
   * - 0
     - 1.000
     - 0.000
     - 1.000
     - 57.05
     - 61.22
     - 289.4
   * - 1
     - 0.871
     - 0.088
     - 0.629
     - 51.18
     - 48.10
     - 252.8
   * - 5
     - 0.789
     - 0.116
     - 0.638
     - 50.44
     - 47.85
     - 249.6

The block figure is the top's power plus four times the slice's. Over the
whole run rather than the window, the virus gives 54.52 mW a slice and
56.01 mW for the top, 274.1 mW in all.

R rate under a full bank load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While fill-buffer reads wait, ``axi_rready`` is high in one cycle in three.
This leaves the single-port fill buffer a cycle for a read between each beat
and the cycle in which that beat is written. Under a full bank load every
return slot carries a hit, so installs and deliveries are read from the fill
buffer later and reads always wait. The block then accepts at most one R beat
in three cycles. In the last phase of the misses run, with five rays a slice on
missing lines and a zero-latency L1, ``axi_rready`` was high in 0.333 of the
cycles and a beat was taken in 0.177 of them, because the fill entries wait
for the bank and return slots that their installs and deliveries need. The
testbench holds the share of cycles with ``axi_rready`` high to 0.32 to 0.35
in that phase.

Fill mix
~~~~~~~~

The ``virus`` run has no misses, so the AXI manager, the fill buffer with
its two SRAMs and the install path never switch at their worst in it. The
``fill_virus`` run is the virus with every ray of every slice on a chain of
lines that miss (32 to 39 visits each) and a zero-latency L1, over a window
of the same length (``fill_virus_from_ns`` to ``fill_virus_to_ns``). The L1
offers a beat in every cycle, and the block takes one in every third, the
limit above, so the fill buffer's port is written or read in every cycle that
the design allows.

.. list-table:: R duty by mix (RTL bench)
   :header-rows: 1

   * - Rays a slice on missing lines
     - Bank duty
     - R duty
     - Line toggle
   * - 0 (``virus``)
     - 1.000
     - 0.000
     - 1.000
   * - 5 (``misses``, last phase)
     - 0.610
     - 0.177
     - 0.348
   * - 10
     - 0.649
     - 0.160
     - 0.564
   * - 20
     - 0.310
     - 0.257
     - 0.198
   * - 25 (``fill_virus``)
     - 0.143
     - 0.333
     - 0.000

The fill mix draws well under half the virus's cell power, so its worst drop
lies below the virus's, over the block and within the fill buffer and AXI
region. It raises the drop of some 8,800 cells above the virus's, most of
them at the east end beside the fill buffer, by up to 1.8 mV (run
``fill-ir-1``). Neither run alone therefore bounds the drop everywhere, and
the power virus is defined as their worse at each cell.

The sign-off command's whole run of each level uses ``virus``, and ``make
signoff`` adds its power and drop checks of each level under ``fill_virus``
(``-D workload=fill_virus``). The top then still counts each slice at its
virus power, which lies above its fill-mix power. The flat analysis loads
each cell with the larger of its two powers, and also analyses each run
alone for the comparison. The SRAMs draw the fixed estimates below in both
runs, so the fill-buffer SRAMs, idle under the virus, are counted as busy in
both.

Power
-----

Slices use M1 to M6, with rails on M1 and M2, straps on M5 and M6, and supply
pins on the M6 straps. The top uses M7 for signals and straps, and M8 and M9
for power only. Every strap position below is a strap centre.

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
     - 0.12 um, a VSS and a VDD strap in every 2.7 um
   * - slice, spine
     - M6
     - 0.288 um, a VSS and a VDD strap in every 5.4 um, the slice's supply
       pins
   * - top, over each SRAM
     - M5
     - 0.408 um, a VSS and a VDD strap in every 2.4 um, VSS 0.24 um left and
       VDD 0.24 um right of the middle of the macro's M4 supply bars
   * - top, spine and channels
     - M7
     - 0.288 um, a VSS and a VDD strap in every 5.4 um
   * - top, over each slice
     - M7
     - 0.544 um, a VSS and a VDD strap in every 5.4 um, VSS 0.308 um left and
       VDD 0.308 um right of the middle of the slice's M6 supply pins
   * - top, over each SRAM
     - M7
     - one 0.544 um pair, VSS 0.308 um left and VDD 0.308 um right of the
       middle of the macro's supply bars
   * - top
     - M8 (horizontal), M9 (vertical)
     - 2.0 um, VDD at 4.6875 + 6.25k um and VSS at 7.8125 + 6.25k um from the
       die's lower-left corner

The widths are the largest that the rules allow. M8 has a maximum width of
2.0 um in the technology LEF and the rule deck holds M9 to the same, and
straps of that width need 1.0 um between them, and 1.125 um is left. The M7
width table ends at 0.544 um and the M5 table's widths stop under the deck's
0.48 um at 0.408 um. In the sign-off analysis M7 to M9 have 0.4 ohm a square,
so a 2 um strap has 0.2 ohm a micron, and the mesh of each net covers a
third of M8 and of M9.

Vias between M6 and M7 take a cut pitch of 0.078 um and those between M8 and
M9 0.114 um, because the default arrays break the via spacing rule and the
top's own wires.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bumps are a 50 um array with centres at (25 + 50i, 25 + 50j) um from the
die's lower-left corner, VDD where i + j is even and VSS where it is odd.
The die holds seven columns and nine rows of them, 32 VDD and 31 VSS bumps. The mesh
pitch is an eighth of the bump pitch, so every bump sees the same straps on
both layers.

.. list-table:: Mesh straps around a bump centre (um)
   :header-rows: 1

   * - Net
     - Strap centres from the bump centre
   * - VDD
     - -7.8125, -1.5625, +4.6875
   * - VSS
     - -4.6875, +1.5625, +7.8125

Each bump is assumed to land on a square pad of 18 um side. The package fixes
only the pitch, and the pad is at most half of it. The pad covers the whole
width of three straps of its own net on M9 and three on M8, and their nine
crossings are its feed points, each a 2 um square on M9. That gives 288 feed
points for VDD and 279 for VSS, listed in the top's sign-off configuration,
which ``scripts/feed_points.py`` writes from the floorplan's DEF. The script
fails when a bump covers fewer than two straps of its net on either layer.

Slices and SRAMs
~~~~~~~~~~~~~~~~

A slice draws its current through its M6 straps, and the sign-off analysis
loads each strap at its middle, which is the slice's vertical centre line. A
pair of M7 straps straddles that line, and the other pairs repeat at the
slice's own 5.4 um pitch, so every M7 strap crosses all 32 M6 straps of its
net. The pattern is laid from each copy's left edge, and the pins are centred
in the slice, so the mirrored copies carry the same pattern. The SRAMs' M4
supply bars are loaded at their middle in the same way, and their M5 and M7
pairs are centred on it.

Drop budget
~~~~~~~~~~~

Static drop scales with current, so 3% of 0.7 V at 1.25 times virus power is
2.4% at virus power. That is shared out as 1.8% for the top, from the bumps
to the slice pins, and 0.6% for a slice, from its pins to its cells. At
1.0 GHz the SRAMs count at 3.556 mW per 256x128, 2.0 mW per 256x64, 1.556 mW
per 128x64 and 2.889 mW per 64x256, 86.4 mW in all: the 0.9 GHz estimates
(3.2, 1.8, 1.4 and 2.6 mW, 77.8 mW in all) scaled with the clock. The
sign-off limits of each level give them, and every drop analysis, the flat
one included, reads them there. They are estimates, because the SRAM views
have no power model.

M5 straps at half the M6 pitch keep the rails and the via stacks short
between straps. At 5.4 um the virus load read 0.82% in the slice, among the
return-port buffers along its spine edge (run ``signoff-3``), and 2.40% on
VSS at the top, at the crossbar's south edge, with the spine's M7 every 10.8
um.

.. list-table:: Static drop (estimates, SRAM powers as above)
   :header-rows: 1

   * - Analysis
     - Run
     - VDD
     - VSS
     - Limit
   * - slice's share at virus power (sign-off)
     - ``signoff-3``, ``release-2``
     - 0.353%
     - 0.389%
     - 0.6%
   * - top's share at virus power (sign-off), spine M5 at 5.4 um and M7 at
       10.8 um
     - ``signoff-3``
     - under 1.8%
     - 2.40% (missed)
     - 1.8%
   * - the same with the spine's M5 at 2.7 um and M7 at 5.4 um
     - ``ir-10``, ``signoff-5``
     - 1.071%
     - 1.474%
     - 1.8%
   * - flat through the slices at 1.25 times virus power
     - ``signoff-5``
     - 1.31%
     - 1.57%
     - 3%
   * - slice's share, virus (sign-off), with the spare cells
     - ``signoff-7``
     - 0.320%
     - 0.352%
     - 0.6%
   * - slice's share, fill mix (sign-off)
     - ``signoff-7``
     - 0.266%
     - 0.263%
     - 0.6%
   * - top's share, virus (sign-off), with the spare cells
     - ``signoff-7``
     - 1.081%
     - 1.223%
     - 1.8%
   * - top's share, fill mix (sign-off)
     - ``signoff-7``
     - 1.068%
     - 0.882%
     - 1.8%
   * - flat at 1.25 times the power virus, the worse of the virus and the
       fill mix at each cell
     - ``signoff-7``
     - 1.30%
     - 1.42%
     - 3%

The top's worst points are a buffer at the spine's north edge on VDD and one
at its south edge, next to the crossbars, on VSS. In ``signoff-3`` the slices
count at the 56.4 mW of their own sign-off run, and in ``ir-10`` and
``signoff-5`` at the same figure, given to the command as each slice's power.
In ``signoff-7`` they count at 57.3 mW, the power that the slice's own run of
the same build measured. The flat analysis of ``signoff-7`` loads the 31 SRAMs
with 77.8 mW and the cells with 133.2 mW under the virus (263.8 mW at 1.25
times) and 140.8 mW under the power virus (273.2 mW at 1.25 times).

Partition budgets
-----------------

Every path between a slice and the top runs from a flop on one side to a flop
or SRAM pin on the other. Each crossing has the period less the setup
uncertainty, 970 ps, and the two levels share it. The slice's constraints
give the top's share as the port delay, counted from the mean clock arrival
at the slice's registers, and the slice keeps the rest. The top reads the
slices' timing views, not these budgets, so a budget binds only the slice:
it makes the slice leave the top the time that the top needs.

The shares were set from placed layouts of both levels at 1.000 ns, with
ideal clocks, on the RTL with the grade's three stages (run
``grade-trial-2``, ``scripts/partition_budgets.tcl``). For each slice pin the
script reads what the top takes (for an input the latest arrival at the pin,
for an output the time from the pin to the top's capturing flop, setup
included) and what the slice takes (from the port to its flop, or from its
flop to the port). A group's top share is the top's worst use in the group,
with 30 ps (3%) added for routing and rounded up to a whole percent, where
the slice's own worst use still fits in the rest. Groups are split by where
the top's end of the path sits, so that a far end (the west end) does not set
the share of pins that the spine centre drives. Release 1.3's shares, scaled
to 1.000 ns, were the start.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 8 35 18

   * - Ports
     - Dir
     - Top (ps)
     - Slice (ps)
     - Reason
     - Placed use, top / slice (ps)
   * - ``bt_*``
     - in, out
     - 400
     - 570
     - the block's box-test budget (40%); the top adds only the wire across a 6 um channel
     - block budget
   * - ``req_valid``, ``req_line``, ``req_slot`` (edges 4 to 5)
     - out
     - 780
     - 190
     - per-bank queues, allocator and bypass at the spine centre
     - 755 / 183
   * - ``bank_hit_*``, ``miss_valid`` (edge 7)
     - out
     - 770
     - 200
     - the install and delivery decision and the miss queues' entry
     - 736 / 141
   * - ``miss_line``, ``miss_src``, ``miss_slot``, ``bank_*`` (edges 7 to 9)
     - out
     - 570
     - 400
     - the miss queues and the return multiplexer
     - 543 / 217
   * - ``lk_*`` (edges 5 to 6)
     - in
     - 470
     - 500
     - the lookup register at the spine centre; the slice's sweep multiplexer and the tag SRAM's setup
     - 430 / 358
   * - ``ret_data`` (edges 9 to 10)
     - in
     - 490
     - 480
     - the return register at the spine centre; the line to the node-line register or the data SRAMs
     - 454 / 293
   * - ``ret_valid``, ``ret_kind``, ``ret_slot``
     - in
     - 320
     - 650
     - the kind and slot pick the ray, load the node-line register and clear a delivered ray's flag
     - 289 / 609
   * - ``dlv_valid``, ``dlv_entry``
     - in
     - 290
     - 680
     - from the copies beside the return registers; the slice compares every waiting entry
     - 257 / 539
   * - ``start_*``, ``tl_rsp_*``
     - in
     - 730
     - 240
     - from the dispatcher and the treelet table at the west end, into ray-state writes; 3% below the rule, because at 76% the routed slice kept only 7 ps on these inputs (``grade-trial-3``)
     - 726 / 149
   * - ``mrsp_*``
     - in
     - 410
     - 560
     - from the miss response register at the spine centre into the waiting flags; the top's share is its need and 9 ps, because the slice needs the rest
     - 401 / 560
   * - ``rst_n``, ``req_credit``, ``leaf_credit``
     - in
     - 420
     - 550
     - reset and credits into the slice's reset tree and credit counters
     - 384 / 532
   * - ``link_up``, ``done_credit``
     - in
     - 490
     - 480
     - from the top's reset and done queue
     - 454 / 417
   * - ``tl_req_credit``, ``inv_start``
     - in
     - 560
     - 410
     - from the treelet table and the invalidate at the west end
     - 527 / 304
   * - ``start_credit``, ``done_valid``, ``tl_req_valid``, ``overflow_event``
     - out
     - 750
     - 220
     - to the dispatcher, the treelet table and the counters at the west end
     - 711 / 170
   * - ``done_ray``, ``done_status``, ``leaf_*``, ``tl_req_treelet``, ``tl_req_slot``, ``dlv_credit``, ``inv_busy``
     - out
     - 500
     - 470
     - data beside the flags above, the leaf pipelines and the fill scheduler
     - 465 / 227
   * - ``scan_*``, ``test_mode``
     - in, out
     - 50%
     - 50%
     - 40% outside the block and 10% for the top's wire from the west edge
     - shift paths

A top use read where the slice's side has much to spare is an upper bound,
because the top's repair leaves such paths as placed. Only ``mrsp_*`` has no
30 ps for routing on the top's side, and the west-end inputs were given back
3% after the routed slice of ``grade-trial-3``. The crossings themselves are
judged by flat timing, which reads both sides as laid out. In shift mode every slice port and every
block port takes 40% of the 10 ns period.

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
   * - global placement, the top's AXI read registers beside their pins,
       spare cells, electrical repair
     - ``global_place.tcl``, ``node_addresser/global_place.tcl``, ``spares.tcl``
   * - scan stitching by location
     - ``scan_stitch.tcl``
   * - port buffers, repair, detailed placement
     - ``detail_place.tcl``
   * - check of constraints, macros and supplies
     - ``check.tcl``
   * - clock tree, the top's trunk and branches first, then timing repair
     - ``cts.tcl``, ``node_addresser/clock.tcl``
   * - global route, slew and timing repair on the routes
     - ``global_route.tcl``
   * - detailed route
     - ``detail_route.tcl``
   * - ECO on the extracted wires, the top's group balance, hold buffer
       trim at both levels, rule spacing
     - ``eco.tcl``, ``hold_trim.tcl``, ``traversal_slice/eco.tcl``,
       ``node_addresser/eco.tcl``, ``node_addresser/clock_groups.tcl``,
       ``rule_spacing.tcl``
   * - fillers, placement check, final database and netlist
     - ``finish.tcl``
   * - timing model and abstract, one corner a session
     - ``views.tcl``
   * - GDS merge
     - ``gds.py``

The ECO round differs by level. The slice mends slews, capacitance, setup
and hold on its extracted wires. The top adds no buffer to a late path there,
because its long nets over the slices cannot be buffered and their reroute
cost more than it mended. Instead it takes out the hold buffers that the
repair on the global routes left on paths with under 30 ps of setup slack
where the hold slack behind them exceeds 60 ps, sizes gates for 25 ps of
setup, and then mends hold with that setup margin kept.

That hold repair leaves chains of hold buffers with slack to spare on the
extracted wires. The top's own ECO step then balances its
sink groups against the slices (section Clock tree) and trims the hold
buffer chains on paths with under 50 ps of setup slack, one chain at a time
and the slowest buffer at FF first, while 15 ps of hold slack remains at
every corner. A buffer whose driver would then reach over 10 um stays,
because it also serves as a repeater. The step sizes gates for 50 ps of
setup without new buffers, routes and extracts again, and mends hold only
if a miss is left.

The slice's own ECO step trims its hold buffer chains in the same way, on
every path whatever its setup slack, while 10 ps of hold slack remains. Its
repair on the global routes put in 3,372 hold buffers on the Release 2.1
placement (1,226 on Release 2.0's), mostly on scan paths between ray slots,
and left the final slice at 53.4% of its core, over the 52.5% that the
outline allows. On the extracted wires the trim takes out about 3,700 of
some 10,700 hold buffers and leaves 52.3%. The 10 ps stand above the 5 ps
that sign-off asks of the level, because sign-off read the slice's hold
about 1 ps under the flow's, and flat timing 1.4 ps under the slice's own
(Release 2.0).

The registers that the AXI read channel's inputs drive share one clock
gate. At the top they are placed 60 um inside their east pins after global
placement and legalized there, so that the gate's tree stays compact. The
placer had left the ID, valid and response registers 230 um from their
pins beside their readers, and the tree that spanned both was late at FF,
early at SS and needed eight hold buffers on each data input.

A rule net may run beside a supply strap or via closer than its rule's
spacing, because the router keeps the rule to other signal wires only. The
ECO's rule-spacing passes route each crowded rule net again, and for a net
beside a supply shape they put a routing obstruction over that shape,
widened by the rule's spacing less the layer's own, together with the
signal nets within reach of it. The obstructions are taken out after the
route.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free, so that
placement and repair see both the functional and the shift paths, and give
paths from them nine cycles for setup, because they change only while
shifting at 10 ns. The sign-off modes hold ``test_mode`` by case analysis,
and ``scan_en`` too in ``func`` and ``capture``, so this exception never
reaches sign-off. The ``shift`` mode leaves ``scan_en`` free at the 10 ns
period, which times its network to every scan mux, clock gate and SRAM
enable. A scan test changes ``scan_en`` only with the clock stopped, a whole
shift period before the capture edge and a whole one after it, so this one
cycle covers both changes.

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
     - 9 of about 1,201
     - ``scan_in[40:32]``, ``scan_out[40:32]``

The top has nine chains, so that none is longer than the slices' longest
(1,243) and the slices set the shift time. With six, its chains held 1,801
flops (run ``signoff-5``), and a test took about 45% longer than the slices
need.

Spare cells
~~~~~~~~~~~

Spare cells let a fix after tape-out change metal and vias only, so that the
96 instances keep their base layers. They are placed by the flow after global
placement (``spares.tcl``) and are in no RTL. Each group holds the cells below,
all of types that the level's own netlist uses. The kit has no 2-to-1 mux, so
an AO22 with one of the inverters serves as one, as in the synthesized logic.

.. list-table:: Spare group
   :header-rows: 1

   * - Cells
     - Count
   * - ``SDFHx1`` scan flop, clock on the register tree
     - 2
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
   * - ``AO22x1`` (mux)
     - 2
   * - ``INVx2``, ``BUFx4``
     - 2 each
   * - ``ICGx1`` clock gate (top only)
     - 1
   * - ``TIELOx1``, one for every eight inputs
     - 5

Every input is tied low through the group's tie cells (nets
``spare_REGION_N_low_M``) and every output is left open. The flops' clock pins
are on the clock net before the tree is built, so a spare flop needs no new
clock branch. Gates and tie cells carry ``dont_touch`` from placement on, and
the flops from the clock tree on, because the tree builder stops on a
``dont_touch`` sink, so repair and the ECO round never size, move or remove a
spare. Instance names are ``spare_REGION_N_KIND_M``.

Two groups stand in each region where fixes are expected, each at the centre
of the registers of one half of the region.

.. list-table:: Spare regions
   :header-rows: 1

   * - Level
     - Regions (instance prefix)
     - Groups
     - Cells
     - Area
   * - slice
     - bank control (``u_control``), tag compare (``u_bank.u_tags``,
       ``u_bank.check_line``), child pick (``u_hit_path``), stack
       (``u_stack``)
     - 8
     - 168
     - 19.25 um2
   * - top
     - request crossbar allocator (``u_request.u_allocator``), return
       crossbar allocator (``u_return.hit_select``), fill buffer
       (``u_fill``), AXI manager (``u_axi``), treelet table (``u_treelet``),
       register port (``u_registers``)
     - 12
     - 276
     - 32.54 um2

The spares are 0.45% of the slice's 37,112 placed cells and 0.072% of its core,
and 0.44% of the top's 62,273 placed cells (runs ``route-12`` and
``signoff-7``). The slice's
final utilization stays inside its window with them. They are left out of
every cell count that is compared with the estimates above, which count the
synthesized netlist.

RTL freeze
----------

The RTL is frozen at the first full pass, with the slot views of commit
``67bbf0f`` as its last change. From here on an RTL change needs a reason from
a report, a review or a failing test, stated in its commit, and coverage is
part of every CI run.

The outlines follow from the placed area. The slice's cells take 6,453 um2
after the clock tree, repair and ECO of the first routed slice, and with the
macros' 7,384 um2 that is 13,837 um2. The first outline (core 160.92 x 160.92
um) came from the placed netlist and an 8% allowance, and the routed slice
filled 53.4% of it. The outline was therefore grown after the freeze to the
52% that the Slice outline section derives, 166.104 x 165.78 um, and the top
with it to 354.456 x 445.56 um. No RTL changed with it.

Later changes were to the layout alone, each for a failing or weak figure:
the specified clock trunk in place of the tree builder's top tree (flat skew),
the M8 and M9 meshes with nine feed points a bump and the denser spine grid
(the top's drop), closed edge strips and slew repair on the global routes
(slews over the slices), and the top's ECO round above (setup margin).

Release 1.1 changed the RTL in one place. The top's scan ports grew from
``scan_in[37:0]`` to ``scan_in[40:0]`` (and ``scan_out`` with them), because
the chain lengths of ``signoff-5`` showed the top's six chains of 1,801 flops
setting the shift time, 45% above the slices' 1,243. The function is
unchanged. The spare cells came in with the layout alone.

Release 1.2 was a metal-only change of the Release 1.1 top, with the slice
unchanged. It reset ``CONTROL`` bit 0 to 0, so that no ray starts before
software has loaded the treelet table, and added the read-only ``REVISION``
register at 0x008. The change was made as patches to a copy of the frozen
RTL and testbench. The patched RTL was synthesized, the registers whose next
state changed were found against the released netlist, and the new logic was
built on ten spare gates of the register port's groups, with 23 nets routed
again on M2 to M7. Every cell, M1, the supply layers above M7 and the clock
tree stayed as released, and the masks V1 to V6 and M2 to M7 changed. The
run record ``eco-1`` gives the figures.

Release 1.3 is built on every layer from sources that hold the change of
Release 1.2, with the same function, pins and outline. The only other RTL
change is the ``REVISION`` value, which is set for each release as the
Integration document, section Revision, states.

The 1.0 GHz grade (Release 2.0) froze its RTL again at its first full pass.
Its RTL changes are those of section Speed grade: 1.0 GHz: ``REVISION``
0x0000_0200, the leaf queue's front register, the miss CAM's third stage
and the delivery lookup with the fill entry sent a cycle ahead of its line
(``dlv_valid``, ``dlv_entry``). The last of them is the merge of the leaf
queue's front register, ``705f594``, and no file under ``rtl/`` changed
after it. Both levels were routed to GDS and signed off whole from that RTL
at ``04fa2ac`` (run ``first-pass-2``, which repeats ``first-pass-1`` at
``4579db4``; run record First full pass of the 1.0 GHz grade). That pass
called for no RTL change: its failing and weak figures are the top's ndr
check, its setup margin and the flat skew at FF, all in the layout, and the
one surviving mutant in new logic, which has its test in an own bench. The
freeze is declared in the commit that adds this paragraph. From here on an
RTL change of the grade needs a reason from a report, a review or a failing
test, stated in its commit.

The closure of Release 2.0 changed the layout alone. The top's global-place
step places the AXI read registers beside their pins, its ECO step balances
the sink groups and trims hold buffers on the extracted wires, and the rule
spacing passes keep rule nets off supply shapes (section Layout flow). No
file under ``rtl/`` changed, and the slice's layout stayed as it was.

Release 2.1 changes the RTL for three failing tests of the credits bench
(``make own-test-credits``), each of which lost a ray with legal input: a
fill delivery starved behind hits with two node-line credits, an invalidate
that waited on such a delivery for ever, and a delivery credit left in the
top by an AXI error. The slice's request unit and the top's fill scheduler
now follow the rule of section Requests and credits, and ``REVISION`` reads
0x0000_0201. No other RTL changed, and both levels were laid out anew on
every layer with the flow of Release 2.0.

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
