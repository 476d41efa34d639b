# BVH node addresser

The node addresser is the block of a GPU ray core that walks each ray's
compressed 8-wide BVH. It takes hit masks from four box-test units, picks the
next child in near-to-far order, forms its 64-byte line address, reads the
line from a 64 KB four-bank node cache, fetches misses from the ray core's L1
over an AXI4 read port, and hands node lines back to the box-test units and
leaf requests to the primitive unit. It is built in ASAP7 for 0.9 GHz as one
hardened partition, the traversal slice (25 ray slots), placed four times
around the top logic, with 31 SRAM macros in all.

![Routed top: four slices around the spine](runs/node_addresser_routed.png)

The picture is the routed top of run `route-3`, the slices drawn as their
abstracts and the spine across the middle.

## Status

The design is **not signed off**. The RTL is frozen. The slice passes every
check of the sign-off command (run `route-4`). The top is routed, and its misses stand in
`signoff/pending`. Figures come from the RTL of commit `67bbf0f` with the flow of this
README's commit, and name the run behind them; the records are in [runs/](runs/README.md).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `route-3` (bench, `+test=hits`) |
| hit throughput, random banks | reported | 0.782 | `route-3` (bench, `+test=hits_random`) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `route-3` (bench, `+test=hits`) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS, setup +51.1 ps (SS), hold +13.2 ps (FF) | `route-4` |
| top: setup and hold in every mode at SS and FF, slices by their views | not negative | +28.0 ps, +10.6 ps | `route-3` |
| flat timing, both netlists, every mode | not negative | setup +46.2 ps (SS), hold +8.6 ps (FF) | `own-1` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 555.0 ps (SS), 333.6 ps (FF) | `own-1` |
| clock skew, flat | within 100 ps | **111.9 ps (SS, missed)**, 72.0 ps (FF) | `own-1` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | slice clean; **top 52 pins over at SS** | `route-4`, `route-3` |
| static IR, slice share | 0.6% at virus power | 0.388% | `route-4` |
| static IR, top share | 1.8% at virus power | **2.52% VDD, 2.58% VSS (missed)** | `route-5` |
| static IR, flat at 1.25 times virus power (estimate) | within 3% of 0.7 V | 1.45% VDD, 1.52% VSS (maps: [VDD](runs/ir_vdd_route5.png), [VSS](runs/ir_vss_route5.png)) | `own-2` |
| SLVT share of all placed cells | at most 32% | 3.50% | `own-1` |
| slice utilization | 52% | 53.5% | `route-4` |
| channels | at most 12 um | 6 to the edges, 10.008 between slices | `route-3` |
| DRC and LVS | clean | slice and top clean | `route-4`, `route-3` |
| scan flush through every chain | every pattern back | 8 slice and 38 top chains pass | `own-1` |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches (top) | `route-3` |
| mutants | 26 of 30, 14 of 20 in control | top 28 and 19, slice 29 and 18 | `mutants-2` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 37,141 (synthesis) | `route-4`, `route-3` |
| power on the virus workload | reported | 197.8 mW, of it 77.8 mW SRAM estimates | `route-3` |

What is closed: the specification, interface and review table; the RTL at full
size, frozen; the testbench with eight runs, passing in two-state and
four-state simulation, 100% line coverage and the mutant bars at both levels;
the Murphi models; the slice routed to GDS and signed off; the top routed to
GDS; the scan flush of every chain; CI. What is open is listed in
`signoff/pending` and below.

Open, with their figures in `signoff/pending`:

- the top's slews: 52 pins over 320 ps at SS on long nets over the slices and
  scan hops in the spine; an ECO round mended them only by breaking setup;
- the top's share of the static drop: 2.52% and 2.58% against 1.8% with the
  denser grid of `route-5`;
- a whole sign-off run of the top as now committed (the grid of `route-5`
  and the hold-only ECO of `route-6`, which reads +2.7 ps setup and +14.2 ps
  hold in the flow's own extraction);
- the flat clock skew of 111.9 ps at SS, because the top's tree is the tree
  builder's and not the wire-balanced trunk of the specification;
- six surviving mutants, which change only orders that the interface leaves
  free or are believed equivalent (`runs/mutants.rst`);
- the virus run reaches an R duty of 0.48, because the single-port fill
  buffer holds `axi_rready` low while its reads wait.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design and bench checks on both levels
and its coverage and mutant checks on the top, the testbench in four states,
the clock-gate test, the slice's flow through placement with its checks and
an equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks must
fail. It takes about 20 minutes on 15 cores.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the project's own checks (`scan-flush`,
`flat-timing`, `vt-share`, `flat-ir`, `four-state`). It runs outside CI.
Other targets: `make bench`, `make place-LEVEL`, `make route-LEVEL`,
`make gds-LEVEL`, `make model` (the Murphi models).

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS counts. It also needs the ASAP7 kit and OpenROAD
flow scripts under `/opt/orfs`, OpenROAD, KLayout, Verilator, Python 3, and the
synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), which gives their versions and which tool runs
each step. `make model` installs the Debian package `rumur` when it is
missing.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  floorplan, clocking, budgets, the layout flow and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, formats, credits, reset and
  registers
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the Murphi models
- [runs/](runs/README.md): the runs and their records
