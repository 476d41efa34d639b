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
