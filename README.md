# BVH node addresser

The node addresser is the block of a GPU ray core that walks each ray's
compressed 8-wide BVH. It takes hit masks from four box-test units, picks the
next child in near-to-far order, forms its 64-byte line address, reads the
line from a 64 KB four-bank node cache, fetches misses from the ray core's L1
over an AXI4 read port, and hands node lines back to the box-test units and
leaf requests to the primitive unit. It is built in ASAP7 as one hardened partition, the traversal slice (25 ray
slots), placed four times around the top logic, with 31 SRAM macros in all.
Release 2.1 is the 1.0 GHz grade, the product; Release 2.0 builds from
`6219ae0`, and Release 1.3, at 0.9 GHz, from its own commit.

![Routed top of Release 2.0: four slices around the spine](runs/node_addresser_routed_release_2_0.png)

The picture is the routed top of run `signoff-10` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

**Release 2.1** (1.000 ns) repairs the slices' delivery credits: a fill
delivery starved behind hits with few node-line credits, an invalidate could
hang on such a delivery, and an AXI error left a delivery credit in the top
(Specification, section Requests and credits; `make own-test-credits`, which
fails on Release 2.0's RTL). It is laid out anew on every layer and reads
`REVISION` 0x0000_0201. Its figures come from `signoff-12`, one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of `d3ab498`: SIGNOFF PASS for the
slice (29 passed) and the top (31 passed, frozen 4 of 4), every own check
passed ([runs/release-2.1.rst](runs/release-2.1.rst)). The table below
still gives Release 2.0's figures where the record names `signoff-10`;
Release 2.1's differ as follows:

- setup / hold: slice +26.5 / +6.9 ps, top +58.8 / +12.7 ps; flat +49.7 /
  +8.1 ps (sign-off parasitics).
- flat drop at the grade's SRAM powers (86.5 mW): 1.14% VDD, 1.29% VSS
  ([VDD](runs/ir_vdd_envelope_release_2_1.png),
  [VSS](runs/ir_vss_envelope_release_2_1.png)); top share 1.245% / 1.076%,
  slice 0.311% / 0.293%.
- port registers from their mean (bar 50 ps, now derived from the period):
  top 28.6 ps SS, 31.3 ps FF; slices 8.2 and 5.6 ps.
- hit line at edge 10 and 1.000 lines per slice per cycle on hits (bench),
  as in Release 2.0.
- slice utilization 52.32%, SLVT share 4.60%, sign-off power 330.1 mW.
- Open: flat skew 75.1 ps SS and 69.8 ps FF misses its aims (64.5 and 44.1
  ps; limit 100 ps met), and the mean insertion, 495.7 ps at SS, is 19.6 ps
  above Release 1.3's; the top's port-register mean moved from 438.8 to
  465.9 ps at SS, so partners clocked to it must follow. CI took 24 min 34 s
  (`ci-16`), over the 20-minute aim.
- Scripts of earlier metal-only changes stay in `eco/` outside the build
  and CI: `eco1` runs at `4de5adb` (Release 1.2) and `rehearsal` at
  `cd591bc` (on Release 1.3's top).

**Release 2.0** (1.000 ns, 1.0 GHz) is a drop-in for the ray core: the same
function, ports, pins, outline, macros, levels, clock, modes and port
prefixes as Release 1.3 (Specification, section Speed grade: 1.0 GHz), with
`REVISION` reading 0x0000_0200 and a miss's AR leaving one cycle later
(Integration, section Changes from Release 1.3). Its RTL is frozen at
`02041c5`. Its figures come from `signoff-10`, one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of `c9c4899`, which built both
levels to GDS, signed off each whole (SIGNOFF PASS, 28 and 30 passed) and
ran every own check, and from the release runs `release-9` and `release-10`
(`signoff run --release`, both levels) on the same layouts at `abc735c`,
which adds the committed hand-off views and the renewed record
([runs/release-2.0.rst](runs/release-2.0.rst)). `tb/pending` holds no row.

**Release 1.3** (0.9 GHz) builds and signs off from its own commit,
`649a56e` (records up to `6938726`;
[runs/release-1.3.rst](runs/release-1.3.rst)). Releases 1.0 (`a75159a`),
1.1 (`1648425`) and 1.2 (`4de5adb`) build from their own commits.

| Target (Release 2.0, 1.0 GHz) | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000; 4.0 x 10^9 lines a second for the block (4 slices at 1.000 ns) | `signoff-10` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-10` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-10` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-10` (bench) |
| `REVISION` | 0x0000_0200 | as specified | `signoff-10` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 28 passed; release run SIGNOFF PASS, 30 passed | `signoff-10`, `release-9` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS, 30 passed; release run SIGNOFF PASS, 32 passed | `signoff-10`, `release-10` |
| setup and hold at each level, func, capture and shift | at least 20 ps setup (SS) and 5 ps hold (FF) | slice +27.0 and +11.7 ps, top +52.5 and +10.4 ps (func and capture; shift +4,004.7 and +2,276.5 ps setup, same hold) | `signoff-10` |
| top ports, pins, pin order and outline | equal to Release 1.2's | equal (sign-off `frozen`, 4 of 4) | `signoff-10` |
| flat timing, both netlists, every mode | positive | setup +43.9 ps (SS), hold +10.3 ps (FF) | `signoff-10` |
| insertion delay, flat | at most 595 ps; mean near Release 1.3's 476.1 ps | 490.3 ps (SS), 308.1 ps (FF); mean 471.9 ps (SS), 292.5 ps (FF) | `signoff-10` |
| clock skew, flat | within 100 ps; aim 64.5 ps (SS) and 44.1 ps (FF) | 39.6 ps (SS), 32.0 ps (FF) | `signoff-10` |
| port registers about their level's mean | within 50 ps | top 13.4 ps (SS), 9.6 ps (FF); slices 17.3 and 11.4 ps | `signoff-10` |
| routed nets under a non-default rule | the rule's width and spacing everywhere | every place at both levels (`make ndr-check`) | `signoff-10` |
| static IR, slice share | 0.6% at virus power | 0.378% VDD, 0.351% VSS | `signoff-10` |
| static IR, top share | 1.8% at virus power | 1.209% VDD, 1.080% VSS | `signoff-10` |
| static IR, flat, 1.25 times the virus (envelope with the fill mix; SRAMs at the grade's estimates) | within 3% of 0.7 V | 1.06% VDD, 1.28% VSS (maps: [VDD](runs/ir_vdd_envelope_release_2_0.png), [VSS](runs/ir_vss_envelope_release_2_0.png)) | `signoff-10` |
| slice power at the top | not under the slice's own measured power | top counts 64.000 mW, the slice measures 63.250 mW | `signoff-10` |
| SLVT share of all placed cells | at most 32% | 2.88% (slice 1.33%, top 6.72%) | `signoff-10` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.49% | `signoff-10` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-10` |
| DRC and LVS | clean | both levels clean | `signoff-10` |
| scan flush, capture and four-state runs | every chain, no mismatch, no unknown | all pass on both final layouts | `signoff-10` |
| bench checks seen failing | every check fails on a bad input | 22 fault copies fail as they should | `signoff-10` (`bench-faults`) |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-10` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 17 of 20 | `signoff-10` |
| cells | slice about 23,000, top 35,000 | slice 24,065, top 37,732 (logic); placed 37,701 and 60,786 | `signoff-10` |
| power on the virus window | reported | 323.5 mW (sign-off) | `signoff-10` |
| CI | about 20 minutes | 5 passed, 0 failed in 18 min 34 s, alone, at the release commit `6219ae0` | `ci-15` |

What is closed: every item of the grade. Both levels pass every sign-off
check at 1.000 ns from one clean run and from the release runs, with 20 ps
of setup and 5 ps of hold at each level in every mode. The top's setup
margin, its routed clock rule and the flat skew at FF, open after the first
full pass, were closed in the layout alone
([runs/release-2.0.rst](runs/release-2.0.rst), section Closure):

- The AXI read registers are placed beside their pins, which keeps their
  clock gate's tree compact, and the top's ECO step trims hold buffers that
  the extracted wires no longer need. The top's setup went from +11.8 to
  +52.5 ps, and flat setup from +7.1 to +43.9 ps.
- The ECO's rule-spacing passes keep a rule net off supply shapes with a
  routing obstruction while it is routed again. `make ndr-check` passes at
  both levels.
- The top's ECO step balances its sink groups against the slices on the
  extracted wires. Flat skew went from 43.0 to 39.6 ps at SS and from 50.2
  to 32.0 ps at FF.

The limits were copied from the specification's lock unchanged, and
nothing in them was seen to misstate the requirements. No item is open on
the sign-off command itself.

Weak, but not failing a check:

- A mutant in the grade's new delivery logic survives the kept testbench:
  `delivery` stuck at 1 in `delivery & first_found` (`rtl/slice_return.v`
  line 114). The delivery bench's fault copy `delivery_unqualified` (`make
  own-tests-faults`) kills it. The kept testbench is locked, and the
  mutant check passes with it (slice 29 of 30, control 17 of 20).
- The other surviving mutants are Release 1.3's: at the top two
  round-robin starting points, which the interface leaves free; in the
  slice the leaf tag compare and the start gate, which `make leaf-tag` and
  `make start-gate` kill formally, and the reload of the buffered hit
  candidate, which changes only the fairness between buffered and fresh
  results ([runs/mutants.rst](runs/mutants.rst)).
- The top's group balance and hold buffer trim act on the flow's own
  extraction. On the same layouts sign-off's parasitics read the flat skew
  wider than the flow's (39.6 against 38.8 ps at SS, 32.0 against 27.0 ps
  at FF).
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

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels side by side; then the testbench in four states, the
clock-gate test, the leaf tag and start gate proofs with their fault
copies, the slice's flow through placement with its checks and an
equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks
must fail. It passed alone in 18 min 34 s at the release commit `6219ae0`
(`ci-15`), from a clean clone with an empty HOME.

`make signoff` builds the slice to GDS and signs it off, checks its power
at the top, builds the top and signs it off, and then runs the project's
own checks on both final layouts (`four-state`, `four-state-netlist`,
`scan-flush`, `scan-capture`, `flat-timing`, `flat-skew`, `vt-share`,
`flat-ir-power`, `flat-ir`, `targets-final`, `ndr-check`, each with its
fault inputs)
with `bench-faults` beside them. It runs outside CI; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `signoff run CONFIG --release` then makes a
release run against that record. The clean run of Release 2.0,
`signoff-10`, took 2 h 28 min on 15 cores, with the layout stages' results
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
