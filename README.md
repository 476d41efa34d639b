# BVH node addresser

The node addresser is the block of a GPU ray core that walks each ray's
compressed 8-wide BVH. It takes hit masks from four box-test units, picks the
next child in near-to-far order, forms its 64-byte line address, reads the
line from a 64 KB four-bank node cache, fetches misses from the ray core's L1
over an AXI4 read port, and hands node lines back to the box-test units and
leaf requests to the primitive unit. It is built in ASAP7 as one hardened partition, the traversal slice (25 ray
slots), placed four times around the top logic, with 31 SRAM macros in all.
Release 2.1, the 1.0 GHz grade, is the product (section Status).

![Routed top of Release 2.0: four slices around the spine](runs/node_addresser_routed_release_2_0.png)

The picture is the routed top of Release 2.0, run `signoff-10` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle. Release
2.1 keeps its outline and pins; no picture of Release 2.1's routed top has
been drawn.

## Status

**Release 2.1** (1.000 ns, 1.0 GHz) is the product. It is a drop-in for the
ray core with the function, ports, pins, outline, macros, levels, clock,
modes and port prefixes of Release 1.3 (Integration, section Changes from
Release 1.3), `REVISION` 0x0000_0201, and the slices' delivery credits as
the Specification states them (section Requests and credits). Its figures
come from `signoff-12`, one `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of `d3ab498`, which built both levels to GDS, signed off each whole and
ran every own check ([runs/release-2.1.rst](runs/release-2.1.rst)). No
release run (`signoff run --release`) has been made on Release 2.1's layouts.
`tb/pending` holds no row. Release 2.0 builds from `6219ae0`
([runs/release-2.0.rst](runs/release-2.0.rst)), Release 1.3 (0.9 GHz) from
`649a56e` ([runs/release-1.3.rst](runs/release-1.3.rst)), and Releases 1.0
(`a75159a`), 1.1 (`1648425`) and 1.2 (`4de5adb`) from their own commits.

| Target (Release 2.1, 1.0 GHz) | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000; 4.0 x 10^9 lines a second for the block (4 slices at 1.000 ns) | `signoff-12` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-12` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-12` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-12` (bench) |
| `REVISION` | 0x0000_0201 | as specified | `signoff-12` (bench) |
| fill deliveries, an invalidate and an AXI error answer under few node-line credits | every ray ends, with 1 to 63 credits | the starve, invalidate and error cases pass (`make own-test-credits`) | `credits-1`, `ci-16` |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 29 passed (rebuilt 7 of 7) | `signoff-12` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 31 passed (rebuilt 7 of 7) | `signoff-12` |
| setup and hold at each level, func, capture and shift | at least 20 ps setup (SS) and 5 ps hold (FF) | slice +26.5 and +6.9 ps, top +58.8 and +12.7 ps (func and capture; shift +4,317.6 and +2,610.0 ps setup, same hold) | `signoff-12` |
| top ports, pins, pin order and outline | equal to Release 1.2's | equal (sign-off `frozen`, 4 of 4) | `signoff-12` |
| flat timing, both netlists, every mode | positive | setup +49.7 ps (SS), hold +8.1 ps (FF), sign-off parasitics | `signoff-12` |
| insertion delay, flat | at most 595 ps; mean near Release 1.3's 476.1 ps (SS) | 545.3 ps (SS), 357.1 ps (FF); mean 495.7 ps (SS), 309.0 ps (FF): **mean missed**, 19.6 ps above Release 1.3's | `signoff-12` |
| clock skew, flat | within 100 ps; aim 64.5 ps (SS) and 44.1 ps (FF) | 75.1 ps (SS), 69.8 ps (FF): limit met, **aims missed** | `signoff-12` |
| mean clock arrival at the top's port registers, the budgets' reference | reported | 465.9 ps (SS), 288.9 ps (FF) | `signoff-12` |
| port registers about their level's mean | within 50 ps | top 28.6 ps (SS), 31.3 ps (FF); slices 8.2 and 5.6 ps | `signoff-12` |
| routed nets under a non-default rule | the rule's width and spacing everywhere | every place at both levels (`make ndr-check`) | `signoff-12` |
| static IR, slice share | 0.6% at virus power | 0.311% VDD, 0.293% VSS | `signoff-12` |
| static IR, top share | 1.8% at virus power | 1.245% VDD, 1.076% VSS | `signoff-12` |
| static IR, flat, 1.25 times the virus (envelope with the fill mix; SRAMs at the 1.0 GHz estimates, 86.5 mW) | within 3% of 0.7 V | 1.14% VDD, 1.29% VSS (maps: [VDD](runs/ir_vdd_envelope_release_2_1.png), [VSS](runs/ir_vss_envelope_release_2_1.png)) | `signoff-12` |
| slice power at the top | not under the slice's own measured power | top counts 65.000 mW, the slice measures 63.901 mW | `signoff-12` |
| SLVT share of all placed cells | at most 32% | 4.60% (slice 3.81%, top 6.47%) | `signoff-12` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.32% | `signoff-12` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-12` |
| DRC and LVS | clean | both levels clean | `signoff-12` |
| scan flush, capture and four-state runs | every chain, no mismatch, no unknown | all pass on both final layouts | `signoff-12` |
| bench checks seen failing | every check fails on a bad input | 22 fault copies fail as they should | `signoff-12` (`bench-faults`) |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-12` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 17 of 20 | `signoff-12` |
| cells | slice about 23,000, top 35,000 | slice 24,144, top 37,569 (logic); placed 36,859 and 62,813 | `signoff-12` |
| power on the virus window | reported | 330.1 mW (sign-off) | `signoff-12` |
| CI | about 20 minutes | 5 passed, 0 failed in 24 min 34 s, alone, at `d3ab498`: **missed** | `ci-16` |

What is closed: both levels pass every sign-off check at 1.000 ns from one
clean run, with 20 ps of setup and 5 ps of hold at each level in every mode,
and every limit is met. The credits bench fails each of its three cases on
Release 2.0's RTL and passes on Release 2.1's (`credits-1`), and its fault
copies (`make own-faults-credits`) fail as they should (`ci-16`).

What is open:

- Flat skew misses its aims at both corners. Its cause is a late leaf of the
  top's east tap (the fill's beat-delay registers behind a 207 um leaf net);
  a trial of `repair_clock_tree` was undone by the tool (`repair-3`).
- The mean insertion is not near Release 1.3's: the slice's clock tree came
  out one level deeper on the repaired RTL's placement. A partner's port
  registers follow the top's port-register mean, which the table gives
  (Integration, section Clock).
- CI takes longer than its 20-minute aim.
- No release run of Release 2.1 has been made.

The limits were copied from the specification's lock unchanged, and
nothing in them was seen to misstate the requirements. No item is open on
the sign-off command itself.

Weak, but not failing a check:

- A mutant in the grade's delivery logic survives the kept testbench:
  `delivery` stuck at 1 in `delivery & first_found` (`rtl/slice_return.v`
  line 114). The delivery bench's fault copy `delivery_unqualified` (`make
  own-tests-faults`) kills it. The kept testbench is locked, and the
  mutant check passes with it (slice 29 of 30, control 17 of 20,
  `signoff-12`).
- The other surviving mutants are at the top two round-robin starting
  points, which the interface leaves free; in the slice the leaf tag compare
  and the start gate, which `make leaf-tag` and `make start-gate` kill
  formally, and the reload of the buffered hit candidate, which changes only
  the fairness between buffered and fresh results
  ([runs/mutants.rst](runs/mutants.rst)).
- The top's group balance and hold buffer trim, and the slice's hold buffer
  trim, act on the flow's own extraction, which reads the clock tree
  differently from sign-off's parasitics: on Release 2.0's layouts the flat
  skew read 38.8 against 39.6 ps at SS and 27.0 against 32.0 ps at FF
  (`signoff-10`); the two were not compared on Release 2.1's.
- The fill runs' bank-duty figures assume a bank read 4 cycles before its
  line and 5 before its AR; with the miss CAM's third cycle the AR leaves a
  cycle later, so those figures are a cycle off at the AR's marks. No goal
  reads them.
- Scan capture leaves out the flops that SRAMs feed and the paths into the
  SRAMs, checks function and not delay, and asserts the reset in the top
  and the slices at once.
- The bench's fault copies cover every row of its checks but one: an
  unknown control output can only show in the four-state run.
- The pad size of 18 um is an assumption of the grid, and the SRAM powers
  are estimates, scaled with the clock.
- The placed proof of equivalence leaves out the scan path and the repair
  after stitching.
- Scripts of earlier metal-only changes stay in `eco/` outside the build
  and CI: `eco1` runs at `4de5adb` (Release 1.2) and `rehearsal` at
  `cd591bc` (on Release 1.3's top).

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels side by side; then the testbench in four states, the
clock-gate test, the leaf tag and start gate proofs with their fault
copies, the slice's flow through placement with its checks and an
equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks
must fail. It passed alone in 24 min 34 s at `d3ab498` (`ci-16`), from a
clean clone with an empty HOME.

`make signoff` builds the slice to GDS and signs it off, checks its power
at the top, builds the top and signs it off, and then runs the project's
own checks on both final layouts (`four-state`, `four-state-netlist`,
`scan-flush`, `scan-capture`, `flat-timing`, `flat-skew`, `vt-share`,
`flat-ir-power`, `flat-ir`, `targets-final`, `ndr-check`, each with its
fault inputs)
with `bench-faults` beside them. It runs outside CI; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `signoff run CONFIG --release` then makes a
release run against that record. The clean run of Release 2.1,
`signoff-12`, took 2 h 29 min on 15 cores, with the layout stages' results
given back by the tools for unchanged inputs. `make handoff` writes the
hand-off views of both levels (GDS, netlist, LEF, Liberty and SPEF at SS,
TT and FF, one SDC a mode) into `build/handoff` and reads them back. The
LEF, Liberty and SDC files of the release are committed in
[views/](views/README.rst), and each level's sign-off compares them with
the ones just built (`rebuilt`). `make flat-skew` lists every clock
sink's arrival, `make clock-spread` a level's own spread, and `make
timing-profile` the worst path classes and the failing endpoints by class at
the committed period, with hold at FF (`TIMING_PROFILE_COMPARE` adds other
periods). A metal-only change of this release is made with `make eco-route
ECO=NAME` and the targets that follow it ([eco/README.rst](eco/README.rst)). `make placed-picture-LEVEL` and `make routed-picture-LEVEL` draw the
small pictures of runs/. Other targets: `make bench`,
`make place-LEVEL`, `make route-LEVEL`, `make gds-LEVEL`, `make model` (the
Murphi models).

The project needs the installed `signoff` command (version 1.6d), which is its
sign-off: only SIGNOFF PASS counts. It also needs the ASAP7 kit and OpenROAD
flow scripts under `/opt/orfs`, OpenROAD, KLayout, Verilator, Python 3,
ImageMagick's `convert` (only for the placed pictures), and the
synthesis, layout, simulation and equivalence tools named in
[tools/](tools/README.rst), which gives their versions and which tool runs
each step. `make model` installs the Debian package `rumur` when it is
missing.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with
  floorplan, clocking, budgets, the power virus, the layout flow, the spare
  cells, the RTL freeze and the releases
- [doc/interface.rst](doc/interface.rst): ports, formats, credits, reset,
  registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): how a ray core instantiates the
  block, the start-up sequence, the scan test sequence, metal-only changes
  and the rule for `REVISION`
- [doc/design_review.rst](doc/design_review.rst): the review table
- [eco/README.rst](eco/README.rst): the metal-only change stage and its
  patches
- [model/README.rst](model/README.rst): the Murphi models
- [views/README.rst](views/README.rst): the hand-off views of the release
- [runs/](runs/README.md): the runs and their records
