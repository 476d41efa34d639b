Release 1.3 runs
================

Release 1.3 is an all-layer respin of Release 1.2: the same function, pins
and outline, with the metal-only change of Release 1.2 folded into the RTL
and both levels laid out again. The layout changes and the runs that
decided them are in ``respin-1.rst``; this record gives the sign-off,
release, hand-off and CI runs.

signoff-9: make signoff from a clean clone
------------------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 12" THREADS=4`` ran in a clean
clone of ``988b2f2`` with an empty build folder, from 23:12 to
02:08, in one piece (``make signoff exit 0 in 10512 s``).
It built the slice from synthesis to GDS, signed it off, checked its power
at the top, built the top, signed it off, and ran every project check on
both final layouts.

- Slice: SIGNOFF PASS, 28 passed, setup +48.1 ps (SS), hold +10.0 ps (FF),
  drop 0.367% VDD and 0.377% VSS, power 56.564 mW, which the 57.300 mW
  that the top counts covers (the fault copy at 50.908 mW fails)::

      SIGNOFF PASS traversal_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- Top: SIGNOFF PASS, 30 passed, setup +61.4 ps (SS), hold +13.3 ps (FF),
  drop 1.083% VDD and 0.970% VSS, with its ports, pins, pin order and
  outline equal to Release 1.2's::

      PASS  frozen       4 of 4 items passed, 348 s
      PASS  drc          3 of 3 items passed, 2942 s
      PASS  routing      6 of 6 items passed, 4338 s
      SIGNOFF PASS node_addresser: 30 passed; not applicable: antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (30 rows each). The
rows of the Release 1.2 ECO configuration, which no longer exists, were
taken out of the file.

Own checks
~~~~~~~~~~

``make signoff-checks`` followed in the same make, with the bench's fault
copies beside the other checks. Every check passed and every fault copy
failed as it should:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, RTL
     - all nine runs BENCH PASS
   * - four-state, final netlists of both levels
     - all nine pass (4,706 to 24,331 cycles, 11 to 25 s each); the copy with
       a register-port gate changed fails the registers run
   * - bench fault copies
     - 22 copies, each failing its runs with the expected messages (``bench-faults: 22 copies, each failing as it should``)
   * - scan flush
     - 8 slice and 41 top chains; both fault copies fail on chain 3
   * - scan capture
     - no mismatch; slice 29 patterns, 220 of 220 clock gates captured open,
       all 8,367 gated flops captured through an open gate (100%), 9,430 of
       9,943 flops compared, 475 reset flops clocked with the reset
       asserted; top 103 patterns, 1,127 of 1,127 gates, all 39,770 gated
       flops (100%), 48,491 of 50,578 flops, 3,265 reset flops; 513 and 2,087 flops behind SRAMs left out;
       the four fault copies fail, the gate with its enable tied low named
       as never open
   * - flat timing
     - setup +46.1 ps (SS), hold +13.3 ps (FF), insertion 501.9 and 313.8
       ps, skew 66.6 and 45.7 ps, port registers 24.0 and 16.1 ps (SS), on
       sign-off parasitics
   * - SLVT share
     - 1.80% of the block (slice 1.05%, top 3.60%)
   * - fill mix (sign-off command)
     - slice 0.266% VDD and 0.263% VSS at 40.533 mW; top 1.068% VDD and 0.884% VSS at 261.21 mW
   * - flat drop at 1.25 times
     - virus 1.05% VDD and 1.09% VSS, fill mix 0.66% and 0.60%, envelope 1.06% VDD and 1.16% VSS, within 3%; the fill mix drops more than the virus at 3.1% (VDD) and 2.8% (VSS) of the cells, by up to 1.47 mV; both fault copies fail
   * - floorplan targets
     - met at both levels: slice utilization 51.9%, top 78.8%, channels at most 12 um, spares 168 and 276, none used

Flat skew
~~~~~~~~~

``make flat-skew`` on sign-off parasitics at both levels::

    func SS: skew 66.6 ps over 50697 sinks, late arrivals 435.3 to 501.9 ps
    skew top only               50.5 ps (435.3 to 485.7)
    skew slices only            43.7 ps (458.2 to 501.9)
    func FF: skew 45.7 ps over 50697 sinks, late arrivals 268.0 to 313.8 ps
    skew top only               37.4 ps (268.0 to 305.5)
    skew slices only            30.9 ps (282.8 to 313.8)

.. list-table:: Flat skew on sign-off parasitics (ps)
   :header-rows: 1

   * - Layouts
     - SS
     - FF
   * - Release 1.0 (``signoff-5``)
     - 64.5
     - 44.1
   * - Release 1.1 and 1.2 (``signoff-8``)
     - 82.5
     - 65.9
   * - Release 1.3 (``signoff-9``)
     - 66.6
     - 45.7

The aim, Release 1.0's figures, is missed by 2.1 ps (SS) and 1.6 ps (FF).
The early end is the top's east group: the 20 earliest sinks are flops of
slot 0 of bank 3's miss queue (``miss_bank[3].u_queue.slot[0]``, 11 cells
deep, at about (210, 185) um), at 435.3 ps. The balance step tried a delay
stage on that group and took it out again, because it moved the group
from 11.6 ps early to 12.3 ps late. The late end is inside the slices: the
20 latest are the ``g_ray[18]`` and ``g_ray[19]`` group flops of slice 3
(501.9 ps), the slice's own latest leaf, 4.4 ps after its data SRAMs
(497.5 ps at most). The SRAMs and spare flops are at neither end. A
finer delay step than one buffer, or a balance aimed at the groups' ends
rather than their means, is what the next layout of the top would try.

rebuild-1.3: the sources after the run
--------------------------------------

The commits after ``988b2f2`` change the metal-only ECO stage, which ``make
signoff`` does not run, the tools' make include and README, which the
synthesis stamp lists, and documents and records. A clean clone of
``cd591bc`` built both levels to GDS (``make gds-traversal_slice
gds-node_addresser``, 614 s, ``rebuild-1.3``), and its six netlists, DEFs
and GDS files equal those of ``signoff-9``:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, both builds
   * - ``traversal_slice/synth/netlist.v``
     - ``504c3f957b1c19ef``
   * - ``traversal_slice/layout/final.def``
     - ``dbb3b9f939161bf8``
   * - ``traversal_slice/layout/final.gds``
     - ``78b6e79f53e57de4``
   * - ``node_addresser/synth/netlist.v``
     - ``bb6a2ac2c30f8665``
   * - ``node_addresser/layout/final.def``
     - ``a64404f4d62b0ff8``
   * - ``node_addresser/layout/final.gds``
     - ``50aecf2e37683e4e``

The slice's netlist is the same as Release 1.1's, and the slice's and top's
layouts equal those of ``respin-1`` in the working build.

Release runs
------------

``signoff run signoff/traversal_slice.toml --release -j 6`` in the
``signoff-9`` clone, with its own output folder, compared the lock and the
record that ``signoff-9`` wrote (``release-7``, 59 min beside the own
checks and CI)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/node_addresser.toml --release -j 12`` in the same
clone, also with its own output folder, compared the lock and the record of
``signoff-9`` (``release-8``, 78 min)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 447 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS node_addresser: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off (``handoff-6``)
------------------------

``make handoff handoff-faults`` in the ``signoff-9`` clone wrote the views
of both levels into ``build/handoff`` and read them back in 222 s::

    HANDOFF READ-BACK PASS traversal_slice in 5 s
    HANDOFF READ-BACK PASS node_addresser in 10 s
    lef_pin: fails as it should (FAULT traversal_slice.lef: 1 ports missing, 0 extra, 0 of another direction (bt_hit_valid))

The other four fault copies (a port renamed in the func and shift SDC, a
cut Liberty file, an output without timing) failed too.

CI (``ci-12``)
--------------

``.ci/run`` in a clean clone of ``3bed114`` with an empty HOME passed::

    ci: 5 passed, 0 failed
    ci exit 0 in 1355 s

It ran beside ``release-7`` and the own checks of ``signoff-9``, so its
22 min 35 s is over the 20-minute aim. At Release 1.2 CI took 12 min 36 s
alone (``ci-11``), and ``make ci`` now runs less (no ECO configuration).
It was not timed alone at this release.
