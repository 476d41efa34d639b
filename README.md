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

The picture is the routed top of run `signoff-9` (`make
routed-picture-node_addresser`), without its supply meshes: the four slices
as their abstracts, the spine with the crossbars across the middle.

## Status

The block delivered is **Release 1.3**, an all-layer respin of Release 1.2
with the same function, pins and outline. Ray starts are disabled after
every reset until software writes `CONTROL` bit 0, and `REVISION` (0x008)
reads 0x0000_0103. Release 1.2 made that change as a metal-only ECO, and
it is now ordinary RTL. Both levels were laid out again from RTL, and both
are **signed off**.

One `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean clone of
`988b2f2` (run `signoff-9`) built both levels, gave SIGNOFF PASS for
`traversal_slice` and `node_addresser`, and passed every project check on
the new layouts. The slice's release run (`signoff run --release`) gave
SIGNOFF PASS, 29 passed, with the lock and the record compared
(`release-7`), and the top's SIGNOFF PASS, 31 passed, with the lock and
the record (32 of 32) compared (`release-8`, which ended after the
`Release 1.3` commit, `649a56e`). `make handoff handoff-faults` built and read back the views of both
levels, and its five fault copies failed as they should (`handoff-6`).

The commits after `988b2f2` change the metal-only ECO stage, which `make
signoff` does not run, the tools' make include and README, which the
synthesis stamp lists, and records and documents. A clean build at
`cd591bc` gave the same six netlists, DEFs and GDS files as `signoff-9`
(`rebuild-1.3`). Releases 1.0 (`a75159a`), 1.1 (`1648425`) and 1.2
(`4de5adb`) build from their own commits. Every figure below comes from
`signoff-9` unless its row names another run; the records are in
[runs/](runs/README.md).

| Target | Specification | Measured | Run |
|---|---|---|---|
| sustained hit throughput, each slice on its own bank | at least 0.99 lines per slice per cycle | 1.000 | `signoff-9` (bench) |
| hit throughput, random banks | reported | 0.782 | `signoff-9` (bench) |
| hit mask at the pin to the next node line | at most 12 cycles | 10 | `signoff-9` (bench) |
| virus: cycles in which the least busy bank reads its SRAMs | at least 0.95 | 1.000, every return bit turning every cycle | `signoff-9` (bench) |
| fill mix: cycles with an R beat | reported (limit one in three) | 0.333 | `signoff-9` (bench) |
| ray-start credits after reset | none before the `CONTROL` write; four in W + 3 to W + 6, or 136 to 139 for a write before cycle 133 | as specified in every run, after power-up and after the mid-traffic reset | `signoff-9` (bench) |
| `REVISION` | 0x0000_0103, writes ignored | as specified, in cycle 1 and after traffic | `signoff-9` (bench) |
| slice: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +48.1 ps (SS), hold +10.0 ps (FF) | `signoff-9`, `release-7` |
| top: every sign-off check | SIGNOFF PASS | SIGNOFF PASS; setup +61.4 ps (SS), hold +13.3 ps (FF) | `signoff-9`, `release-8` |
| top ports, pins, pin order and outline | equal to Release 1.2's | equal (sign-off `frozen`, 4 of 4, against `flow/node_addresser/release-1.2.pins.def`) | `signoff-9` |
| flat timing, both netlists, every mode | not negative | setup +46.1 ps (SS), hold +13.3 ps (FF) | `signoff-9` |
| insertion delay, block pin to any flop or SRAM, flat | at most 595 ps | 501.9 ps (SS), 313.8 ps (FF) | `signoff-9` |
| clock skew, flat | within 100 ps; aim 64.5 ps (SS) and 44.1 ps (FF), Release 1.0's | 66.6 ps (SS), 45.7 ps (FF); ends in [runs/release-1.3.rst](runs/release-1.3.rst) | `signoff-9` |
| slice's own clock spread, every flop and SRAM | reported | 38.5 ps (SS), 26.7 ps (FF), against 50.3 and 42.1 ps at Release 1.1 | `respin-1` |
| port registers about their level's mean | within 55 ps | top 24.0 ps, slices 16.1 ps (SS) | `signoff-9` |
| slew, capacitance and fanout | Liberty's and the SDC's limits | none over; worst top slew 244.2 ps (SS) | `signoff-9` |
| scan enable timed in shift | not negative | slice setup +4.68 ns, top +3.13 ns; hold in shift +10.0 ps (FF) | `signoff-9` |
| static IR, slice share | 0.6% at virus power | 0.367% VDD, 0.377% VSS | `signoff-9` |
| static IR, top share | 1.8% at virus power | 1.083% VDD, 0.970% VSS | `signoff-9` |
| static IR under the fill mix (sign-off command) | slice 0.6%, top 1.8% | slice 0.266% VDD, 0.263% VSS; top 1.068% VDD, 0.884% VSS | `signoff-9` |
| static IR, flat, at 1.25 times the power virus (the worse of the virus and the fill mix at each cell; estimate) | within 3% of 0.7 V | 1.06% VDD, 1.16% VSS (maps: [VDD](runs/ir_vdd_envelope_r13.png), [VSS](runs/ir_vss_envelope_r13.png)) | `signoff-9` |
| slice power at the top | not under the slice's own measured power | top counts 57.300 mW, the slice measures 56.564 mW | `signoff-9` |
| SLVT share of all placed cells | at most 32% | 1.80% (slice 1.05%, top 3.60%) | `signoff-9` |
| slice utilization, final | 52% (51.5% to 52.5%) | 51.9% | `signoff-9` |
| die area | slice 27,290 to 27,820 um2; top at most 160,100 um2 | 27,537 um2; 157,931 um2 | `signoff-9` |
| DRC and LVS | clean | both levels clean | `signoff-9` |
| scan chains | top chains no longer than the slices' | slice 8 of at most 1,243; top 9 of at most 1,201 | `signoff-9` |
| scan flush through every chain | every pattern back | 8 slice and 41 top chains pass | `signoff-9` |
| scan capture, each flop against the netlist's function | no mismatch, every clock gate captured open | none; slice 29 patterns, 220 of 220 gates open, every gated flop (8,367) captured through an open gate, 9,430 of 9,943 flops compared; top 103 patterns, 1,127 of 1,127 gates, every gated flop (39,770), 48,491 of 50,578 flops; reset asserted in 2 patterns a level (475 and 3,265 flops); 513 and 2,087 flops behind SRAMs left out | `signoff-9` |
| four-state runs | no unknown control output after reset, every run passes | all nine on the RTL and on the final netlists | `signoff-9` |
| bench checks seen failing | every check fails on a bad input | 22 fault copies fail as they should; the four-state row only in the four-state run | `signoff-9` (`bench-faults`) |
| coverage | 90% of lines and branches | top 100% lines, 99.7% branches; slice 100% and 100% | `signoff-9` |
| mutants | 85% caught, 70% in control | top 28 of 30, 20 of 20; slice 29 of 30, 18 of 20 | `signoff-9` |
| cells | slice about 23,000, top 17,000 (corrected to 35,000) | slice 23,563, top 37,133 | `signoff-9` |
| power on the virus window | reported | 291.2 mW (sign-off, SRAMs counted twice) | `signoff-9` |
| metal-only ECO stage, rehearsed | spares only, fewest masks, every rule's spacing | 8 register-port spares, 19 nets on M2 and M3, no place under a rule's spacing, 8 masks (V1 to V4, M2 to M5), router and DRC clean, proof passed | `eco-rehearsal-1` |
| CI | about 20 minutes | 5 passed, 0 failed in 22 min 35 s beside the release runs and own checks; not timed alone at this release | `ci-12` |

What is closed: every sign-off check of both levels, the top's ports, pins,
pin order and outline against Release 1.2's (the sign-off command's
`frozen` check on a DEF of that layout's outline, rows, macros and pins),
the setup and hold margins aimed at (20 ps and 5 ps at each level, in
every mode), flat timing, the project's own checks on both final layouts (four-state runs on RTL and
netlists, the bench's 22 fault copies, scan flush, scan capture with every
clock gate open once and the reset asserted, flat timing, flat skew, SLVT
share, slice power, flat IR under the virus, the fill mix and their
envelope, floorplan targets), the hand-off views, the ECO stage's
rehearsal, and CI's pass.

Open, as `signoff/pending` lists them: nothing. The limits were not
changed, and nothing in them was seen to misstate the requirements. Open
beyond the sign-off command's checks: the flat skew misses its aim of
Release 1.0's figures (66.6 against 64.5 ps at SS, 45.7 against 44.1 ps
at FF; below), and CI has not been timed alone at this release (22 min
35 s beside the release runs, `ci-12`).

What changed from Release 1.2, and why:

- The ECO's change is source now: `CONTROL` bit 0 resets to 0 and
  `REVISION` reads 0x0000_0103 (major 1, minor 3). The testbench reads its
  cases from `tests/cases` again, and `make` applies no ECO. How
  `REVISION` changes at a full-layer and at a metal-only release is stated
  in [doc/integration.rst](doc/integration.rst), section Revision.
- Both levels were laid out again from RTL at the same clock, outlines and
  limits. The top's floorplan places every signal pin from a DEF of
  Release 1.2's layout (`flow/node_addresser/release-1.2.pins.def`,
  written by `make release-pins` from the Release 1.1 top rebuilt byte for
  byte; its ECO kept the pins), and the sign-off run compares the final
  top with it ([runs/respin-1.rst](runs/respin-1.rst)).
- The top's balance step reads its groups' arrivals on global routes, not
  on the placement's estimate, and keeps a delay stage only where it
  brings the group nearer the target. Release 1.1's half-stage rule on the
  estimate had left the west group early
  ([runs/flat-skew-1.rst](runs/flat-skew-1.rst)).
- Each SRAM's clock leaf is now fed from the parent net driven nearest its
  pin. The slice's data SRAMs were fed from up to 126.6 um away and were
  its latest sinks. The slice's own spread fell from 50.3 to 38.5 ps (SS)
  and from 42.1 to 26.7 ps (FF) (`make clock-spread`, `respin-1`).
- Every bench check has been seen failing on a bad input (`make
  bench-faults`, 22 copies, among them the enable's reset value, the
  `REVISION` decode and value, the write acknowledge of `REVISION`,
  `STATUS` after a `REVISION` write, `CONTROL` at a byte address and the
  bench's own cycle-1 access). The register master checks every
  acknowledge, a write raised in cycle 1 included. A surviving mutant, a
  link-up one cycle early, showed the bench allowing a block credit in
  cycle 17 where the interface says 18; it fails now
  ([tb/README.rst](tb/README.rst)).
- Scan capture runs many patterns a level until every clock gate has been
  captured open, and captures the reset asserted
  ([runs/release-1.3.rst](runs/release-1.3.rst)).
- The metal-only ECO stage takes its start, name and patches as
  parameters, keeps every non-default rule's spacing and checks it, and
  routes on M2 and M3 first; it was rehearsed on this release's top with
  `REVISION` 0x0000_0104, not released ([runs/eco-rehearsal.rst](runs/eco-rehearsal.rst)).
- A timing profile at a 1.000 ns period lists the worst path classes of
  each level and flat, and what would close each
  ([runs/timing-profile.rst](runs/timing-profile.rst)).

Weak, but not failing a check:

- The flat skew misses the aim of Release 1.0's figures by 2.1 ps (SS) and
  1.6 ps (FF): 66.6 and 45.7 ps, within the 100 ps limit. The early end is
  the top's east group, the flops of slot 0 of the miss queue of bank 3
  (435.3 ps at SS), whose group kept no delay stage: the trial stage moved
  it 23.9 ps, 12.3 ps past the target, against 11.6 ps early without it.
  The late end is the slices' own latest leaf, the `g_ray[18]` and
  `g_ray[19]` group flops of each copy (501.9 ps). A delay stage is coarser
  than the miss, and the balance step aims the groups' means, not their
  ends ([runs/release-1.3.rst](runs/release-1.3.rst)).
- The routed clock nets do not keep their non-default rules' double
  spacing everywhere. A measurement with the ECO stage's spacing
  procedures, from a scratch script that is not part of the project,
  found wire of `clock_trunk` nets at the layer's own spacing in 1,368
  places on M6 (0.032 um against 0.064 um), and of the tree builder's
  root rule in some 2,168 places, nearly all on M2. The deck has no such rule, so DRC
  passes, and the coupling is extracted and timed; no project check
  covers it.
- The metal-only ECO stage reroutes the whole old wire of a net that gains
  or loses a pin, so an ECO still costs the masks of every layer that such
  wire used (the rehearsal's 8, of which V3 to V5 and M4 and M5 only by
  removed wire). Its retry rounds ran only on the slice, and the rehearsal
  had no sign-off run and no testbench patch (`eco-rehearsal-1`).
- `make signoff` ran at `988b2f2`. The commits after it change the ECO
  stage, which it does not run, and the tools' make include and README,
  which the synthesis stamp lists; a clean build at `cd591bc` gave the same
  six netlists, DEFs and GDS files (`rebuild-1.3`).
- Five mutants survive the sign-off command's draws, the same as at
  Release 1.2: two at the top move a round-robin starting point, which the
  interface leaves free; in the slice the leaf tag compare and the start
  gate, which `make leaf-tag` and `make start-gate` kill formally, and the
  reload of the buffered hit candidate, which changes only the fairness
  between buffered and fresh results ([runs/mutants.rst](runs/mutants.rst)).
- Scan capture leaves out the flops that SRAMs feed (513 in the slice,
  2,087 at the top) and the paths into the SRAMs, checks function and not
  delay, and asserts the reset in the top and the slices at once.
- The bench's fault copies cover every row of its checks but one: an
  unknown control output can only show in the four-state run, which the
  two-state copies do not run. Not every single check of a row has a copy
  of its own.
- The timing profile's figures come from the layout tool's timer, which
  reads paths inside the slice 3 to 7 ps worse than sign-off's, and takes
  another reference register for the slice's port budgets
  ([runs/timing-profile.rst](runs/timing-profile.rst)).
- The slice's hold margin at FF is 10.0 ps (13.4 ps at Release 1.2), over
  the 5 ps aimed at.
- The pad size of 18 um is an assumption of the grid, and the SRAM powers
  are estimates, the same under both workloads.
- The placed proof of equivalence leaves out the scan path and the repair
  after stitching, and several cases of the interface's tables of meeting
  requests are exercised by no bench run; the tables say which.

## Building and testing

The test command, run by CI, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels side by side; then the testbench in four states, the
clock-gate test, the leaf tag and start gate proofs with their fault
copies, the slice's flow through placement with its checks and an
equivalence proof of the placed netlist, the early sign-off checks of both
levels, and the fault inputs on which each of the project's own checks
must fail. It passed in 22 min 35 s at `3bed114`, beside the release runs
and the own checks (`ci-12`); alone it took 12 min 36 s at Release 1.2
(`ci-11`).

`make signoff` builds the slice to GDS and signs it off, checks its power
at the top, builds the top and signs it off, and then runs the project's
own checks on both final layouts (`four-state`, `four-state-netlist`,
`scan-flush`, `scan-capture`, `flat-timing`, `flat-skew`, `vt-share`,
`flat-ir-power`, `flat-ir`, `targets-final`, `ndr-check`, each with its
fault inputs)
with `bench-faults` beside them. It runs outside CI; `SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `signoff run CONFIG --release` then makes a
release run against that record. A clean run took 2 h 55 min on 15 cores
(`signoff-9`). `make handoff` writes the hand-off views of both levels (GDS,
netlist, LEF, Liberty and SPEF at SS, TT and FF, one SDC a mode) into
`build/handoff` and reads them back. `make flat-skew` lists every clock
sink's arrival, `make clock-spread` a level's own spread, and `make
timing-profile` the worst path classes and the failing endpoints by class at
the committed period, with hold at FF (`TIMING_PROFILE_COMPARE` adds other
periods). A metal-only change of this release is made with `make eco-route
ECO=NAME` and the targets that follow it ([eco/README.rst](eco/README.rst)). Other targets: `make bench`,
`make place-LEVEL`, `make route-LEVEL`, `make gds-LEVEL`, `make model` (the
Murphi models).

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
  block, the start-up sequence, the scan test sequence, metal-only changes
  and the rule for `REVISION`
- [doc/design_review.rst](doc/design_review.rst): the review table
- [eco/README.rst](eco/README.rst): the metal-only change stage and its
  patches
- [model/README.rst](model/README.rst): the Murphi models
- [runs/](runs/README.md): the runs and their records
