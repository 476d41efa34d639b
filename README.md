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

The picture is the routed top of commit `00a10ec` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

The slice is **signed off**: SIGNOFF PASS in the clean `make signoff` run
`signoff-3` and in its release run `release-1`. The top is **not signed
off**. Its clean run `signoff-3` failed only the static drop (2.40% VSS
against 1.8%) on the earlier spine grid. The denser spine grid that followed
reads 1.474% with the slices counted (`ir-10`), and its whole run
(`signoff-4`) passed every check but levels, which stands in
`signoff/pending`. The RTL is frozen. The
slice's layout is that of commit `00a10ec` and the top's that of `c910fcd`
(`signoff-3` judged the top of `00a10ec`), and each figure names the run
behind it; the records are in [runs/](runs/README.md).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `signoff-3` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-3` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-3` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-3` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +54.5 ps (SS), hold +12.0 ps (FF) | `signoff-3`, `release-1` |
| top: every sign-off check | SIGNOFF PASS | **SIGNOFF FAIL**: drop (`signoff-3`), levels (`signoff-4`); setup +9.3 ps (SS), hold +9.6 ps (FF) | `signoff-3`, `signoff-4` |
| flat timing, both netlists, every mode | not negative | setup +0.3 ps (SS), hold +9.4 ps (FF) | `own-3` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 506.7 ps (SS), 318.1 ps (FF) | `own-3` |
| clock skew, flat | within 100 ps | 65.5 ps (SS), 44.5 ps (FF) | `own-3` |
| port registers about their level's mean | within 55 ps | top 25.6 ps, slices 17.2 ps (SS) | `own-3` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | none over; worst top slew 276 ps (SS, `signoff-3`) | `signoff-3`, `signoff-4` |
| static IR, slice share | 0.6% at virus power | 0.353% VDD, 0.389% VSS | `signoff-3` |
| static IR, top share | 1.8% at virus power | 1.071% VDD, 1.474% VSS (2.40% VSS on the earlier spine grid) | `ir-10`, `signoff-3` |
| static IR, flat at 1.25 times virus power (estimate) | within 3% of 0.7 V | 1.31% VDD, 1.57% VSS (maps: [VDD](runs/ir_vdd_final.png), [VSS](runs/ir_vss_final.png)) | `own-3` |
| SLVT share of all placed cells | at most 32% | 2.74% | `own-3` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.2% | `own-3` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,930 um2 | `signoff-3` |
| channels | at most 12 um | 6 to the edges, 10.248 between slices | `own-3` |
| DRC and LVS | clean | slice and top clean | `signoff-3`, `signoff-4` |
| scan flush through every chain | every pattern back | 8 slice and 38 top chains pass | `own-3` |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-3` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 18 of 20 | `signoff-3` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 37,075 (synthesis) | `signoff-3` |
| power on the virus window | reported | 290.9 mW (sign-off, SRAMs counted twice); 209.4 mW flat, of it 77.8 mW SRAM estimates | `signoff-3`, `own-3` |

What is closed: both die-area goals, the virus goals, the specified clock
tree (flat skew 65.5 ps), the top's grid (1.474% with the slices counted), the slews,
the slice's sign-off and release run, the project's own checks (scan flush,
flat timing, SLVT share, flat IR, floorplan targets, and the four-state run
in CI), the
hand-off views of both levels (`make handoff`, run `handoff-2`), and CI.

Open, as `signoff/pending` lists them:

- the levels check of `signoff-4`, which found no whole slice run in its
  build folder although the same slice GDS passed `signoff-3` and
  `release-1` elsewhere. A `make signoff` from a clean checkout runs both
  levels in one build.

Weak, but not failing a check:

- The top's release run (`signoff run --release`) has not been run; only the
  slice's has (`release-1`). The top's figures in `runs/signoff.csv` come from
  its record run `signoff-4`.
- Flat setup is +0.3 ps at SS (`own-3`), against the 20 ps of margin aimed
  at; sign-off, which times the top with the slices' views, reads +9.3 ps (`signoff-4`).
- Two slice mutants survive without a test: the ray-start gate (no test at
  the block's pins can see it, because the top holds ray starts until every
  sweep ends) and the leaf tag compare, shown equivalent for 50 cycles by a
  bounded formal check (`tests/leaf_tag`) while the unbounded proof gave no
  answer. Three more change only orders that the interface leaves free
  (`runs/mutants.rst`).
- The virus has no misses, because misses lower the power (`bench-3`), so its
  R duty is 0. Under a full bank load the block accepts at most one R beat in
  three cycles, which the misses run checks.
- The pad size of 18 um is an assumption of the grid; the package fixes only
  the bump pitch. The SRAM powers are estimates, so every drop figure is one.
- The placed proof of equivalence leaves out the scan path (the scan flush
  tests it) and the repair after stitching.
- Several cases of the interface's tables of meeting requests are exercised
  by no bench run; the tables say which.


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
sign-off command on each and then the project's own checks (`four-state`,
`scan-flush`, `flat-timing`, `vt-share`, `flat-ir`, `targets-final`). It runs
outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and
`SIGNOFF_FLAGS=--release` makes a release run. `make handoff` writes the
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
