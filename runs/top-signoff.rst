Sign-off of the top and the grid
================================

``route-3`` is the first whole run of ``signoff run signoff/node_addresser.toml
--record`` on the routed top, with the slices of ``route-4`` as macros. It
passed 26 checks (slack in every mode at SS and FF, clocks, LVS, DRC, grid,
power, bench, gatesim, coverage, mutants, equivalence with the RTL) and failed
three::

    FAIL  structure    5 of 7 items passed, 50 s
            fail constant_output: 6 constant outputs not listed under [[allow]] ...: axi_araddr[0] ...
            fail unread_input: 4 unread inputs not listed ...: axi_rlast, axi_rresp[0], cfg_addr[0], cfg_addr[1]
    FAIL  electrical   10 of 19 items passed, 862 s
            fail slew/func/SS: 52 pins over; worst load_slew9203/A 0.3827 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1107 s
            fail drop/VDD: 4.3254 % (at most 1.8), 30.3 mV at u_slice0 (87.972, 352.167)
            fail drop/VSS: 3.916 % (at most 1.8), 27.4 mV at u_slice3 (261.924, 89.457)
    figures: synth_cells=37141 power_mw=197.84 setup_slack_ns=0.02801 hold_slack_ns=0.010626

The constant address bits and the unread inputs are what the interface
defines (aligned single-beat reads, word registers), and are now listed under
``[[allow]]`` with that reason. The slews are in ``runs/route.rst``.

The drop is in the top's grid. The slices draw their current through their
M6 straps, and the first grid crossed them with 0.544 um M7 straps, a pair in
every 10.8 um, under 1.6 um M8 and M9 straps. ``route-5`` rebuilt the top
with M7 pairs of 1.2 um in every 5.4 um over the whole die and M8 and M9 at
2.0 um, the widest the layers allow (4.0 um stopped the grid with PDN-0107),
and ran ``--only power,ir`` on it::

    fail drop/VDD: 2.518 % (at most 1.8), 17.6 mV at u_slice0 (87.972, 352.167)
    fail drop/VSS: 2.5796 % (at most 1.8), 18.1 mV at u_slice3 (261.924, 89.457)
    figures: power_mw=197.43

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Setup WNS after routing (flow, SS)
   * - ``route-3``: M7 0.544 um per 10.8 um, M8 and M9 1.6 um
     - 4.33%
     - 3.92%
     - +46.2 ps
   * - ``route-5``: M7 1.2 um per 5.4 um, M8 and M9 2.0 um
     - 2.52%
     - 2.58%
     - +2.9 ps (hold -1.9 ps at FF)

The worst points stay at the same places in slices 0 and 3, so the next step
is the feed: one point a bump on M9 loads the thin M9 strap at a single spot,
and a bump lands on a length of strap. The grid of ``route-5`` is the one
committed. A rebuild of both levels from scratch gave the same slice bit for
bit and this top, whose flow reads -1.9 ps of hold at FF after extraction:
its paths were not read yet, and the top's flow had no ECO round to mend
it.

``route-6`` gave the top one ECO round that repairs hold alone, on the
extracted wires of the routed database. It routed with no violation and read
setup +2.7 ps at SS and hold +14.2 ps at FF in the flow's extraction, with 51
slews still over at SS. The whole sign-off run has not been repeated on this
grid and ECO, so its slack, DRC and LVS are not yet signed off.
