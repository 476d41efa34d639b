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
