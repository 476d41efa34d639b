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

The picture is the routed top of run `signoff-7` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

Both levels are **signed off** at Release 1.1. One `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `133c750` (run
`signoff-7`) gave SIGNOFF PASS at the slice and at the top, and every project
check passed in the same run, the scan capture test and the slice power
check among them. The release runs of both levels on those layouts
(`signoff run --release`, run `release-3`) gave SIGNOFF PASS at both, with
the lock and the record compared, and `make handoff` built and read back both
levels' views (run `handoff-4`). The Release 1.1 commit differs from
`133c750` only in records and documents, so its figures are those of
`signoff-7`. Release 1.0 (`a75159a`) is unchanged, and run `signoff-6`
rebuilt it from its own commit. Every figure below comes from `signoff-7` unless its row
names another run; the records are in [runs/](runs/README.md).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `signoff-7` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-7` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-7` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-7` (bench) |
| fill mix: cycles with an R beat | reported (limit one in three) | 0.333 | `signoff-7` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +72.2 ps (SS), hold +13.4 ps (FF) | `signoff-7` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +34.4 ps (SS), hold +13.7 ps (FF) | `signoff-7` |
| flat timing, both netlists, every mode | not negative | setup +20.7 ps (SS), hold +9.9 ps (FF) | `signoff-7` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 504.9 ps (SS), 324.4 ps (FF) | `signoff-7` |
| clock skew, flat | within 100 ps | 82.7 ps (SS), 66.0 ps (FF) | `signoff-7` |
| port registers about their level's mean | within 55 ps | top 23.7 ps, slices 16.5 ps (SS) | `signoff-7` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | none over; worst top slew 279.3 ps (SS) | `signoff-7` |
| scan enable timed in shift | not negative | slice setup +4.70 ns, top +2.38 ns; hold in shift +13.7 ps (FF) | `signoff-7` |
| static IR, slice share | 0.6% at virus power | 0.320% VDD, 0.352% VSS | `signoff-7` |
| static IR, top share | 1.8% at virus power | 1.081% VDD, 1.223% VSS | `signoff-7` |
| static IR under the fill mix (sign-off command) | slice 0.6%, top 1.8% | slice 0.266% VDD, 0.263% VSS; top 1.068% VDD, 0.882% VSS | `signoff-7` |
| static IR, flat, at 1.25 times the power virus (the worse of the virus and the fill mix at each cell; estimate) | within 3% of 0.7 V | 1.30% VDD, 1.42% VSS (maps: [VDD](runs/ir_vdd_envelope.png), [VSS](runs/ir_vss_envelope.png)) | `signoff-7` |
| fill mix against the virus, flat | reported | worst 0.63% VDD, 0.73% VSS, under the virus over the block and in the fill and AXI region, but above it at 4.2% of the cells by up to 1.80 mV (maps: [VDD](runs/ir_vdd_fill_virus.png), [VSS](runs/ir_vss_fill_virus.png)) | `signoff-7` |
| slice power at the top | the slice's own measured power | top counts 57.300 mW, the slice measures 57.300 mW | `signoff-7` |
| SLVT share of all placed cells | at most 32% | 2.94% | `signoff-7` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.2% | `signoff-7` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-7` |
| channels | at most 12 um | 6 to the edges, 10.248 between slices | `signoff-7` |
| DRC and LVS | clean | slice and top clean | `signoff-7` |
| scan chains | top chains no longer than the slices' | slice 8 of at most 1,243; top 9 of at most 1,201 | `signoff-7` |
| scan flush through every chain | every pattern back | 8 slice and 41 top chains pass | `signoff-7` |
| scan capture, each flop against the netlist's function | no mismatch | none; slice 9,430 and top 48,556 flops predicted, 513 and 2,022 behind SRAMs left out | `signoff-7` |
| spare cells | inside the utilization window | slice 168 in 8 groups, 19.25 um2 (0.45% of its placed cells); top 276 in 12 groups, 32.54 um2 (0.44%) | `signoff-7` |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-7` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 18 of 20 | `signoff-7` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 36,912 (synthesis, spares not counted) | `signoff-7` |
| power on the virus window | reported | 293.0 mW (sign-off, SRAMs counted twice); 211.0 mW flat, of it 77.8 mW SRAM estimates | `signoff-7` |
| CI | about 20 minutes | 13 min 19 s on 15 cores (17 min 37 s beside a sign-off run) | `ci-8`, `ci-7` |

What is closed: every sign-off check at both levels, the die-area and virus
goals, the setup and hold margins aimed at (20 ps and 5 ps at each level),
the project's own checks (scan flush, scan capture, flat timing, SLVT share,
slice power, flat IR under the virus, the fill mix and their envelope,
floorplan targets with the spare checks, the four-state run), the hand-off
views of both levels, and CI.

Open, as `signoff/pending` lists them: nothing.

What changed from Release 1.0, and why:

- The top has nine scan chains of its own (`scan_in[40:32]`), because its six
  chains of 1,801 flops set the shift time, 45% above the slices' 1,243. This
  is the only RTL change, and it touches the ports alone.
- Both levels carry spare cells for metal-only changes, placed by the flow
  and kept from repair. [doc/integration.rst](doc/integration.rst) gives the
  rule for such changes and how a script finds a spare.
- The sign-off `shift` mode leaves `scan_en` free, so its network is timed,
  and `make scan-capture` loads, captures once and unloads a pattern on both
  final netlists.
- The power virus is now the worse, at each cell, of the virus and a fill
  mix that holds the read channel at its limit, because the fill mix drops
  more than the virus at some 8,800 cells beside the fill buffer.
- The top counts each slice at the power that the slice's own run of the
  same build measures, and `make slice-power` checks it.
- The top's ECO makes the driver of a net over its slew limit stronger, since
  one net of the new routes read 322 ps in sign-off.
- CI runs the coverage and mutant checks on both levels.

Weak, but not failing a check:

- Two slice mutants survive the sign-off command's mutant check, whose
  benches drive only the block's pins. The ray-start gate cannot be seen
  there, because the top holds ray starts until every sweep ends, and a
  formal check at the slice's own ports kills it (`make start-gate`). The
  leaf tag compare is proved equivalent for every cycle by induction, with
  the clock gates taken as enables (`make leaf-tag`). Three more change only
  orders that the interface leaves free (`runs/mutants.rst`).
- The scan capture test runs one pattern a level, so about three quarters of
  the flops sit behind a closed clock gate and show only that they hold.
  `rst_n` is held high, so reset paths are not captured, and flops fed by an
  SRAM output are left out, because the SRAMs are not loaded.
- The pad size of 18 um is an assumption of the grid; the package fixes only
  the bump pitch. The SRAM powers are estimates, the same under both
  workloads, so every drop figure is one and the fill buffer's SRAMs count
  as busy under the virus too.
- The placed proof of equivalence leaves out the scan path (the scan flush
  and capture test it) and the repair after stitching.
- Several cases of the interface's tables of meeting requests are exercised
  by no bench run; the tables say which.
- Flat clock skew rose from 64.5 to 82.7 ps at SS (44.1 to 66.0 ps at FF)
  with the new placement and tree. It is within 100 ps, and its cause was not
  investigated.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels side by side, the testbench in four states, the
clock-gate test, the leaf tag and start gate proofs with their fault copies,
the slice's flow through placement with its checks and an equivalence proof
of the placed netlist, the early sign-off checks of both levels, and the
fault inputs on which each of the project's own checks must fail. It takes
13 minutes on 15 cores (run `ci-8`), and 18 beside a sign-off run (`ci-7`).

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, checks the slice's power at the top after the
slice's run, and then runs the project's own checks (`four-state`,
`scan-flush`, `scan-capture`, `flat-timing`, `vt-share`, `flat-ir-power`,
`flat-ir`, `targets-final`, each with its fault inputs where it has them).
It runs outside CI; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and
`SIGNOFF_FLAGS=--release` makes a release run against that record. A clean
run takes about two hours on 15 cores and 16 GB. `make handoff` writes the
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
  floorplan, clocking, budgets, the power virus, the layout flow, the spare
  cells and the RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, formats, credits, reset,
  registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): how a ray core instantiates the
  block, the scan test sequence and the rule for metal-only changes
- [doc/design_review.rst](doc/design_review.rst): the review table
- [model/README.rst](model/README.rst): the Murphi models
- [runs/](runs/README.md): the runs and their records
