Interface
=========

The node addresser has one clock, ``clk``, and one reset, ``rst_n``, which is
synchronous and active low. Every other port is sampled or driven on the rising
edge of ``clk``. Every input is captured by a flop behind the pin, and every
output is driven by a flop, with only buffers between pin and flop.
``RAYS`` is the number of ray slots in each traversal slice and is 25.

Ports
-----

``N`` is the slice number, 0 to 3. Slices 0 and 1 have their box-test ports on
the north edge, slices 2 and 3 on the south edge.

.. list-table:: Ports of ``node_addresser``
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.000 ns in function and capture, 10 ns in shift
   * - ``rst_n``
     - in
     - 1
     - ray core reset, shared with every link partner
   * - ``disp_start_valid``
     - in
     - 1
     - ray start transfer
   * - ``disp_start_ready``
     - out
     - 1
     - ray start credit return
   * - ``disp_start_ray``
     - in
     - 10
     - dispatcher's ray id
   * - ``disp_start_treelet``
     - in
     - 7
     - root treelet
   * - ``disp_start_root``
     - in
     - 24
     - root line offset within the root treelet
   * - ``disp_done_valid``
     - out
     - 1
     - ray done transfer
   * - ``disp_done_ready``
     - in
     - 1
     - ray done credit return
   * - ``disp_done_ray``
     - out
     - 10
     - ray id
   * - ``disp_done_status``
     - out
     - 2
     - bit 0 error, bit 1 stack overflow
   * - ``btN_line_valid``
     - out
     - 1
     - node line transfer to box-test unit N
   * - ``btN_line_ready``
     - in
     - 1
     - node line credit return
   * - ``btN_line_slot``
     - out
     - 5
     - ray slot in slice N
   * - ``btN_line_ray``
     - out
     - 10
     - dispatcher's ray id of that slot
   * - ``btN_line_data``
     - out
     - 512
     - node line
   * - ``btN_hit_valid``
     - in
     - 1
     - hit result transfer from box-test unit N
   * - ``btN_hit_ready``
     - out
     - 1
     - hit result credit return
   * - ``btN_hit_slot``
     - in
     - 5
     - ray slot
   * - ``btN_hit_mask``
     - in
     - 8
     - children whose boxes the ray hits, by slot
   * - ``btN_hit_key``
     - in
     - 3
     - order key
   * - ``btN_hit_node``
     - in
     - 80
     - header of the tested line, bits [79:0] of it
   * - ``primN_valid``
     - out
     - 1
     - leaf request transfer to the primitive unit
   * - ``primN_ready``
     - in
     - 1
     - leaf request credit return
   * - ``primN_ray``
     - out
     - 10
     - ray id
   * - ``primN_line``
     - out
     - 34
     - line address of the leaf's first primitive line
   * - ``primN_count``
     - out
     - 2
     - primitive lines of the leaf, 1 to 3
   * - ``cfg_req``
     - in
     - 1
     - register access request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - one-cycle acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 6
     - fill-buffer entry
   * - ``axi_araddr``
     - out
     - 40
     - byte address of the line, bits [5:0] zero
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - out
     - 8, 3, 2
     - constant 0, 6 (64 bytes) and 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake, ``axi_rready`` from a flop
   * - ``axi_rid``
     - in
     - 6
     - entry of the beat
   * - ``axi_rdata``
     - in
     - 512
     - the line, byte 0 in bits [7:0]
   * - ``axi_rresp``
     - in
     - 2
     - 0 and 1 are good, 2 and 3 are errors
   * - ``axi_rlast``
     - in
     - 1
     - expected high, not used
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in function and capture
   * - ``test_mode``
     - in
     - 1
     - 1 in capture and shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 41, 41
     - chains: bits 8N to 8N+7 in slice N, bits 32 to 40 in the top

Formats
-------

A byte address has 40 bits and a line address has 34 (byte address bits
[39:6]). The bank of a line is line-address bits [1:0], its set bits [8:2] and
its tag bits [33:9]. Sums of a base and an offset are taken modulo 2^34.

Node line
~~~~~~~~~

A node line has eight child slots, 0 to 7. The block reads the header in bits
[79:0] and passes the rest through unchanged.

.. list-table:: Node header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [23:0]
     - child base
     - line offset, within the children's treelet, of the first internal child
   * - [47:24]
     - primitive base
     - line offset, within the children's treelet, of the first leaf's primitives
   * - [55:48]
     - internal mask
     - bit s set: slot s holds an internal node
   * - [71:56]
     - leaf lines
     - bits [57+2s:56+2s]: primitive lines of leaf slot s, 0 to 3
   * - [79:72]
     - child treelet
     - bit 7 set: the children lie in treelet [6:0]; clear: in the node's own treelet

The children's treelet is the child-treelet field when its bit 7 is set, and
otherwise the treelet of the node itself. Internal child s lies at line
``treelet base + child base + k``, where k is the number of internal slots
below s. Leaf slot s (internal bit clear) starts at line ``treelet base +
primitive base + m``, where m is the sum of the leaf lines of all leaf slots
below s. A leaf slot with 0 lines is empty and sends no request.

Hit result
~~~~~~~~~~

A hit result carries the ray slot, the hit mask, the order key and the node
header that the box-test unit copied from the line it tested. Near-to-far
position p (0 to 7) is slot ``p XOR key``, the octant order of a compressed
wide BVH. Each ray has at most one hit result outstanding, because a ray has at
most one node line outstanding.

Stack entry and treelet descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stack entry holds a group of children still to visit: the group base as an
absolute line address (34 bits), the remaining hit mask of internal children
(8), the internal mask (8), the children's treelet (7) and the order key (3),
60 bits of a 64-bit stack word.

A treelet descriptor is a 64-bit word: bits [33:0] the base line address, bits
[57:34] the line count, bit 63 valid, bits [62:58] zero. The block does not
check offsets against the line count.

Traversal
---------

A new ray goes to the slice with the most free slots, the lowest index on a
tie. The slice reads the root treelet's descriptor and requests the root line
at ``base + root offset``. The root's treelet is the root treelet.

For every hit result the slice does the following, in this order.

1. Leaf slots that are hit (hit mask AND NOT internal mask), taken in
   near-to-far order, become leaf requests, one a cycle, with the children's
   treelet base.
2. If any internal slot is hit, a new group is formed: base = children's
   treelet base + child base, remaining = hit mask AND internal mask. The
   current group, if it still has remaining children, is pushed to the stack,
   and the new group becomes the current one.
3. The next child is picked from the current group: the first remaining slot in
   near-to-far order. Its bit is cleared. The ray requests that child's line,
   and the node in flight takes the group's treelet.
4. If the current group has no remaining child, the next stack entry becomes
   the current group, and the pick is made from it. With the stack empty too,
   the ray's traversal ends.

When the node line leaves the block, the children's treelet is known from its
header. If it differs from the ray's current treelet, the slice reads that
treelet's descriptor during the round trip through the box-test unit. A hit
result that arrives first waits for it. An invalid descriptor (valid bit clear)
ends the ray with the error status. Leaf requests queued from the ray's earlier
nodes are still sent, before its done record.

The stack holds 16 entries: the current group and 15 more. A push onto a full
stack drops the oldest entry, sets the ray's overflow flag and counts an
overflow. The subtrees in the dropped entry are not visited.

A ray's done record is sent after its last leaf request has been accepted.
Leaf requests of one ray leave in the order in which their hit results were
processed and, within one node, in near-to-far order. Ordering between rays,
and between node lines and leaf requests, is free.

Links with credits
------------------

Ray start, ray done, hit results, node lines and leaf requests use the same
protocol. The sender asserts valid for one cycle for each transfer, and only
while it holds a credit, so a transfer cannot be refused. The receiver drives
ready from a flop and returns one credit in each cycle in which ready is high.
Credits that a receiver grants after reset are its queue depth.

.. list-table:: Credits granted by the block
   :header-rows: 1
   :widths: 22 38 40

   * - Port
     - Credits granted
     - First grants after reset
   * - ``disp_start_ready``
     - 4, and one more for each start passed on to a slice
     - cycles W + 3 to W + 6 for the ``CONTROL`` write that sets enable,
       raised in cycle W, or cycles 136 to 139 if that write was raised
       before cycle 133 (see Reset)
   * - ``btN_hit_ready``
     - ``RAYS``, and one more for each hit result processed
     - cycles 18 to 42, one a cycle

A box-test unit may grant 1 to 63 node-line credits, and 12 or more sustain one
line a cycle. A sender counts at most 63 credits. The AXI4 port uses the
standard valid and ready handshake.

Reset
-----

Cycle 1 is the first cycle in which ``rst_n`` is high at the pin, and cycle L1
the first in which it is low. ``rst_n`` must be low for at least 8 cycles. Inside
the block, the top logic is held in reset from cycle L3 and runs again from
cycle 3, and the slices are held from L5 and run again from cycle 5.

Every valid, ready and acknowledge output is low from L5 until the block sends
or grants again. In L1 to L4 the block may still send transfers and credits left
over from before the reset, which partners in reset ignore. After power-up these
outputs are unknown until L5. A partner drives every valid and ready low from its
own fifth cycle with ``rst_n`` low.

Every link partner shares ``rst_n``, must leave its own reset by cycle 16, and
must grant no credit before cycle 17. The block grants no credit before cycle
18, and every credit count on both sides starts at zero. A grant therefore
never reaches a side that is still in reset. The same rule holds on the links
between the slices and the top. A reset of the block without its partners is
not supported, because outstanding AXI reads and credits held by the partners
would be lost.

Reset starts an invalidate sweep of the 128 sets of all four banks in cycles 5
to 132. ``STATUS`` bit 16 reads 1 until the sweep has ended.

``CONTROL`` bit 0 (enable) is 0 after every reset, and ray-start credits are
granted only once the sweep has ended and enable is 1. The treelet table is
not cleared by reset, so software loads the descriptors first and then writes
``CONTROL`` with bit 0 set. The first credit then comes in the cycle of that
write's ``cfg_ack``, the third after the cycle W in which ``cfg_req`` was
raised, and the four credits in cycles W + 3 to W + 6. A write raised in cycle
1, or at any time up to cycle 132, sets enable as soon as the top logic takes
it (one raised in cycle 1 or 2 is acknowledged in cycle 5), and the credits
then come in cycles 136 to 139, once the sweep has ended. Until the write,
the dispatcher holds no credit and cannot start a ray.

A reset in the middle of traffic has this outcome, which the bench run
``reset`` exercises.

.. list-table:: Reset in the middle of traffic
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Outcome
   * - rays in flight, and ray starts taken before L3
     - Dropped. From L5 on no node line, leaf request or done record is sent
       for them.
   * - AXI reads
     - Abandoned. ``axi_arvalid`` and ``axi_rready`` are low from L4, whether
       or not an address was accepted. After the reset, ARIDs are used again
       from entry 0, and a beat of an earlier read would be taken as the
       answer to a new one, so the L1 must be reset with the block.
   * - credits
     - Every count on both sides is zero. Grants start again as the credit
       table gives.
   * - ``CONTROL`` and counters
     - ``CONTROL`` reads 0 (disabled, no invalidate), also where enable was 1
       before the reset, and every counter reads 0. No ray-start credit is
       granted until software writes bit 0 again.
   * - ``STATUS``
     - Bit 16 is set until the reset sweep has ended. The other fields read 0.
   * - treelet table and the ``TREELET_LO`` staging register
     - Kept. Their contents are unknown after power-up.
   * - cache
     - Every set is cleared by the reset sweep.
   * - register access
     - One raised in cycle 1 or 2 is acknowledged in cycle 5. One still
       unacknowledged when ``rst_n`` falls may or may not take effect, and its
       acknowledge may be lost, so the requester lowers ``cfg_req`` while
       ``rst_n`` is low.

Register port
-------------

``cfg_req`` is raised with address, write flag and data, and they are held
until ``cfg_ack`` is seen high. While the top logic runs, ``cfg_ack`` is high
for exactly one cycle, the third after the cycle in which ``cfg_req`` was
raised, and ``cfg_rdata`` is valid in that cycle. The requester lowers
``cfg_req`` in the cycle after ``cfg_ack`` and may raise it again one cycle
later. An access to an unlisted address is acknowledged, reads 0 and writes
nothing. Bits that the table does not name read 0, and writes to them are
ignored. A request may be raised in any cycle with ``rst_n`` high, cycle 1
included.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x000
     - CONTROL
     - RW
     - bit 0 enable (reset 0): ray-start credits are granted only while 1.
       Each write of CONTROL acts on the ray-start credits from the cycle of
       its ``cfg_ack``. Bit 1 invalidate: writing 1 starts a cache
       invalidate, and it reads 1 until the invalidate ends. Every write of
       CONTROL writes bit 0, so a write that starts an invalidate sets bit 0
       too to keep ray starts enabled
   * - 0x004
     - STATUS
     - R
     - bits [6:0] fill entries in use, bits [15:8] rays in flight, bit 16
       sweep or invalidate in progress, bit 17 parked misses present
   * - 0x008
     - REVISION
     - R
     - release of the layout, bits [15:8] major and bits [7:0] minor,
       0x0000_0201. Writes are acknowledged and ignored. The value changes
       with every released layout, as the Integration document, section
       Revision, states
   * - 0x010
     - LINES
     - R, W clears
     - node lines sent to the box-test units
   * - 0x014
     - HITS
     - R, W clears
     - lookups that hit
   * - 0x018
     - MISSES
     - R, W clears
     - lookups that missed
   * - 0x01C
     - MERGES
     - R, W clears
     - misses that joined a fill entry already in use
   * - 0x020
     - PARKS
     - R, W clears
     - misses parked for want of a free entry
   * - 0x024
     - OVERFLOWS
     - R, W clears
     - stack overflows
   * - 0x028
     - ERRORS
     - R, W clears
     - AXI error responses
   * - 0x02C
     - DONE
     - R, W clears
     - done records sent
   * - 0x800 + 8i
     - TREELET_LO[i]
     - RW
     - descriptor i, bits [31:0], for i from 0 to 127
   * - 0x804 + 8i
     - TREELET_HI[i]
     - RW
     - descriptor i, bits [63:32]

Counters are 32 bits and wrap. A write of any value to a counter clears it.
A counter read raised in cycle n counts the events up to cycle n - 1, and a
clear raised in cycle n discards the events up to cycle n and counts every
later one. ``LINES`` and ``DONE`` take a transfer in the cycle in which it is at
the pins. The other counters take their events inside the block, a few cycles
after the transfers that cause them, so which side of a read or clear such an
event falls on is free within those cycles. Rays in flight are the ray starts
taken at the pins less the done records sent. A ``STATUS`` read raised in cycle
n counts the starts at the pins up to cycle n - 1 and the done records up to
cycle n, so a start and a done record in one cycle n are seen as the done
record alone. Each miss issues an AXI read, joins a fill entry or parks, so at
rest ``MISSES`` equals the AXI reads plus ``MERGES`` plus ``PARKS``. The
repeated lookup of a woken ray counts again in ``HITS`` or ``MISSES``.

A write to TREELET_LO is held in a staging register, and a write to TREELET_HI
writes the whole descriptor, its high word from the write and its low word from
the staging register, so software writes the low word first. A read of
TREELET_LO returns the table, not the staging register. The TREELET_HI write
changes the table in the cycle after ``cfg_req`` is raised, two cycles before
``cfg_ack``.

Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one line,
set, port, table word or register, or state that their order is free. The last
column names the bench runs (their ``+test`` value) in which the case occurs,
as counted by monitors on the committed testbench, or says that it was not
counted.

Lines and fill entries
~~~~~~~~~~~~~~~~~~~~~~

A fill entry is held from the miss that allocates it until its line has been
installed and delivered to every waiter, or until every waiter has received an
error.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - Two slices request lines of one bank in one cycle
     - The bank takes one lookup a cycle, chosen round robin, and the other
       request waits in the top. Both are served, in a free order, in the
       first such cycle after reset too.
     - ``hits_random``
   * - Two slices miss the same line in one cycle
     - The bank takes the two lookups in successive cycles and both miss. The
       first allocates a fill entry, and one AXI read is issued. The second
       joins that entry. Each ray receives the line once, on its own
       box-test port, after the beat. ``MISSES`` rises by 2 and ``MERGES`` by
       1. The order of the two node lines is free.
     - ``misses``, ``registers``, ``reset``, ``overflow``
   * - A slice misses a line whose read is outstanding, in the next cycle or
       later
     - The miss joins the entry without another read, as above, while the
       entry is held. A miss that meets the line's install is covered under
       Sets of a bank.
     - ``misses``, ``registers``, ``reset``, ``overflow``
   * - A miss finds every fill entry in use
     - If an entry holds its line, the miss joins it. Otherwise no read
       is issued, the ray is parked, ``PARKS`` rises by 1, and ``STATUS`` bit
       17 is set while any ray is parked. Each freed entry wakes the oldest
       parked ray, and the oldest is also woken when an entry is free and
       none has been woken for 32 cycles. A woken ray repeats its lookup,
       which can hit, join, allocate an entry or park the ray again at the
       end of the queue. Reads for parked rays are therefore issued in the
       order of parking, unless a woken ray parks again.
     - ``misses``
   * - An AXI error response on a line with waiters in several slices
     - ``ERRORS`` rises by 1 and nothing is installed. Every ray waiting on the
       line, in every slice, ends with done status bit 0 set and sends no
       further node line. Leaf requests queued from the ray's earlier nodes
       are still sent, before its done record. The order of those done
       records is free. Deliveries of other lines wait until every waiter has
       its error. The failed entry is never matched again, so a later miss of
       the line issues a new read. A miss that meets the error beat either
       ends with the error or issues a new read, and which one is free.
     - ``misses``

Sets of a bank
~~~~~~~~~~~~~~

An install takes its bank for two cycles, the tag read and then the write of
tag and data, and the bank takes no lookup in either. A lookup and an install
of one set therefore never meet in one cycle, and every outcome follows from
the order in which the bank takes them. The install writes only when the line
is absent, into the invalid way if there is one and otherwise into the least
recently used way, and the written way becomes the most recently used.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - Lookup of the line being installed, taken before the install's write
     - The lookup misses. It joins the fill entry while the entry is held and
       receives the line as a delivery. Otherwise it allocates a new entry and
       the line is read a second time, and that second install finds the line
       present and writes nothing. The line is never in both ways.
     - ``misses``, ``registers``, ``reset``, ``treelet``, ``overflow``
   * - Lookup of the line being installed, taken after the install
     - The lookup hits. The first lookup that the bank can take after an
       install already sees it.
     - ``misses``, ``registers``, ``reset``, ``treelet``, ``overflow``,
       ``virus``
   * - Hit on another line of the set, taken in the cycle before the
       install
     - The hit counts for the replacement, so the install replaces the other
       way.
     -
   * - Lookups and installs of one set in sequence
     - The replacement order is that of the lookups and installs taken one at
       a time, in the order the bank took them.
     - ``registers``

Return port of a slice
~~~~~~~~~~~~~~~~~~~~~~

Each slice's box-test port carries at most one node line a cycle, whether it
answers a hit or delivers a fill.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - A hit and a fill delivery for one slice in one cycle
     - The hit keeps its fixed latency, and the delivery is sent in a later
       cycle. To make room, the block holds back that slice's lookups for a
       cycle. No line is lost or sent twice. Later hits of the slice can be
       delayed by more than one cycle for each delivery or install near them,
       and the length of that delay is free.
     - ``virus``, ``misses``, ``treelet``, ``overflow``, ``registers``,
       ``reset``
   * - A hit and an install into the slice's own bank in one cycle
     - The install waits for a later cycle, as the delivery does.
     - ``misses``, ``treelet``, ``overflow``, ``registers``, ``reset``
   * - An install and a fill delivery for one slice in one cycle
     - The install goes first, and the delivery waits.
     - every run

Treelet table
~~~~~~~~~~~~~

A slice reads a descriptor when a ray starts and when a node line leaves with
children in a treelet other than the ray's current one. A ray keeps the base
that it read while it stays in the treelet, and reads the descriptor again only
when it enters the treelet again.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - A register access to a descriptor and a lookup of it in one cycle
     - The register access takes the table, and the lookup reads it in a
       later cycle. After a TREELET_HI write the lookup returns the new
       descriptor. A TREELET_LO write reaches only the staging register, so
       the lookup returns the old one.
     -
   * - A TREELET_HI write against rays in flight
     - No lookup returns a mix of two writes. A lookup caused by a node line
       or ray start at the pins after ``cfg_ack`` returns the new descriptor.
       One caused earlier returns either, which is free. Rays that already
       hold the treelet's base keep it.
     -
   * - Lookups of several slices in one cycle
     - One is served a cycle, round robin, in a free order.
     - ``treelet``, ``misses``, ``hits_random``
   * - Rays of one slice need descriptors at the same time
     - Every ray reads its descriptor. The order of the reads is free, and so
       is which of the rays a descriptor write reaches, within the rule of
       the register port.
     - not counted

Invalidate
~~~~~~~~~~

A write of 1 to ``CONTROL`` bit 1 stops new lookups. Misses already taken
complete their fills. When no fill entry is in use and no lookup is in progress,
all four banks clear their 128 sets, one a cycle, and lookups resume.
``CONTROL`` bit 1 and ``STATUS`` bit 16 read 1 from the write's ``cfg_ack``
until the sweep has ended, and every line misses at its next lookup. If no fill
entry is in use and no lookup is in progress when the write is raised in cycle
W, both bits read 0 in a read raised in cycle W + 133 or later.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - Invalidate while fills are outstanding
     - Their reads are issued and their lines are installed and delivered,
       then cleared by the sweep. The node lines of rays whose requests wait
       leave after the sweep. No ray is lost or ended.
     - ``registers``
   * - Invalidate with parked rays
     - Parked rays stay parked, and are woken as entries are freed or by the
       32-cycle rule, during the invalidate or after it. A woken ray's
       repeated lookup waits until lookups resume.
     -
   * - Ray starts and descriptor lookups during an invalidate
     - Both continue. Start credits are granted while enable is 1, and the
       new rays' line requests wait until lookups resume.
     -
   * - A write of 1 to bit 1 while an invalidate is in progress
     - The write is ignored, and no second sweep follows. Software waits for
       bit 1 to read 0 before it starts another invalidate.
     -
   * - A write of 1 to bit 1 during the reset sweep
     - The invalidate waits for the reset sweep to end, and then sweeps
       again.
     -

Rays and records
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Bench runs
   * - Ray done against its leaf requests
     - The done record follows the ray's last accepted leaf request by at
       least one cycle.
     - every run
   * - Done records of several slices
     - They are sent one a cycle, taken round robin from the slices. Their
       order is free.
     - ``misses``, ``hits_random``, ``registers``, ``hits``, ``treelet``,
       ``overflow``, ``reset``
   * - Hit results of several rays of one slice wait at the same time (for a
       descriptor, a stack refill or room in the leaf queue)
     - Each is taken once its ray can go on. The order in which they are
       taken, and how they share cycles with hit results that arrive
       meanwhile, is free.
     - not counted
   * - Ray start with every slot in use
     - The start waits in the block's start queue, which is why only 4
       credits are granted. A slot is freed once the slice has passed its
       ray's done record to the top, so that record can reach the pins after
       a new ray has taken the slot.
     - ``hits``, ``hits_random``, ``reset``
