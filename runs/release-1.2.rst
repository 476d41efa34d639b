Release 1.2 runs
================

Release 1.2 disables ray starts at reset and adds a ``REVISION`` register, as
a metal-only ECO on the Release 1.1 top. The slice is unchanged. The ECO's
own record is ``eco-1.rst``; this one gives the sign-off, release, hand-off
and CI runs.

Slice release run (``release-4``)
---------------------------------

Before the clean run, ``signoff run signoff/traversal_slice.toml --release``
ran on the main build, whose slice layout, views and configuration are those
of Release 1.1 and of this release (the hashes of ``release-1.1.sha256``, and
no change to the slice's configuration or record rows since). It gave
SIGNOFF PASS with 29 checks passed, the lock (2 of 2) and the record (32 of
32) compared, on signoff 1.6d::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 834 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``signoff-8`` record added the ECO configuration's 30 rows and left the
slice's 32 as they were, so this run compared the slice with the record of
this release.

signoff-8: make signoff from a clean clone
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``ade3b62``,
which was fast-forwarded to ``d93edb6`` while the slice was being built: that
commit adds only the ECO configuration's goals, which the ECO's sign-off run
read afterwards. It started at 17:22 and its
sign-off runs ended at 18:58.

- The slice was built and signed off: SIGNOFF PASS, 28 passed, setup +72.2
  ps, hold +13.4 ps, power 57.300 mW, and the slice power check and its
  fault copy passed.
- The Release 1.1 top was rebuilt, and ``release-1.1-check`` found all six
  files equal to the hashes of ``signoff-7``'s (netlists, DEFs and GDS files
  of both levels).
- The ECO was made and checked: ``ECO PROOF PASS`` (4 s), the released
  netlist failing the same proof, the layer comparison's two fault copies and
  the stage's four bad connection files failing as they should. Its patch,
  connections, DEF, netlist and GDS equal those of ``eco-1``.
- ``signoff run signoff/node_addresser_eco1.toml --record``: SIGNOFF PASS, 30
  passed, 30 figures written to ``runs/signoff.csv``::

      PASS  frozen       14 of 14 items passed, 558 s
      PASS  goals        8 of 8 items passed, 0 s
              note: nets_rerouted = 23, with no bound
      SIGNOFF PASS node_addresser_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

- The mask comparison beside the own checks passed (12 of 44 layers
  changed, all allowed, 827 s), and its fault copy failed on M1.

The own checks of the ECO top did not start in that make: the mask
comparison and the own checks, run side by side, both checked the patch
tree's content stamp, and one make removed the other's temporary file
(``rm: cannot remove 'build/stamps/eco1.src.new'``), so ``make signoff``
ended with an error after both sign-off runs had passed. ``8771ca6`` gives
each make a temporary file of its own. The own checks then ran in the same
clone, with its build, from ``8771ca6``: four-state runs on the patched RTL
and on the final netlists, scan flush and capture with their fault copies,
flat timing, SLVT share and the ECO top's fill-mix run. The flat drop then
found no fill-mix run of the slice, which the make rule of that commit left
to the released top's build; ``edb1afe`` runs both levels' fill-mix runs for
an ECO too, and the slice's was run by hand with the rule's command,
followed by ``flat-ir``, its faults and the floorplan targets. Every own
check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state, patched RTL
     - all nine runs BENCH PASS
   * - four-state, final netlists of the ECO top and the slice
     - all nine pass (4,706 to 24,331 cycles, 4 to 10 s each); the copy with a
       register-port gate changed fails the registers run
   * - scan flush
     - 8 slice and 41 top chains; both fault copies fail on chain 3
   * - scan capture
     - no mismatch; slice 9,430 and ECO top 48,556 flops predicted; the three
       fault copies fail on their flop
   * - flat timing
     - setup +21.6 ps (SS), hold +9.9 ps (FF), insertion 506.8 and 325.9 ps,
       skew 82.5 and 65.9 ps, port registers 23.7 and 16.5 ps (SS)
   * - SLVT share
     - 2.94% of the block (slice 2.45%, top 4.10%)
   * - fill mix (sign-off command)
     - slice 0.266% VDD, 0.263% VSS; ECO top 1.068% VDD, 0.882% VSS
   * - flat drop at 1.25 times
     - virus 1.26% and 1.39%, fill mix 0.63% and 0.72%, envelope 1.30% VDD
       and 1.42% VSS; the fill mix drops more than the virus at 4.0% of the
       cells, by up to 1.73 mV; both fault copies fail
   * - floorplan targets
     - met at both levels; the ECO top uses 10 of its 276 spare cells

checks-1: make signoff-checks
-----------------------------

``b56f80b`` moves the part of ``make signoff`` after the ECO's sign-off run
into ``make signoff-checks``, which ran in the ``signoff-8`` clone and build
from 19:50: the mask comparison beside the ECO top's own checks, with the
stamps and the fill-mix rule fixed. It passed in 40 min (``signoff-checks exit 0 in
2393 s``), with the figures of the table above unchanged: both fill-mix runs
made again (slice 769 s), the flat drop 1.30% VDD and 1.42% VSS as envelope,
flat timing +21.6 ps (SS) and +9.9 ps (FF), scan capture without a mismatch,
the four-state netlist runs all passing, every fault copy failing, the
floorplan targets met, and::

    MASK DIFF PASS: only M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 may change, and nothing else did
    m1_box: fails as it should (MASK DIFF FAIL: changed outside the allowed layers: M1)

ECO top release run (``release-5``)
-----------------------------------

``signoff run signoff/node_addresser_eco1.toml --release`` on the
``signoff-8`` clone's layouts and its record (started at 18:59, 56 minutes)
gave SIGNOFF PASS with 31 checks passed, the lock (1 of 1) and the record
(32 of 32, against the 30 figures that ``signoff-8`` wrote) compared::

    PASS  frozen       14 of 14 items passed, 497 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS node_addresser_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Hand-off (``handoff-5``)
------------------------

``make handoff handoff-faults TOP_LEVEL=node_addresser_eco1`` in the clone of
``signoff-8``, at ``8771ca6``, wrote the slice's and the ECO top's views
into ``build/handoff_eco1`` and read them back in 97 s::

    HANDOFF READ-BACK PASS traversal_slice in 3 s
    HANDOFF READ-BACK PASS node_addresser in 6 s

The ECO top's views carry the module's names (``node_addresser.gds``,
``node_addresser_slow.lib`` and the rest), and the five fault copies failed as
they should. The hand-off of an ECO waits on a hash of its database and GDS,
so it never remakes the ECO.

CI (``ci-9``, ``ci-10``, ``ci-11``)
-----------------------------------

``.ci/run`` in a clean clone with an empty HOME passed (5 passed, 0 failed)
twice: at ``ade3b62`` in 21 min 51 s beside the layout and slice sign-off
phase of ``signoff-8`` (``ci-9``), 1 min 51 s over the 20-minute aim, and at
``edb1afe`` in 17 min 55 s beside the end of ``release-5``, ``checks-1`` and
the base top's release run (``ci-10``). The ECO configuration's lock, design
and bench checks took 77 s of ``ci-9``. At the ``Release 1.2`` commit
(``4de5adb``), with nothing else running, it passed in 12 min 36 s
(``ci-11``).

Release 1.1 top (``release-6``)
-------------------------------

The Release 1.1 top configuration stays beside the ECO's. With its settings
moved into ``signoff/node_addresser.common.toml``, ``signoff run
signoff/node_addresser.toml --release`` ran on the working build, whose top
layout equals the hashes of ``release-1.1.sha256``, at ``b56f80b``. It gave
SIGNOFF PASS with 30 checks passed, the lock and the record (32 of 32, the
rows of ``signoff-7``) compared, in 59 minutes::

    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS node_addresser: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks of that top (``make signoff-base``) were not run
again at this release.
