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

The picture is the routed top of commit `5d51967` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

Both levels are **signed off**. The layouts of commit `5d51967` gave SIGNOFF
PASS at the slice and at the top in one `make signoff` from a clean checkout
(run `signoff-5`), and every project check passed in the same run. The
release runs of both levels (`signoff run --release`, run `release-2`) gave
SIGNOFF PASS too. Release 1.0 is commit `a75159a`. It differs from `5d51967`
only in tests, documents and records, so its layouts and figures are those
of `signoff-5`. A `make signoff` and `make handoff` from a clean checkout of
`a75159a` (run `signoff-6`) passed again at both levels and repeated every
figure. Later commits add a test, documents and records only. Every figure below comes
from `signoff-5` unless its row names another run; the records are in
[runs/](runs/README.md). The RTL is frozen.

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `signoff-5` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-5` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-5` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-5` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +54.5 ps (SS), hold +12.0 ps (FF) | `signoff-5` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +40.2 ps (SS), hold +9.6 ps (FF) | `signoff-5` |
| flat timing, both netlists, every mode | not negative | setup +24.5 ps (SS), hold +9.6 ps (FF) | `signoff-5` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 506.3 ps (SS), 319.3 ps (FF) | `signoff-5` |
| clock skew, flat | within 100 ps | 64.5 ps (SS), 44.1 ps (FF) | `signoff-5` |
| port registers about their level's mean | within 55 ps | top 24.1 ps, slices 16.5 ps (SS) | `signoff-5` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | none over; worst top slew 303.4 ps (SS) | `signoff-5` |
| static IR, slice share | 0.6% at virus power | 0.353% VDD, 0.389% VSS | `signoff-5`, `release-2` |
| static IR, top share | 1.8% at virus power | 1.071% VDD, 1.474% VSS | `signoff-5` |
| static IR, flat at 1.25 times virus power (estimate) | within 3% of 0.7 V | 1.31% VDD, 1.57% VSS (maps: [VDD](runs/ir_vdd_final.png), [VSS](runs/ir_vss_final.png)) | `signoff-5` |
| SLVT share of all placed cells | at most 32% | 2.74% | `signoff-5` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.2% | `signoff-5` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-5` |
| channels | at most 12 um | 6 to the edges, 10.248 between slices | `signoff-5` |
| DRC and LVS | clean | slice and top clean | `signoff-5` |
| scan flush through every chain | every pattern back | 8 slice and 38 top chains pass | `signoff-5` |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-5` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 18 of 20 | `signoff-5` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 37,075 (synthesis) | `signoff-5` |
| power on the virus window | reported | 291.4 mW (sign-off, SRAMs counted twice); 209.4 mW flat, of it 77.8 mW SRAM estimates | `signoff-5` |

What is closed: every sign-off check at both levels, the die-area and virus
goals, the specified clock tree, the top's grid, the slews, the setup and
hold margins aimed at (20 ps and 5 ps at each level), the project's own
checks (scan flush, flat timing, SLVT share, flat IR, floorplan targets, the
four-state run), the hand-off views of both levels (`make handoff`, run
`handoff-3`), and CI.

Open, as `signoff/pending` lists them: nothing.

Weak, but not failing a check:

- Two slice mutants survive the sign-off command's mutant check, whose
  benches drive only the block's pins. The ray-start gate cannot be seen
  there, because the top holds ray starts until every sweep ends, and a
  formal check at the slice's own ports kills it (`make start-gate`). The
  leaf tag compare is proved equivalent for every cycle by induction, with
  the clock gates taken as enables (`make leaf-tag`). Three more change only
  orders that the interface leaves free (`runs/mutants.rst`).
- The virus has no misses, because misses lower the power (`bench-3`), so its
  R duty is 0. Under a full bank load the block accepts at most one R beat in
  three cycles, which the misses run checks.
- The pad size of 18 um is an assumption of the grid; the package fixes only
  the bump pitch. The SRAM powers are estimates, so every drop figure is one.
- The placed proof of equivalence leaves out the scan path (the scan flush
  tests it) and the repair after stitching.
- Several cases of the interface's tables of meeting requests are exercised
  by no bench run; the tables say which.
- Five pins of the top read 321 to 322 ps of slew in the flow's own
  extraction, over the 320 ps limit; sign-off reads the worst at 303.4 ps.


## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design and bench checks on both levels
and its coverage and mutant checks on the top, the testbench in four states,
the clock-gate test, the leaf tag and start gate proofs with their fault
copies, the slice's flow through placement with its checks and
an equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks must
fail. It takes about 17 minutes on 15 cores.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each and then the project's own checks (`four-state`,
`scan-flush`, `flat-timing`, `vt-share`, `flat-ir`, `targets-final`). It runs
outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and
`SIGNOFF_FLAGS=--release` makes a release run against that record. A clean
run takes about 70 minutes on 15 cores and 14 GB. `make handoff` writes the
hand-off views of both levels (GDS, netlist, LEF, Liberty and SPEF at SS, TT
and FF, one SDC a mode) into `build/handoff` and reads them back.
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
- [doc/interface.rst](doc/interface.rst): ports, formats, credits, reset,
  registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): how a ray core instantiates the
  block
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the Murphi models
- [runs/](runs/README.md): the runs and their records
