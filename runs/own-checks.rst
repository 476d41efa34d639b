Own sign-off checks
===================

``own-1`` ran ``make scan-flush vt-share flat-timing`` on the routed slice of
``route-4`` and the routed top of ``route-3``, with the RTL of ``67bbf0f``.

Scan flush
----------

Every chain of both final netlists was traced and then shifted with
``scan_en`` and ``test_mode`` high: the slice's eight chains (seven of 1,243
flops and one of 1,242), and at the top the 32 chains through the slice
copies and the top's own six of 1,801 flops. Every chain returned its pattern
after its length, with the inversions that the trace predicts::

    SCAN FLUSH PASS traversal_slice
    SCAN FLUSH PASS node_addresser

``make scan-flush-faults`` fails on a slice netlist with one chain link cut
and on one with the scan enable of a flop tied low, both on chain 3, as it
must. The simulation has no delays, so it shows connections, enables and the
clock gates in shift, not shift timing, which the shift mode of flat timing
covers.

SLVT share
----------

::

    traversal_slice     37268 cells  RVT  32253  LVT   3885  SLVT   1130  SLVT share  3.03%
    node_addresser      58232 cells  RVT  51758  LVT   3731  SLVT   2743  SLVT share  4.71%
    block              207304 cells  RVT 180770  LVT  19271  SLVT   7263  SLVT share  3.50%

Flat timing
-----------

Both netlists were linked flat, with the slice's sign-off parasitics read for
each copy by ``read_spef -path`` and the top's own extracted in the session
(its sign-off run had not finished), one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion max / min (ps)
     - Skew (ps)
   * - func, SS
     - 46.2
     - 10.3
     - 555.0 / 387.7
     - 111.9
   * - capture, SS
     - 46.2
     - 10.3
     - 555.0 / 387.7
     - 111.9
   * - shift, SS
     - 5,433
     - 10.3
     - 555.0 / 387.7
     - 111.9
   * - func, FF
     - 239.0
     - 8.6
     - 333.6 / 230.1
     - 72.0
   * - capture and shift, FF
     - 239.0 and 5,663
     - 8.6
     - 333.6 / 230.1
     - 72.0

Timing closes flat in every mode at both corners, and insertion stays within
595 ps, but the skew at SS is 111.9 ps against 100 ps. The latest sinks are
the top's own registers in the spine, at up to 555 ps, and the earliest the
flops of the slices, from about 388 ps. The top's tree is the tree builder's,
balanced to the latency of the slices' views, not the wire-balanced trunk with
matched branches of the specification, and the top's registers spread over a
102 um spine take more buffer levels than the slices' branches. At FF the
spread shrinks to 72 ps. The miss stands in ``signoff/pending``; the fix is
the specification's trunk, or a delay at each slice clock pin of about 20 ps
at SS, which would also move FF.
