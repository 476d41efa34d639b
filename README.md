# BVH node addresser

The node addresser is the block of a GPU ray core that walks each ray's
compressed 8-wide BVH. It takes hit masks from four box-test units, picks the
next child in near-to-far order, forms its 64-byte line address, reads the
line from a 64 KB four-bank node cache, fetches misses from the ray core's L1
over an AXI4 read port, and hands node lines back to the box-test units and
leaf requests to the primitive unit. It is built in ASAP7 as one hardened partition, the traversal slice (25 ray
slots), placed four times around the top logic, with 31 SRAM macros in all.
Main carries the 1.0 GHz grade (Release 2.0, in progress); Release 1.3, at
0.9 GHz, is the block delivered.

![Routed top of the 1.0 GHz grade: four slices around the spine](runs/node_addresser_routed_first_pass.png)

The picture is the routed top of run `first-pass-2` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

**Release 1.3** (0.9 GHz) is the product delivered. It builds and signs off
from its own commit, `649a56e` (records up to `6938726`): both levels
SIGNOFF PASS from one clean `make signoff` (`signoff-9`) and the release
runs `release-7` and `release-8` ([runs/release-1.3.rst](runs/release-1.3.rst)).
Releases 1.0 (`a75159a`), 1.1 (`1648425`) and 1.2 (`4de5adb`) build from
their own commits.

**Release 2.0, the 1.0 GHz grade, is in progress** on main: the same
function, ports, pins, outlines, macros, levels, clock, modes and port
prefixes at a 1.000 ns period (Specification, section Speed grade:
1.0 GHz), with `REVISION` reading 0x0000_0200. Its RTL is **frozen** in
commit `02041c5`: no file under `rtl/` changed after `705f594`, which
merged the last of the grade's three register stages (the leaf queue's
front register, the miss CAM's third stage, the delivery lookup with the
fill entry sent a cycle ahead). Its first full pass, `first-pass-2`,
built both levels to GDS at `04fa2ac` in a clean clone and gave SIGNOFF
PASS for `traversal_slice` (28 passed) and `node_addresser` (30 passed,
the top's pins and outline equal to Release 1.2's), with the sign-off
record renewed ([runs/first-pass.rst](runs/first-pass.rst)). That is not
yet a release: no `--release` run was made, and `tb/pending` lists what is
open. The commits after `04fa2ac` add a picture target to the Makefile,
bring two of CI's fault expectations to the grade's chain lengths, and
change records and documents; none of them is read by the layout or the
sign-off runs. Every figure below comes from `first-pass-2` unless its row
names another run.

| Target (1.0 GHz grade) | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `first-pass-2` (bench) |
| hit throughput, random banks | reported | 0.782 | `first-pass-2` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `first-pass-2` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `first-pass-2` (bench) |
| `REVISION` | 0x0000_0200 | as specified | `first-pass-2` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +27.0 ps (SS), hold +11.7 ps (FF) | `first-pass-2` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +11.8 ps (SS), hold +12.9 ps (FF) | `first-pass-2` |
| margins aimed at for the release | 20 ps setup, 5 ps hold at each level in every mode | slice met; top hold met, **top setup +11.8 ps, open** | `first-pass-2` |
| top ports, pins, pin order and outline | equal to Release 1.2's | equal (sign-off `frozen`, 4 of 4) | `first-pass-2` |
| flat timing, both netlists, every mode | positive | setup +7.1 ps (SS), hold +13.0 ps (FF) | `first-pass-2` |
| insertion delay, flat | at most 595 ps; mean near Release 1.3's 476.1 ps | 490.2 ps (SS), 322.9 ps (FF); mean 470.9 ps (SS) | `first-pass-2` |
| clock skew, flat | within 100 ps; aim 64.5 ps (SS) and 44.1 ps (FF) | 43.0 ps (SS); **50.2 ps (FF), over its aim** | `first-pass-2` |
| port registers about their level's mean | within 50 ps | top 23.6 ps (SS), 32.6 ps (FF); slices 17.3 and 11.4 ps | `first-pass-2` |
| routed nets under a non-default rule | the rule's width and spacing everywhere | slice: every place; **top: 2 places of one net beside a VSS strap on M4** (`make ndr-check`) | `first-pass-2` |
| static IR, slice share | 0.6% at virus power | 0.378% VDD, 0.351% VSS | `first-pass-2` |
| static IR, top share | 1.8% at virus power | 1.210% VDD, 1.081% VSS | `first-pass-2` |
| static IR, flat, 1.25 times the virus (envelope with the fill mix; SRAMs at the grade's estimates) | within 3% of 0.7 V | 1.05% VDD, 1.31% VSS (maps: [VDD](runs/ir_vdd_envelope_first_pass.png), [VSS](runs/ir_vss_envelope_first_pass.png)) | `first-pass-2` |
| slice power at the top | not under the slice's own measured power | top counts 64.000 mW, the slice measures 63.250 mW | `first-pass-2` |
| SLVT share of all placed cells | at most 32% | 2.80% (slice 1.33%, top 6.40%) | `first-pass-2` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.49% | `first-pass-2` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `first-pass-2` |
| DRC and LVS | clean | both levels clean | `first-pass-2` |
| scan flush, capture and four-state runs | every chain, no mismatch, no unknown | all pass on both final layouts | `first-pass-2` |
| bench checks seen failing | every check fails on a bad input | 22 fault copies fail as they should | `first-pass-2` (`bench-faults`) |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `first-pass-2` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 17 of 20 | `first-pass-2` |
| cells | slice about 23,000, top 35,000 | slice 24,065, top 37,732 (logic); 133,992 at all levels | `first-pass-2` |
| power on the virus window | reported | 323.3 mW (sign-off) | `first-pass-2` |
| CI | about 20 minutes | 5 passed, 0 failed in 13 min 40 s, alone | `ci-14` |

What is closed for the grade: its RTL (frozen), every sign-off check of
both levels at 1.000 ns on one commit, the top's pins and outline against
Release 1.2's, flat timing, the hold margins, the slice's setup margin,
insertion delay, port registers, the flat skew at SS, the drop at every
level and flat, the SLVT share, area and utilization, scan, the four-state
runs, the bench's fault copies, and CI.

Open, each a row of `tb/pending` with its reason:

- The top's setup margin: +11.8 ps at SS on `axi_rdata[453]` into
  `u_axi.rdata_q`, against the 20 ps aimed at.
- The flat skew at FF: 50.2 ps against the aim of 44.1 ps (within the
  100 ps limit).
- The top's routed clock rule: `make ndr-check` finds 2 places where the
  gated clock of `u_dispatch.done_slot[7]` lands its via stack on M4 beside
  a VSS strap, 0.030 um from it against the rule's 0.048 um. The flow's
  rule repair routes the net again, and the router, which keeps a rule's
  spacing to signal wires but not to supply straps, puts it back
  ([runs/first-pass.rst](runs/first-pass.rst), section Non-default rules).
- A surviving mutant in the grade's new delivery logic (`delivery` stuck at
  1 in `delivery & first_found`, `rtl/slice_return.v` line 114), which the
  kept testbench does not kill. The delivery bench's fault copy
  `delivery_unqualified` (`make own-tests-faults`) kills it; the kept
  testbench cannot change before the release.

The limits were copied from the specification's lock unchanged, and
nothing in them was seen to misstate the requirements. No item is open on
the sign-off command itself.

Weak, but not failing a check:

- The other surviving mutants are Release 1.3's: at the top two
  round-robin starting points, which the interface leaves free; in the
  slice the leaf tag compare and the start gate, which `make leaf-tag` and
  `make start-gate` kill formally, and the reload of the buffered hit
  candidate, which changes only the fairness between buffered and fresh
  results ([runs/mutants.rst](runs/mutants.rst)).
- The fill runs' bank-duty figures assume a bank read 4 cycles before its
  line and 5 before its AR; with the miss CAM's third cycle the AR leaves a
  cycle later, so those figures are a cycle off at the AR's marks. No goal
  reads them.
- `first-pass-1`, the same pass at `4579db4`, lost its build with its
  machine before its records were written; `first-pass-2` repeated the
  figures noted from it.
- The timing profile's timer reads the slice 12 ps worse and the top 1.5 ps
  better than sign-off, since it takes another reference register for the
  slice's port budgets ([runs/first-pass-profile.rst](runs/first-pass-profile.rst)).
- Scan capture leaves out the flops that SRAMs feed and the paths into the
  SRAMs, checks function and not delay, and asserts the reset in the top
  and the slices at once.
- The bench's fault copies cover every row of its checks but one: an
  unknown control output can only show in the four-state run.
- The pad size of 18 um is an assumption of the grid, and the SRAM powers
  are estimates, scaled with the clock.
- The placed proof of equivalence leaves out the scan path and the repair
  after stitching.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels side by side; then the testbench in four states, the
clock-gate test, the leaf tag and start gate proofs with their fault
copies, the slice's flow through placement with its checks and an
equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks
must fail. It passed alone in 13 min 40 s at `5d8524b` (`ci-14`), from a
clean clone with an empty HOME.

`make signoff` builds the slice to GDS and signs it off, checks its power
at the top, builds the top and signs it off, and then runs the project's
own checks on both final layouts (`four-state`, `four-state-netlist`,
`scan-flush`, `scan-capture`, `flat-timing`, `flat-skew`, `vt-share`,
`flat-ir-power`, `flat-ir`, `targets-final`, `ndr-check`, each with its
fault inputs)
with `bench-faults` beside them. It runs outside CI; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `signoff run CONFIG --release` then makes a
release run against that record. A clean run took 2 h 55 min on 15 cores
at Release 1.3 (`signoff-9`); the steps of `first-pass-2`, overlapped and
with the layout stages' results given back by the tools for unchanged
inputs, took 78 minutes. `make handoff` writes the hand-off views of both levels (GDS,
netlist, LEF, Liberty and SPEF at SS, TT and FF, one SDC a mode) into
`build/handoff` and reads them back. `make flat-skew` lists every clock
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
- [runs/](runs/README.md): the runs and their records
