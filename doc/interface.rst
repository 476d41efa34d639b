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
     - core clock, 1.111 ns in function and capture, 10 ns in shift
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
     - 38, 38
     - chains: bits 8N to 8N+7 in slice N, bits 32 to 37 in the top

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
ends the ray with the error status.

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

   * - Port
     - Credits granted
     - Grants start
   * - ``disp_start_ready``
     - 4
     - after the reset invalidate sweep, and only while control bit enable is 1
   * - ``btN_hit_ready``
     - ``RAYS``, one for each slot
     - cycle 17

The box-test unit must grant at least 12 node-line credits to sustain one line a
cycle. A sender counts at most 63 credits. The AXI4 port uses the standard
valid and ready handshake.

Reset
-----

Cycle 1 is the first cycle in which ``rst_n`` is high at the pin. ``rst_n``
must be low for at least 8 cycles. Inside the block the reset of the top logic
ends 2 cycles after ``rst_n`` rises and that of the slices 4 cycles after.

While ``rst_n`` is low the block's outputs follow its internal reset. The top
logic's outputs are defined from the third cycle with ``rst_n`` low and the
slices' from the fifth, and until then the block may still send transfers and
credits left over from before the reset, which partners in reset ignore. After
power-up, outputs are unknown until those cycles. A partner drives every valid
and ready low from its own fifth cycle with ``rst_n`` low.

Every link partner shares ``rst_n``, must leave its own reset by cycle 16, and
must grant no credit before cycle 17. The block grants no credit before cycle
17, and every credit count on both sides starts at zero. A grant therefore
never reaches a side that is still in reset. The same rule holds on the links
between the slices and the top. A reset of the block without its partners is
not supported, because outstanding AXI reads and credits held by the partners
would be lost.

Reset starts an invalidate sweep of the 128 sets of all four banks, which takes
128 cycles. Ray-start credits are granted only after it ends, about cycle 140.
After reset the control register reads 1 (enabled) and every counter reads 0.

Register port
-------------

``cfg_req`` is raised with address, write flag and data, and they are held
until ``cfg_ack`` is seen high. ``cfg_ack`` is high for exactly one cycle, and
``cfg_rdata`` is valid in that cycle. The requester lowers ``cfg_req`` in the
cycle after ``cfg_ack`` and may raise it again one cycle later. An access to an
unlisted address is acknowledged, reads 0 and writes nothing. A request may be
raised in any cycle, cycle 1 included. One raised while the top logic is still
in reset is acknowledged after that reset ends.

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
     - bit 0 enable (reset 1): ray-start credits are granted only while 1.
       Bit 1 invalidate: writing 1 starts a cache invalidate, and it reads 1
       until the invalidate ends
   * - 0x004
     - STATUS
     - R
     - bits [6:0] fill entries in use, bits [15:8] rays in flight, bit 16
       sweep or invalidate in progress, bit 17 parked misses present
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

Counters are 32 bits and wrap. A write of any value to a counter clears it,
and events in the cycle of the clear are not counted. Rays in flight are the
ray starts taken at the pins less the done records sent. A
write to TREELET_LO is held in a staging register, and a write to TREELET_HI
writes the whole descriptor, its high word from the write and its low word from
the staging register, so software writes the low word first. A descriptor
write takes effect for every lookup that reads the table after the write's
acknowledge. A lookup that read the table earlier keeps the old descriptor.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two slices request lines in one bank in one cycle
     - Both are served, in an order chosen by the allocator (round robin).
       Their order is free.
   * - Two misses to one line
     - The first allocates a fill entry and issues one AXI read. The others
       join that entry as waiters. Each waiter receives the line once. The
       order of deliveries among waiters is free.
   * - Miss with every fill entry in use
     - The miss is parked. Parked rays are woken oldest first, whenever an
       entry is free, and repeat their lookup.
   * - Install against lookups of the same line
     - A lookup that reads the tags before the install's write misses and
       joins the entry or, if the entry has been freed, allocates a new one
       and reads the line again. The install checks the tags first and writes
       only if the line is absent, so a line is never in both ways.
   * - AXI error response
     - Each waiter's ray ends with the error status. Nothing is installed.
   * - Descriptor write against lookups
     - See the register port above.
   * - Invalidate against traffic
     - New lookups stop, fill entries drain, all sets are cleared, then
       lookups resume. Rays in flight continue, and none is lost or ended.
   * - Ray done against its leaf requests
     - The done record follows the ray's last accepted leaf request.
   * - Ray start with every slot in use
     - The start waits in the block's start queue, which is why only 4
       credits are granted.
