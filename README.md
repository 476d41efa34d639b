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
as their abstracts, the spine with the crossbars across the middle. The
metal-only ECO of Release 1.2 leaves it as it is but for 23 nets in the
register port, west of the die's centre, shown below with the other routing
hidden (run `signoff-8`, `make eco1-picture`; 95 x 40 um, with a macro of the
top on the left).

![The ECO's nets in the register port](runs/node_addresser_eco1_change.png)

## Status

The block delivered is **Release 1.2**: the Release 1.1 slice, unchanged,
and the Release 1.1 top changed by a metal-only ECO (`node_addresser_eco1`)
so that ray starts are disabled after every reset until software writes
`CONTROL` bit 0, and a `REVISION` register at 0x008 reads 0x0000_0102. Both
are **signed off**. One `make signoff SIGNOFF_FLAGS=--record` from a clean
clone (run `signoff-8`, commit `d93edb6`) rebuilt both levels, found the
rebuilt Release 1.1 layouts equal to their hashes, made and proved the ECO,
and gave SIGNOFF PASS for `traversal_slice` and for `node_addresser_eco1`.
That make then stopped before the ECO top's own checks, because two makes
side by side raced on a content stamp (fixed in `8771ca6`); `make
signoff-checks` then ran the mask comparison and every project check on the
ECO top in the same clone and build (run `checks-1`, commit `b56f80b`), and
all passed. The release runs (`signoff run --release`) gave SIGNOFF PASS for
the slice (`release-4`) and the ECO top (`release-5`), with the lock and the
record compared, and `make handoff TOP_LEVEL=node_addresser_eco1` built and
read back the slice's and the ECO top's views (`handoff-5`). The commits
after `d93edb6` change only the make rules of the stamps, the hand-off, the
fill-mix runs and `signoff-checks`, and records and documents; no input of a
layout or of a sign-off run changed. The Release 1.1 top configuration
(`node_addresser`) stays, with `make signoff-base` to sign it off; its layout
is rebuilt byte for byte (`make release-1.1-check`), and a release run of it
with its settings now in `signoff/node_addresser.common.toml` gave SIGNOFF
PASS, 30 passed, lock and record compared (`release-6`, `b56f80b`), as
`signoff-7` and `release-3` had at Release 1.1. Releases
1.0 (`a75159a`) and 1.1 (`1648425`) build from their own commits. Every
figure below comes from `signoff-8` unless its row names another run; the
records are in [runs/](runs/README.md).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `signoff-8` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-8` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-8` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-8` (bench) |
| fill mix: cycles with an R beat | reported (limit one in three) | 0.333 | `signoff-8` (bench) |
| ray-start credits after reset | none before the `CONTROL` write; four in W + 3 to W + 6, or 136 to 139 for a write before cycle 133 | as specified in every run, after power-up and after the mid-traffic reset | `signoff-8` (bench) |
| `REVISION` | 0x0000_0102, writes ignored | as specified, in cycle 1 and after traffic | `signoff-8` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +72.2 ps (SS), hold +13.4 ps (FF) | `signoff-8`, `release-4` |
| ECO top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +34.4 ps (SS), hold +13.7 ps (FF) | `signoff-8`, `release-5` |
| metal-only rule | no cell added, removed, resized or moved; M1, base layers, clock tree, pins kept | 0, 0, 0, 0; every frozen item kept (the change's own V1 vias excepted on M1); 23 nets rerouted | `signoff-8` |
| masks changed by the ECO | V1 to V6 and M2 to M7 at most | V1 to V6 and M2 to M7 changed; M1, V0, V7 to V9, M8, M9 and every base layer unchanged | `signoff-8` (`eco1-masks`) |
| spares used | register port's groups first | 10 of the register port's 28 logic spares (4 inv, 4 nor2, 2 nand2); 266 of 276 spare cells free | `eco-1`, `signoff-8` |
| ECO netlist against the patched RTL | equal | proved register by register; the released netlist fails the same proof | `signoff-8` (`eco1-proof`) |
| flat timing, both netlists, every mode | not negative | setup +21.6 ps (SS), hold +9.9 ps (FF) | `signoff-8` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 506.8 ps (SS), 325.9 ps (FF) | `signoff-8` |
| clock skew, flat | within 100 ps | 82.5 ps (SS), 65.9 ps (FF); cause in [runs/flat-skew-1.rst](runs/flat-skew-1.rst) | `signoff-8`, `flat-skew-1` |
| port registers about their level's mean | within 55 ps | top 23.7 ps, slices 16.5 ps (SS) | `signoff-8` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | none over; worst top slew 279.3 ps (SS) | `signoff-8` |
| scan enable timed in shift | not negative | slice setup +4.70 ns, top +2.38 ns; hold in shift +13.7 ps (FF) | `signoff-8` |
| static IR, slice share | 0.6% at virus power | 0.320% VDD, 0.352% VSS | `signoff-8` |
| static IR, top share | 1.8% at virus power | 1.081% VDD, 1.222% VSS | `signoff-8` |
| static IR under the fill mix (sign-off command) | slice 0.6%, top 1.8% | slice 0.266% VDD, 0.263% VSS; ECO top 1.068% VDD, 0.882% VSS | `signoff-8` |
| static IR, flat, at 1.25 times the power virus (the worse of the virus and the fill mix at each cell; estimate) | within 3% of 0.7 V | 1.30% VDD, 1.42% VSS (maps: [VDD](runs/ir_vdd_envelope_eco1.png), [VSS](runs/ir_vss_envelope_eco1.png)) | `signoff-8` |
| fill mix against the virus, flat | reported | worst 0.63% VDD, 0.72% VSS, under the virus over the block and in the fill and AXI region, but above it at 4.0% of the cells by up to 1.73 mV | `signoff-8` |
| slice power at the top | the slice's own measured power | top counts 57.300 mW, the slice measures 57.300 mW | `signoff-8` |
| SLVT share of all placed cells | at most 32% | 2.94% (slice 2.45%, top 4.10%) | `signoff-8` |
| slice utilization, final | 52% (51.5% to 52.5%) | 52.2% | `signoff-8` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-8` |
| channels | at most 12 um | 6 to the edges, 10.248 between slices | `signoff-8` |
| DRC and LVS | clean | slice and ECO top clean | `signoff-8` |
| scan chains | top chains no longer than the slices' | slice 8 of at most 1,243; top 9 of at most 1,201 | `signoff-8` |
| scan flush through every chain | every pattern back | 8 slice and 41 top chains pass | `signoff-8` |
| scan capture, each flop against the netlist's function | no mismatch | none; slice 9,430 and ECO top 48,556 flops predicted, 513 and 2,022 behind SRAMs left out | `signoff-8` |
| four-state runs | no unknown control output after reset, every run passes | all nine on the patched RTL and on the final netlists | `signoff-8` |
| coverage | 90% of lines and branches | ECO top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-8` |
| mutants | 85% caught, 70% in control | ECO top 28 of 30, 20 of 20; slice 29 of 30, 18 of 20 | `signoff-8` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 37,001 (synthesis of the patched RTL, against which the ECO is proved; the layout keeps Release 1.1's cells) | `signoff-8` |
| power on the virus window | reported | 293.1 mW (sign-off, SRAMs counted twice); 211.1 mW flat, of it 77.8 mW SRAM estimates | `signoff-8` |
| CI | about 20 minutes | 12 min 36 s on 15 cores at the Release 1.2 commit; 17 min 55 s beside sign-off runs | `ci-11`, `ci-10` |

What is closed: every sign-off check of the slice and the ECO top, the
metal-only rule (no cell added, removed, resized or moved; only V1 to V6 and
M2 to M7 changed, by mask comparison), the proof of the ECO netlist against
the patched RTL's, the setup and hold margins aimed at (20 ps and 5 ps at
each level), the project's own checks on the ECO top (four-state runs on
RTL and netlists, scan flush, scan capture, flat timing, SLVT share, slice
power, flat IR under the virus, the fill mix and their envelope, floorplan
targets with the spares used), the hand-off views, and CI.

Open, as `signoff/pending` lists them: nothing. Open beyond the sign-off
command's checks: `make signoff` of the final rules has not run from a clean
checkout in one piece (it ran as `signoff-8` and `checks-1`, below).

What changed from Release 1.1, and why:

- `CONTROL` bit 0 (enable) resets to 0. The treelet table keeps its contents
  over a reset and is unknown after power-up, so with enable set by reset a
  ray could start from a stale descriptor and read arbitrary addresses.
  Ray-start credits now come three cycles after the `CONTROL` write that
  sets enable, and not before cycle 136. Software loads the table and then
  writes `CONTROL` = 0x1 after every reset
  ([doc/integration.rst](doc/integration.rst)).
- `REVISION` (0x008, read-only) reads 0x0000_0102. Every later metal-only
  change must change it.
- Both are one metal-only ECO on the top, as a change after tape-out would
  be made: the frozen RTL, testbench and flow stay as released, and the
  change is a set of patches (`eco/eco1`) that the ECO scripts apply to a
  copy. The equivalence checker finds the three registers whose next state
  changed, the script builds the change on the released nets, ten spare
  cells of the register port take it, and 23 nets are routed again with
  every other wire held. It costs the masks V1 to V6 and M2 to M7 of the
  top; the slice and every base layer, M1, M8, M9 and their vias are
  unchanged ([runs/eco-1.rst](runs/eco-1.rst)).
- The bench writes the enable after each reset and checks that no credit
  comes before it, that the first comes where the interface says, and that
  `REVISION` reads and ignores writes as specified.
- The project's own checks run on either top (`TOP_LEVEL`), and a four-state
  run of every bench run on the final netlists joined them.
- The flat skew rise of Release 1.1 was traced to the top's balance step
  ([runs/flat-skew-1.rst](runs/flat-skew-1.rst)); the ECO keeps the tree.

Weak, but not failing a check:

- The ECO routed its nets with every other net held as a special net, so the
  clock nets' double-spacing rule was not seen by the router. One new wire
  runs at the layer's own spacing, 0.032 um, beside `clock_root_out` on M6
  for a short stretch (`eco-1`). It is no DRC violation, and the coupling is
  extracted and timed. The method also rests on the router leaving special
  nets alone, which the DEF and mask comparisons check after the fact.
- Sign-off's `frozen` check counts a via's M1 enclosure as M1, so its M1
  item excepts the change's own nets (their new V1 vias). The GDS comparison
  shows the M1 mask unchanged.
- The patched testbench reads its cases from `build/eco1/src/tests/cases`,
  so the ECO configuration's bench needs `BUILD_DIR` to be `build`. Four of
  its new checks were never seen to fail on a bad input (the write
  acknowledge of `REVISION`, `STATUS` after a `REVISION` write, `CONTROL` at
  a byte address, the bench's own cycle-1 check), the acknowledge of a write
  raised in cycle 1 is not checked, and the mutant draw put no mutant on the
  new logic; bad-input copies of the RTL stand in for it (`eco-1`).
- CI took 21 min 51 s beside the busiest part of `signoff-8` (`ci-9`), over
  its 20-minute aim; alone it takes 12 min 36 s (`ci-11`).
- No clean checkout has run the whole of `make signoff` in one piece with
  the final rules: `signoff-8` stopped after both sign-off runs at the stamp
  race, and `checks-1` ran the rest, `make signoff-checks`, in its clone.
  The Release 1.1 top's own checks were not run again at this release
  (`release-6` ran the sign-off command's checks alone).
- Two slice mutants survive the sign-off command's mutant check, whose
  benches drive only the block's pins; `make start-gate` and `make leaf-tag`
  kill them formally (`runs/mutants.rst`). The ECO top's two survivors only
  move a round-robin starting point, which the interface leaves free.
- The scan capture test runs one pattern a level, so about three quarters of
  the flops sit behind a closed clock gate, reset paths are not captured, and
  SRAM-fed flops are left out.
- The pad size of 18 um is an assumption of the grid, and the SRAM powers are
  estimates, the same under both workloads.
- The placed proof of equivalence leaves out the scan path and the repair
  after stitching, and several cases of the interface's tables of meeting
  requests are exercised by no bench run; the tables say which.
- Flat clock skew stays at 82.5 ps (SS) and 65.9 ps (FF), within 100 ps. Its
  rise at Release 1.1 comes from the top's balance step, which a new full
  layout of the top would change ([runs/flat-skew-1.rst](runs/flat-skew-1.rst));
  the ECO keeps the tree.

## Building and testing

The test command, run by CI, is

    make ci

It applies the ECO's patches (`make eco1-src`) and runs the sign-off
command's lock, design, bench, coverage and mutant checks on both levels and
the ECO configuration's lock, design and bench checks, side by side; then the
testbench in four states, the clock-gate test, the leaf tag and start gate
proofs with their fault copies, the slice's flow through placement with its
checks and an equivalence proof of the placed netlist, the early sign-off
checks of both levels, and the fault inputs on which each of the project's
own checks must fail. It took 12 min 36 s on 15 cores at the Release 1.2
commit (`ci-11`).

`make signoff` builds the slice to GDS and signs it off, checks its power at
the top, rebuilds the Release 1.1 top and checks it against the hashes of
`eco/release-1.1.sha256`, makes the metal-only ECO of Release 1.2 on it
(`eco1-synth`, `eco1-patch`, `eco1-spares`, `eco1-route`, `eco1-gds`; see
[eco/README.rst](eco/README.rst)), proves it (`eco1-proof`), signs off
`signoff/node_addresser_eco1.toml`, and runs the project's own checks on the
ECO top (`TOP_LEVEL=node_addresser_eco1`: `four-state`,
`four-state-netlist`, `scan-flush`, `scan-capture`, `flat-timing`,
`vt-share`, `flat-ir-power`, `flat-ir`, `targets-final`, each with its fault
inputs) beside the mask comparison (`eco1-masks`). It runs outside CI;
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `signoff run
CONFIG --release` then makes a release run against that record. A clean run
takes about two and a half hours on 15 cores and 16 GB. `make signoff-base`
signs off the Release 1.1 top with the same checks. `make handoff
TOP_LEVEL=node_addresser_eco1` writes the hand-off views of the slice and
the ECO top (GDS, netlist, LEF, Liberty and SPEF at SS, TT and FF, one SDC a
mode) into `build/handoff_eco1` and reads them back; without `TOP_LEVEL` it
hands off Release 1.1. `make flat-skew` lists every clock sink's arrival.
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
  cells, the RTL freeze and the releases
- [doc/interface.rst](doc/interface.rst): ports, formats, credits, reset,
  registers, and the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): how a ray core instantiates the
  block, the start-up sequence, the scan test sequence and the rule for
  metal-only changes
- [doc/design_review.rst](doc/design_review.rst): the review table
- [eco/README.rst](eco/README.rst): the metal-only changes and their patches
- [model/README.rst](model/README.rst): the Murphi models
- [runs/](runs/README.md): the runs and their records
