Release 2.1 runs
================

Release 2.1 is the 1.0 GHz grade with the slices' delivery credits repaired
(Specification, section Requests and credits), laid out anew on every layer,
``REVISION`` 0x0000_0201. Its figures come from ``signoff-12``.

The repair
----------

Three cases lost a ray with legal input on Release 2.0 (``8037af6``); the
credits bench (``make own-test-credits``, run ``credits-1``) fails on each
before the repair and passes after it:

- starve: with two node-line credits and a steady hit stream, a fill
  delivery never got a credit. Now a due delivery credit takes the next
  free node-line credit ahead of requests.
- invalidate: requests queued in the top held every node-line credit while
  the invalidate waited on a delivery. A miss's returned credit now becomes
  the delivery credit in the next cycle, so a waiting ray always has one.
- error: an AXI error answer left its delivery credit in the top. An error
  answer now spends a delivery credit and the slice takes it back as a
  node-line credit.

signoff-12: make signoff from a clean clone
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of ``d3ab498``, in
one piece (``real 148m39s``)::

    SIGNOFF PASS traversal_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
    slice power: measured 63.901 mW at virus load, the top counts 65.000 mW: PASS
    SIGNOFF PASS node_addresser: 31 passed; not applicable: antenna, faults, record

Every own check passed and every fault copy failed as it should, the new
``flat-timing-faults`` (51 ps fails, 49 ps passes) included.

.. list-table:: Figures against Release 2.0 (``signoff-10``)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - slice setup (SS) / hold (FF), ps
     - +27.0 / +11.7
     - +26.5 / +6.9
   * - top setup / hold, ps
     - +52.5 / +10.4
     - +58.8 / +12.7
   * - flat timing setup / hold, ps (sign-off parasitics)
     - +43.9 / +10.3
     - +49.7 / +8.1
   * - flat skew SS / FF, ps (aim 64.5 / 44.1)
     - 39.6 / 32.0
     - 75.1 / 69.8 (aims missed)
   * - insertion max SS / FF, ps (limit 595)
     - 490.3 / 308.1
     - 545.3 / 357.1
   * - mean insertion SS / FF, ps (near 476.1)
     - 471.9 / 292.5
     - 495.7 / 309.0 (19.6 ps above Release 1.3's)
   * - top port registers' mean SS / FF, ps
     - 438.8 / 271.4
     - 465.9 / 288.9
   * - port registers from their mean, top / slices, SS, ps (bar 50)
     - 13.4 / 17.3
     - 28.6 / 8.2 (FF 31.3 / 5.6)
   * - flat drop, 1.25 times the envelope
     - 1.06% / 1.28% (SRAMs at 77.8 mW, the 0.9 GHz figures)
     - 1.14% / 1.29% (SRAMs at 86.5 mW, the grade's)
   * - top share / slice share at virus load (VDD)
     - 1.209% / 0.378%
     - 1.245% / 0.311%
   * - SLVT share of the block
     - 2.88%
     - 4.60%
   * - slice utilization (51.5% to 52.5%)
     - 52.49%
     - 52.32%
   * - hit line after its hit result; lines per slice per cycle on hits
     - 10; 1.000
     - 10; 1.000 (4.0 x 10^9 lines a second)
   * - sign-off power on the virus window
     - 323.5 mW
     - 330.1 mW

Layout
------

The repaired RTL gave a slice whose clock tree came out one level deeper
(``repair-0`` against ``ref-2.0``) and whose hold repair on the global
routes put in 3,372 buffers against 1,226, leaving the slice at 53.4% of its
core. The slice's ECO step now trims hold chains down to 10 ps of FF hold
(``repair-1``, ``repair-2``), which gives 52.3%. The top laid out on the new
slice views has a late leaf of the east tap's tree (the fill's beat-delay
registers behind a 207 um leaf net) that sets the flat skew; a trial of
``repair_clock_tree`` (``repair-3``) was undone by the tool. The flat skew
aims and the mean insertion's "near Release 1.3" are missed and stay open;
every limit is met.

CI
--

``ci-16``: ``.ci/run`` from a clean clone of ``d3ab498`` with an empty HOME,
alone: 5 passed, 0 failed in 24 min 34 s, over the 20-minute aim.
