Mutants
=======

``mutants-1`` is the sign-off command's mutant check on the top at commit
``cde81bf``, over all modules of the block, with the eight bench runs. It
passed both draws and took 5 minutes 42 seconds on 15 cores. Four mutants
survived::

    survivor 18 (all): rtl/top_allocator.v:105: the value after 'if (!rst_n) begin'
      inverted, in the logic of u_request.u_allocator.grant_mask
    survivor 27 (all): rtl/slice_arbiter.v:24: u_slice1.u_control.u_lookup.upper[1] inverted
    survivor 98 (control): rtl/cache_bank.v:154: u_slice0.u_bank.data_ce stuck at 1
    survivor 101 (control): rtl/top_axi_read.v:103: '~ready_delay' stuck at 1 in
      '~axi_rready & ~ready_delay', in the logic of u_axi.axi_rready

The first two change only the starting point of a round-robin pointer, whose
order the interface leaves free. The third reads the data SRAMs in every
cycle, which changes power and no output. The fourth changes when
``axi_rready`` rises, which the bench does not time. These survivors still
need better tests, and are listed as open in the README.

``mutants-2`` repeated the check at both levels after the testbench gained
the tests described in its commit (``84724a4``), on the RTL of ``67bbf0f``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - top
     - 28 of 30
     - 19 of 20
     - 3
   * - slice
     - 29 of 30
     - 18 of 20
     - 3

Seven of the thirteen earlier survivors are caught now: the slice's count of
waiting rays and its delivery-credit spare (caught by the treelet run with two
line credits), the leaf-hit test of the hit path (full leaf queues), an error
on slot 12 (an erring line on every slot), the pick of slots 15 and 17 (every
slot overflows) and the data SRAMs' chip enable (replacement reads after an
invalidate). Six remain. Three change only orders that the interface leaves
free (the allocator's first grant after reset, the order of descriptor
lookups in a slice, the fairness between buffered and fresh hit results), one
changes how often ``axi_rready`` rises while fill-buffer reads wait, one is a
ray-start gate that the top already holds at the pins, and one, a leaf tag
compare, is believed equivalent but was not proved.

``mutants-3`` repeated the check at both levels on the RTL of ``f724fc0``,
with the testbench of ``bench-3``::

    signoff run signoff/traversal_slice.toml --only bench,mutants -j 5
    signoff run signoff/node_addresser.toml --only bench,mutants -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - All modules, caught
     - Control logic, caught
     - Survivors
   * - top
     - 28 of 30
     - 20 of 20
     - 2
   * - slice
     - 29 of 30
     - 18 of 20
     - 3

The ``axi_rready`` mutant (top, 101) is caught now, by the misses run. Its last
phase loads every bank and keeps fill-buffer reads waiting, and there
``axi_rready`` must be high in one cycle in three. The mutant raises it in one
cycle in two::

    BENCH FAIL misses cycle 22985 (25548.6 ns): under a full bank load with
      fills waiting, axi_rready was high in 0.500 of the cycles, not one in three

The other five survivors stay, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why no test catches it
   * - top 18
     - the allocator's grant pointers reset to the other end
       (``top_allocator.v:105``)
     - It changes which slice the allocator serves first when two request
       one bank in one cycle. The interface leaves that order free, and every
       ray's lines, leaf requests and done record stay the same.
   * - top 27
     - bit 1 of the round-robin pointer of slice 1's descriptor lookups
       inverted (``slice_arbiter.v:24``)
     - It gives slot 1 an earlier turn. A slot asks for one lookup for each
       treelet change, so no other slot starves, and the order of lookups is
       free.
   * - slice 99
     - the buffered candidate reloaded in every cycle
       (``slice_hit_path.v:143``)
     - A waiting candidate that has not had its turn is replaced by the next
       eligible ray, which changes the order in which buffered hit results are
       taken. The arbiter still comes round to every eligible ray, and the
       order is free.
   * - slice 102
     - the slice's ray-start gate open from reset (``slice_control.v:108``)
     - The slice then grants its start credits to the top before the reset
       sweep ends. The top grants ray-start credits at the pins only once
       every bank's sweep has ended, so no start reaches a slice earlier, and
       nothing at the pins changes. It is killed at the slice's own
       ports by a formal check (``make start-gate``).
   * - slice 8
     - the slot compare of the leaf-queue tag stuck at 1 for slot 20
       (``traversal_slice.v:163``)
     - The slot would clear its leaf flag whenever any group with its tag
       sends its last leaf. Its tag names the queue position of its own last
       group, and no other group can hold that position until that group has
       gone, so the extra clear never acts. Proved equivalent for every
       cycle by induction (``make leaf-tag``).

The leaf tag check is ``tests/leaf_tag/leaf_tag.sby``. It wires the real leaf
queue and 25 real ray slots as the slice does, leaves every decision of the
hit path free but the structure of its ``leaf_add`` and ``take`` signals, and
asserts that a slot with its leaf flag set owns the position that its tag
names, so that a last leaf with that tag always belongs to it. A further copy
of slot 20 takes the mutant's compare (the queue's last leaf with no slot
compare), and two more assertions require its leaf flag and tag to equal
slot 20's in every cycle. That compare reaches nothing but slot 20's leaf
flag, so equal flags make the mutant equivalent.

The bounded task passed all 100 steps (50 cycles from the start, reset
included, enough to wrap the 16-entry queue twice). The unbounded task
(``abc pdr``) had no answer after 30 minutes, nor k-induction with yices
after 15, because the queue's clock-gated storage brings the gates' latches
into the model. A second ``abc pdr`` run of 20 minutes on the final harness
reached frame 12 without an answer.

The ``induction`` task decides it. It folds each of the 16 clock gates into a
clock enable on the entry flops that it clocks, and the script stops unless no
latch is left and exactly 16 enable flops stand. This holds while the enable
settles before the rising edge, as the gate's latch provides, and the gate
cell itself is tested by the clock-gate testbench. The ownership assertion is
written once for each queue position, because with the tag as an index the
induction step did not close (yices, 20 minutes at depth 4). Every assertion
is proved, and the only assumption is ``scan_en`` low. ``make leaf-tag`` runs
the proof and its fault copy, which wires the queue's slot input to the next
slot, and is part of ``make ci``::

    cd tests/leaf_tag && sby -f -d build/leaf_tag/induction leaf_tag.sby induction
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)                                      16 s

    cd tests/leaf_tag && sby -f -d build/leaf_tag/wrong_slot leaf_tag.sby wrong_slot
    summary:   failed assertion ... at leaf_tag_proof.sv:141.25-142.114
    DONE (FAIL, rc=2)                                      4 s, step 2

The two assertions on the mutant's copy were also seen to fail on their own,
with the others left out and the wrong slot wired, at step 4, in a scratch
copy of the harness that is not kept. The mutant is therefore proved
equivalent, with the clock-gate abstraction and functional mode as the
proof's premises. It still counts as a survivor in the sign-off command's
mutant check, which takes no proof.

The start gate check is ``tests/start_gate/start_gate.sby``. It leaves every
input of the slice's control free, with reset low in the first cycle, and
asserts that ``start_credit`` stays low after any reset until a cycle in
which ``link_up`` is high and ``inv_busy`` low, as the partition interface
of the specification states. ``abc pdr`` proves it on the RTL in under a
second, and on the copy with the gate open from reset it fails at step 2::

    summary: engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)
    summary: engine_0 (abc pdr) returned FAIL
    summary:   failed assertion ... at start_gate_proof.sv:122.13-122.33 step 2
    DONE (FAIL, rc=2)

Two further copies, not kept, opened the gate on ``link_up`` alone and on
``inv_busy`` low alone, and each failed the proof at step 5, so both halves
of the rule are checked. ``make start-gate`` runs the proof and the
open-gate copy and is part of ``make ci``. The mutant still counts as a
survivor in the sign-off command's check, whose benches drive the block's
pins only.
