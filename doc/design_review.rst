Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. Each row gives the failing case they showed, its severity, the fix taken
into the specification, and the test or run that covers it. Bench runs are
named by their ``+test`` value. Rows 15 to 19 come from a second reading of the
plan, rows 20 to 27 from reading Release 1.0 as a block hand-off, for
integration and test, and rows 28 to 37 from working through the hazards of
Release 1.2, the metal-only change that disables ray starts at reset. Release
1.3 holds that change in its RTL and testbench. Rows 38 to 40 come from reading
the 1.0 GHz grade's plan in the architecture, and rows 41 to 49 from reading
its plan in the specification (section Speed grade: 1.0 GHz) against the
requirements, the grade's targets and the timing profile of Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four slices sending to random banks with one held request each
       saturate at 0.66 lines per slice per cycle by head-of-line blocking,
       and a throughput run with one bank per slice would hide it.
     - serious
     - Two-entry queue per slice and bank in the top, two-iteration round
       robin allocator, ``RAYS`` of at least 25. The goal run keeps each
       slice on its own bank, and a random-bank run reports the contended
       figure beside it.
     - bench runs ``hits`` and ``hits_random``
   * - 2
     - A 60 um spine offers about 1,540 east-west tracks against about
       2,750 wires that cross the die's centre line.
     - serious
     - Spine of about 100 um, derived from the cut in the floorplan
       section, to be confirmed at the top's first global route.
     - top floorplan and global route
   * - 3
     - A miss matches entry 5 in CAM stage 1 as entry 5 is freed, and stage
       2 adds the ray as a waiter on the free entry, which the next miss
       reuses for another line.
     - serious
     - Stage 2 requalifies the match against the entry's valid bit and
       address. A match on a freed entry counts as no match.
     - bank pipeline model, bench run ``misses`` (install race)
   * - 4
     - A node picked from a stack entry pushed in treelet 3, after the ray
       entered treelet 9, has its children formed from treelet 9's base.
     - serious
     - Each ray keeps the treelet of the node in flight, written at each
       pick, and each stack entry its group's treelet.
     - bench run ``treelet``
   * - 5
     - A single-port fill buffer that is written for every R beat and read
       for every install and delivery caps fills at a half to a third of a
       line a cycle.
     - serious
     - Install and first delivery go straight from the R register when the
       return slot and the bank are free in time. The virus run prints the
       R duty that the block reaches.
     - bench run ``virus`` (R duty)
   * - 6
     - Port registers far from the clock pin and near it, balanced with
       buffers at SS, part by about 85 ps at FF.
     - serious
     - Wire-balanced tree from the die centre with matched branches on a
       double-width, double-spacing rule, arrivals stated at SS and FF.
     - sign-off clocks check at SS and FF, flat insertion and skew script
   * - 7
     - With its line credits spent and a hit result held for a descriptor,
       a slice receives two fill deliveries that the fixed-latency return
       path cannot stall, and one is lost.
     - serious
     - A miss returns its line credit, the slice grants delivery credits out
       of spare line credits, and the top sends a delivery only against one.
     - bench run ``misses`` (every line checked, watchdog)
   * - 8
     - A reset of the block alone reuses ARID 0 while the L1 still holds an
       old read, and partners keep old credits.
     - serious
     - ``rst_n`` is the reset of every link partner, the L1 included.
       Resetting the block alone is not supported.
     - bench run ``reset`` (partners reset with the block)
   * - 9
     - Tag valid bits are unknown after reset, and scan shift writes the
       SRAMs.
     - serious
     - Reset starts an invalidate sweep, ray-start credits wait for it, and
       SRAM enables are held low while ``scan_en`` is high.
     - bench run ``reset`` (no unknown control output), four-state
       simulation
   * - 10
     - A push at depth 16 writes the next ray's words or the newest entry.
     - moderate
     - A bottom pointer per ray and its 16 words used as a ring.
     - bench run ``overflow``
   * - 11
     - A ray retrying for a fill entry can lose every time to other misses.
     - moderate
     - Parked misses wait in a queue and are woken oldest first.
     - miss protocol model, bench run ``misses``
   * - 12
     - Receiving flops on both sides of each of three crossings make the hit
       path 13 cycles.
     - moderate
     - A partition port is driven from a flop or ends at a flop or SRAM pin,
       and each crossing's budget is split between the levels.
     - bench run ``hits`` (``hit_to_line_cycles``), slice budgets in the
       constraints
   * - 13
     - Choosing ``RAYS`` by size alone can pick 24 and lose throughput.
     - moderate
     - ``RAYS`` is chosen within 25 to 32, nearest 23,000 slice cells.
     - trial synthesis counts in the specification
   * - 14
     - Hits at distances t1 < t2 < t0 in slots 0, 1, 2 have no 3-bit key that
       orders them.
     - moderate
     - None to the design. The interface defines the near-to-far order as
       the octant order, because a full sort needs 24 bits a group.
     - interface definition, bench's box-test model
   * - 15
     - The slice's internal reset lags its box-test unit's by three cycles,
       so three of the unit's twelve credit grants are lost for good.
     - serious
     - No receiver, inside the block or outside, grants a credit before
       cycle 17 after ``rst_n`` rises. Partners leave reset by cycle 16,
       and ``rst_n`` is low for at least 8 cycles.
     - bench run ``reset`` (no grant before cycle 17)
   * - 16
     - With all rays waiting on fills, an invalidate holds lookups, hit
       results fill a 12-deep queue, the box-test unit stops returning line
       credits, and the last deliveries never get a credit.
     - serious
     - The hit-result buffer has ``RAYS`` entries and the slice grants
       ``RAYS`` credits, so the box-test unit can always drain.
     - bench run ``registers`` (invalidate under traffic), bench run
       ``misses`` (every slot waits on one line)
   * - 17
     - A parked ray that is woken cannot repeat its lookup, because nothing
       keeps the address of its node in flight.
     - serious
     - Each ray keeps the 34-bit line address of its node in flight, 1,088
       flops a slice.
     - bench run ``misses`` (full fill buffer, parked pairs)
   * - 18
     - Rays parked after the last freeing event are never woken.
     - serious
     - Each freed entry wakes the oldest parked ray, and the oldest is also
       woken whenever the queue is not empty, an entry is free and no wake
       has been sent for 32 cycles.
     - bank pipeline model (counterexample D), bench run ``misses`` (parked
       pairs, which reach the 32-cycle wake)
   * - 19
     - Clock gates forced open by ``test_mode`` in capture leave their enable
       logic untested by scan.
     - moderate
     - The clock gates' test enable is ``scan_en``, so they follow their
       functional enables in capture. Gating checks are timed in capture.
     - clock-gate test (make test-clock-gate, which fails on a gate held
       open in capture), constraints (capture mode), scan shift simulation
   * - 20
     - The scan flush only shifts, so no run loads a pattern, captures once
       and unloads it. The functional path through every scan mux, the clock
       gates in capture and the change of ``scan_en`` are untested.
     - serious
     - A load, capture and unload test on both final netlists predicts each
       flop's captured value from the netlist's cell functions and fails on
       any mismatch. Flops fed by an SRAM output are left out and counted.
     - ``make scan-capture`` and ``make scan-capture-faults`` (a changed
       gate, a scan enable tied high and an open clock gate each fail), in
       ``make signoff`` (run ``signoff-7``)
   * - 21
     - ``scan_en`` is a case-analysis constant in every sign-off mode, so
       its network to the scan muxes and clock gates is never timed.
     - moderate
     - The ``shift`` mode leaves ``scan_en`` free at the 10 ns period. The
       test sequence changes it with the clock stopped, one shift period
       before the capture edge and one after, as the integration notes
       state.
     - sign-off slack and electrical checks in ``shift`` mode (run
       ``signoff-7``), the capture test's sequence
   * - 22
     - The top's six chains of 1,801 flops set the shift time, about 45%
       above the slices' 1,243.
     - moderate
     - The top has nine chains (``scan_in[40:32]``), none longer than
       1,201 flops.
     - floorplan targets (chain count and a limit of 1,243 flops at the
       top), ``make scan-flush`` (run ``signoff-7``)
   * - 23
     - Neither level has spare cells, so any fix after tape-out changes the
       base layers of all 96 instances.
     - serious
     - Spare groups of flops, gates, muxes and, at the top, a clock gate
       stand beside the logic where fixes are expected, inputs tied, outputs
       open, kept from repair, found by name. The integration notes give the
       metal-only change rule.
     - floorplan targets (group count, ties, open outputs, ``dont_touch``,
       area), sign-off structure, equivalence and gate-level runs with the
       spares in (run ``signoff-7``)
   * - 24
     - Spares could push the slice out of its utilization window.
     - minor
     - They take 19.25 um2, 0.07% of the slice's core.
     - floorplan targets on the final database (run ``signoff-7``)
   * - 25
     - The virus has no misses, so the AXI manager, the fill buffer and the
       install path never switch at their worst in any drop analysis.
     - moderate
     - The flat static drop is also run at 1.25 times the power of a fill
       mix (bench run ``fill_virus``) and compared with the virus's, over
       the block and within the fill buffer and AXI region, with maps of
       both.
     - ``make flat-ir`` (run ``signoff-7``), ``make flat-ir-faults``
   * - 26
     - The top counts each slice at a power typed in from an old slice run.
     - minor
     - The figure is that of the slice's sign-off run of the same build, and
       a check fails when a slice run measures more.
     - ``make slice-power`` and its fault copy, in ``make signoff`` (run
       ``signoff-7``)
   * - 27
     - CI runs the coverage and mutant checks on the top only.
     - minor
     - CI runs them on both levels side by side.
     - ``make ci``
   * - 28
     - ``CONTROL`` bit 0 reset to 1, so ray-start credits came from cycle 136,
       before software could load the treelet table, whose contents are kept
       over a reset and unknown after power-up. A ray started then walks
       from stale descriptors and can read arbitrary addresses over AXI.
     - serious
     - Release 1.2 resets enable to 0. Credits start three cycles after the
       ``CONTROL`` write that sets it, and not before cycle 136. The
       integration notes give the software sequence: table, then enable.
     - every bench run checks each cycle for a credit before the write
       (runs of ``signoff-8``)
   * - 29
     - A register access in the first cycle after reset: a ``CONTROL`` write
       raised in cycle 1 could be lost, or a ``REVISION`` read could return
       a value before the top logic runs.
     - moderate
     - An access raised in cycle 1 or 2 is taken when the top logic leaves
       reset and acknowledged in cycle 5. ``REVISION`` is a constant of the
       read multiplexer.
     - bench run ``reset`` (a write in cycle 1, credits in cycles 136 to
       139), every run (a ``REVISION`` read raised in cycle 1)
   * - 30
     - A ``CONTROL`` write during the reset sweep could start credits before
       the sweep ends, or be dropped.
     - moderate
     - The write sets enable at once, and credits wait for the end of the
       sweep.
     - bench run ``reset`` (a write in cycle 64, credits in cycles 136 to
       139)
   * - 31
     - A ``CONTROL`` write during an invalidate: every write sets bit 0 to
       its data, so a write of 0x2 to start an invalidate would stop ray
       starts.
     - minor
     - Unchanged and stated in the Registers table: software writes 0x3.
       Credits continue during an invalidate while enable is 1.
     - bench run ``registers`` (invalidate during fills, with bit 0 set)
   * - 32
     - A ray start offered before the enable write. The link has no refusal,
       so a start sent without a credit would be taken.
     - minor
     - The dispatcher holds no credit until the write, so it cannot send
       one. The block does not check a partner that breaks the protocol.
     - the testbench's credit check on every cycle, and its dispatcher sends
       only under credit
   * - 33
     - A reset in the middle of traffic with enable set: starts could resume
       before software reloads the table.
     - serious
     - Enable is 0 after every reset, and ``CONTROL`` reads 0 after the
       mid-traffic reset.
     - bench run ``reset`` (``CONTROL`` reads 0 and no credit for 400 cycles
       after the sweep, then four credits in W + 3 to W + 6)
   * - 34
     - The four-state run after reset: the new logic could leave the enable
       or a read unknown.
     - minor
     - Enable has a reset value, and ``REVISION`` is built of constants.
     - ``make four-state`` and ``make four-state-netlist``, which
       ``signoff-8`` ran on the patched RTL and the ECO netlists, and
       ``signoff-9`` on the RTL and netlists of Release 1.3
   * - 35
     - Scan and capture on the changed top: the spares could break a chain
       or capture a value that the function does not give.
     - moderate
     - The change uses no spare flop, and every flop keeps its chain.
     - ``make scan-flush`` and ``make scan-capture`` on the ECO netlist
       (``signoff-8``) and on the Release 1.3 netlists (``signoff-9``)
   * - 36
     - A later metal-only change that left ``REVISION`` as it was would make
       two layouts indistinguishable to software and test.
     - moderate
     - Every released layout has its own ``REVISION`` value, by the rule of
       the Integration document, section Revision, and the testbench checks
       the value.
     - the ``REVISION`` checks of the testbench
   * - 37
     - The ECO itself could move cells, wires of other nets, M1 or the
       supply layers, and so cost more masks than the metal-only rule
       allows.
     - serious
     - Spares only, inputs moved off their ties, only the changed nets
       routed, every other net held during the route.
     - sign-off's ``frozen`` check against the rebuilt Release 1.1 top,
       the mask comparison (GDS mask by mask) and the proof of the ECO
       netlist (``signoff-8``); for a change of Release 1.3, ``make
       eco-masks`` and ``make eco-proof`` (``eco-rehearsal-1``)
   * - 38
     - A register stage in the hit path (edges 0 to 10) makes the
       hit-to-line count 11. The testbench's box-test unit answers in 15 or
       16 cycles by the parity of the line's content, so with an odd count
       every answer takes 16 and the loop is 27 cycles. With 26 rays the
       virus run fails its alternation check and the bank duty falls to
       0.963.
     - serious
     - No stage in the hit path. Should one be needed, it goes before the
       node-line credit is taken and ``RAYS`` becomes 27.
     - the hit path of the specification (line at edge 10), bench runs
       ``virus`` and ``hits`` at 1.000 ns
   * - 39
     - With ``REVISION`` at 0x0000_0200 the bench's fault copies that edit
       or expect 0x0000_0103 match nothing, and with another ``RAYS`` the
       credit copy expects the wrong count, so ``make bench-faults`` cannot
       pass.
     - serious
     - The copies take ``REVISION`` and ``RAYS`` from the bench's package,
       so each still fails with its messages.
     - ``make bench-faults`` (22 copies)
   * - 40
     - A registered install select puts the install's line into the return
       register a cycle after the bank-hit check that keeps that register
       free, where a hit for the same slice can take it. The return register
       ORs the two lines.
     - serious
     - No install stage. The install select is closed by the threshold and
       placement.
     - placed and routed timing of the install select class, bench runs
       ``misses`` and ``fill_virus``
   * - 41
     - A delivery lookup registered after the compare, the lowest-slot pick
       and the ray select keeps most of the failing path (the profile's
       ``u_return.entry`` to ``bt_line_ray``, -53.1 ps) in the lookup cycle,
       and adds the spine crossing from the scheduler.
     - serious
     - Only the 25-bit match is registered in the lookup cycle, from a copy
       of the scheduler's choice beside each return register. The pick,
       the ray select and the flag clear run in the line's cycle from
       flops. ``dlv_*`` has a budget group of its own.
     - flat timing at 1.000 ns, the delivery lookup's own testbench
       (deliveries on one entry in two and three successive cycles with
       three waiters)
   * - 42
     - With the allocation decided in stage 2 and made in stage 3, two
       allocations are in flight while the free pick leaves out only one,
       so two misses one cycle apart can both take entry 0 (two reads with
       one ARID).
     - serious
     - Only stage 3 allocates, with the free pick made as before. Stage 2
       registers only whether the miss matched and on which entry.
     - the miss CAM's own testbench (two and three misses on different lines
       one cycle apart, with 0 to 3 free entries), bench run ``misses``
   * - 43
     - A match on an entry freed between stages 2 and 3, answered with a
       wake, counts in ``MISSES`` but not in ``MERGES`` or ``PARKS``, and the
       bench's counter identities fail.
     - serious
     - An entry is not freed while stage 2 or stage 3 holds a match on it,
       so a registered match stays valid and no wake is needed.
     - the miss CAM's own testbench (an entry that would free in the
       match's stage-2 cycle), bench run ``misses``
   * - 44
     - The invalidate's drain reads the CAM as idle while its last miss is in
       stage 3, so the sweep can start while that miss allocates and its AR
       is outstanding.
     - serious
     - The CAM is busy while any of its three stages holds a miss.
     - the miss CAM's own testbench (busy with one miss in stage 3), bench
       runs ``registers`` and ``reset``
   * - 45
     - A rule that the top holds a delivery for a cycle after a wait answer
       puts a compare into the scheduler's delivery path, which already
       fails at 1.000 ns, for a case that the pipeline excludes.
     - moderate
     - No hold. The order (wait answer at least one cycle before the
       delivery's ``dlv_valid``) is an assertion.
     - the delivery lookup's own testbench, bench run ``misses``
   * - 46
     - A ``dlv_valid`` sent just before a reset leaves a lookup with no
       line to follow.
     - moderate
     - The match register loads in every cycle, so it holds nothing stale
       once the line would have come.
     - the delivery lookup's own testbench, bench run ``reset``
   * - 47
     - A front register in the leaf queue that freed the group's place early
       would let a new group take the place that a ray's leaf tag names, and
       an idle cycle between groups would fill the queue sooner and stall
       hit results.
     - moderate
     - The group keeps its place until its last leaf is picked, and the next
       group loads in that cycle.
     - ``make leaf-tag``, the leaf queue's own testbench, bench run ``hits``
       (0.99 lines per slice per cycle)
   * - 48
     - Partition budgets taken from the top's placed timing need a top
       placed on slice views, which need budgets first.
     - moderate
     - The first placement starts from Release 1.3's shares, and one
       iteration sets them from the top's placed timing.
     - the Partition budgets section
   * - 49
     - ``dlv_*`` adds seven pins to the return port's edge, which already
       holds 1,046 pins on about 81 um.
     - moderate
     - The pins stand beside the return port, and the floorplan targets
       check the slice's pins.
     - the slice's floorplan and ``make targets-traversal_slice``
