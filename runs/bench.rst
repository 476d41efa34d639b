Testbench runs
==============

``bench-1`` was the first run of the testbench against the integrated RTL,
with ``RAYS`` = 32. Every ray finished, but the hits run measured 0.668 lines
per slice per cycle, and 3,334 of 6,678 lines in the window came more than 12
cycles after their hit result (worst 56). The cause was the request credit
loop: the slice spent a request credit returned by the top only in the cycle
after it arrived, so two credits a bank covered two requests every three
cycles. The slice now spends a credit in the cycle it returns (commit
``84aeee5``).

``bench-2`` is the sign-off command's bench check at commit ``cde81bf``::

    PASS  bench        11 of 11 items passed, 39 s
    figures: bench_virus_r_duty=0.481 bench_virus_bank_duty=0.254
      bench_lines_per_slice_cycle=1 bench_hit_to_line_cycles=10
      bench_lines_per_slice_cycle_random=0.7818

The same eight runs pass in the four-state simulator (``make four-state``),
including the reset run's rule that no control output is unknown once the
block's reset has acted. The virus run reaches an R duty of 0.48, because the
block holds ``axi_rready`` low while fill-buffer reads wait, and a bank duty of
0.25 lookups per bank per cycle. Not run: gate-level simulation, coverage.

``bench-3`` reworked the virus run, because ``bench-2`` showed that it was no
power virus. Its working set of about 5,000 lines was five times the 64 KB
cache, so rays waited on fills, each bank was read in about a quarter of the
cycles, and the old figure counted lookups from the ``HITS`` and ``MISSES``
registers rather than at the pins.

Every slot of every slice now loops on a pair of resident lines in its own
slice's bank for the whole window. The two lines of a pair are each other's
complement in all 512 bits and still valid nodes, and the box-test units time
their results so that successive lines on a port alternate. Bank reads are
placed from the line addresses of the node lines and of the ARs seen at the
pins, so the figures hold on a netlist. The misses run gained a last phase
under a full bank load, with five rays a slice on lines that always miss, in
which ``axi_rready`` must be high in one cycle in three. With the rate rule of
``top_axi_read.v`` changed to one cycle in two, that phase failed::

    FIGURE fills_r_ready 0.500
    BENCH FAIL misses cycle 22985 (25548.6 ns): under a full bank load with
      fills waiting, axi_rready was high in 0.500 of the cycles, not one in three

.. list-table:: Virus run before and after
   :header-rows: 1

   * - Figure
     - bench-2
     - bench-3
   * - ``virus_bank_duty``
     - 0.254
     - 1.000
   * - ``virus_r_duty``
     - 0.481
     - 0.000
   * - ``virus_line_toggle``
     -
     - 1.000
   * - ``cycles`` of the virus run
     - 8,950
     - 4,690
   * - ``hit_to_line_cycles``
     - 10
     - 10

The mix of hits and misses was chosen by the sign-off power check
(``signoff run signoff/LEVEL.toml --only power -j 4``) on routed layouts of
both levels from an earlier outline, one run at a time, with the case written
by ``python3 model/refmodel.py --cold N virus`` for N rays a slice on missing
lines. The runs counted activity over the virus window (``from_ns`` and
``to_ns`` set to ``virus_from_ns`` and ``virus_to_ns`` for these runs only).
The top's figure leaves the slices out, because a slice run with ``--only``
does not pass, so the block figure adds four slices by hand.

.. list-table:: Power at the typical corner (estimates)
   :header-rows: 1

   * - Rays a slice on missing lines
     - Bank duty
     - R duty
     - Slice (mW)
     - Top (mW)
     - Block (mW)
   * - 0
     - 1.000
     - 0.000
     - 57.05
     - 61.22
     - 289.4
   * - 1
     - 0.871
     - 0.088
     - 51.18
     - 48.10
     - 252.8
   * - 5
     - 0.789
     - 0.116
     - 50.44
     - 47.85
     - 249.6

The sign-off command's bench check of the top, run with ``mutants-3``, passed
all eight runs::

    PASS  bench        11 of 11 items passed, 40 s
    figures: bench_virus_bank_duty=1 bench_virus_r_duty=0
      bench_virus_line_toggle=1 bench_virus_from_ns=786.6 bench_virus_to_ns=4119.6
      bench_cycles=4690 bench_lines_per_slice_cycle=1 bench_hit_to_line_cycles=10
      bench_lines_per_slice_cycle_random=0.7818 bench_fills_bank_duty=0.61
      bench_fills_r_duty=0.177 bench_fills_line_toggle=0.348 bench_fills_r_ready=0.333

No misses gives the most power, so the virus has none. Over the whole run, as
the sign-off configurations now count it, the virus gives 54.52 mW a slice and
56.01 mW for the top's cells and SRAMs, against 41.27 mW and 32.4 mW with the
``bench-2`` virus on the same layouts. The eight runs pass in Verilator and in
the four-state simulator. Not run: the sign-off power and IR checks on the
current layouts, and gate-level simulation beyond the power check's own run of
the virus.
