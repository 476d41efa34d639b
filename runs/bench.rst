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
