# Runs

Each run is named in the table, and a record (`.rst`) is kept for each run that
decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
30 ps setup and 8 ps hold uncertainty. Placement runs report it with ideal
clocks, routed runs with the built tree on the flow's extraction, and
sign-off runs as the sign-off command reads it; hold is at FF where a run
names it. Area is the design area (cells and macros) of the level, the
slices counted as macros at the top, or the die where the row says so.

| Run | Commit | Level | Stage reached | WNS (ps) | TNS (ps) | Hold WNS (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| `synth-1` | before `84aeee5` | slice | synthesis, RAYS = 25, 28, 32 | | | | | | | [synth.rst](synth.rst) |
| `synth-2` | `84aeee5` | slice, top | synthesis, RAYS = 25 | -5 (estimate) | | | | | 11,630; 9,284 | [synth.rst](synth.rst) |
| `place-1` | before `c6e6780` | slice | detailed placement, RAYS = 32, 167.45 um core | -55.8 | | | | | 14,035 | [place.rst](place.rst) |
| `place-1` | before `c6e6780` | top | detailed placement | -1.9 | | | | | | [place.rst](place.rst) |
| `place-2` | `c6e6780` | slice | detailed placement, RAYS = 25, 160.92 um core | -3.7 | -3.7 | +1.6 | not routed | not routed | 13,030 | [place.rst](place.rst) |
| `place-2` | `c6e6780` | top | detailed placement | +32.1 | 0 | +17.9 | not routed | not routed | 118,627 | [place.rst](place.rst) |
| `bench-1` | before `84aeee5` | top | bench, RAYS = 32 | | | | | | | [bench.rst](bench.rst) |
| `bench-2` | `cde81bf` | top | sign-off bench check, 8 runs pass | | | | | | | [bench.rst](bench.rst) |
| `mutants-1` | `cde81bf` | top | sign-off mutants check, passed | | | | | | | [mutants.rst](mutants.rst) |
| `route-1` | `35d0d75` flow, `cde81bf` RTL | slice | sign-off, failed on unread inputs and record | +52.9 | 0 | +7.0 | none | 0 | 13,837 | [route.rst](route.rst) |
| `route-1` | `35d0d75` flow, `cde81bf` RTL | top | routed; slack, clocks and electrical checks, 5 slews over | +24.4 | 0 | +11.8 | none | not run | 120,139 | [route.rst](route.rst) |
| `route-2` | `67bbf0f` RTL | slice | sign-off with `--record`, all but record passed | +51.1 | 0 | +13.2 | none | 0 | 13,759 | [route.rst](route.rst) |
| `route-2` | `67bbf0f` RTL | top | global route failed after repair buffered 9,991 nets | -74.3 (estimate) | | -4.9 | 4% of die over | not routed | | [route.rst](route.rst) |
| `route-3` | `67bbf0f` RTL | top | sign-off, failed on structure, slews and IR drop | +28.0 | 0 | +10.6 | none | 0 | 119,603 | [route.rst](route.rst) |
| `route-4` | `67bbf0f` RTL | slice | whole sign-off of the `route-2` layout, SIGNOFF PASS | +51.1 | 0 | +13.2 | none | 0 | 13,759 | [route.rst](route.rst) |
| `own-1` | `67bbf0f` RTL | both | scan flush, SLVT share, flat timing (skew 111.9 ps at SS) | +46.2 (flat) | 0 | +8.6 (flat) | | | | [own-checks.rst](own-checks.rst) |
| `route-5` | `67bbf0f` RTL | top | denser grid; only power and ir checked: drop 2.52% VDD, 2.58% VSS | +2.9 (flow, extracted) | | +28.8 (flow) | none | not run | | [top-signoff.rst](top-signoff.rst) |
| `own-2` | `67bbf0f` RTL | both | flat static IR at 1.25 times virus power on the `route-5` grid: 1.45% VDD, 1.52% VSS | | | | | | | [flat-ir.rst](flat-ir.rst) |
| `route-6` | `67bbf0f` RTL | top | `route-5` grid with a hold-only ECO round; routed, not signed off | +2.7 (flow, extracted) | 0 | +14.2 (flow, FF) | none | 0 (router) | | [top-signoff.rst](top-signoff.rst) |
| `route-7` | `f724fc0` with the new outline | both | slice routed on the 52% outline; top stopped with 124 router violations (M6 spacing at the slice edges) | +35.7 (slice) | 0 | +30.2 SS, +14.1 FF (slice) | 2,921 tracks, within the adjustment | 0 (slice), 124 (top) | 13,877 (slice) | [closure.rst](closure.rst) |
| `route-8` | scratch build of `f724fc0` | top | slew experiments: wire limit, ECO variants, repair on the global routes, closed edge strips | -104.9 to +55.8 | | | | 0 to 3,181 | | [closure.rst](closure.rst) |
| `grid-1` to `grid-5` | `f724fc0` to working tree | top | M8 and M9 meshes with nine feed points a bump; sign-off power and ir: 0.771% VDD, 0.730% VSS (`grid-4`) | +62.7 (flow, `grid-3`) | | +13.1 (flow, FF) | 2,883 tracks | 0 (router) | | [grid.rst](grid.rst) |
| `clock-0`, `clock-1` | working tree | top | stock tree against the specified trunk and branches: flat skew 69.0 against 43.8 ps at SS at the tree stage | +54.3 (tree stage) | | +15.0 (tree stage) | | | | [closure.rst](closure.rst) |
| `route-9` | `20d27e2` | both | integrated top: new tree, grid, closed edge strips; no slew over 320 ps in the flow | +46.6 | 0 | +28.4 SS, +14.0 FF | 2,671 tracks, within the adjustment | 0 | | [closure.rst](closure.rst) |
| `bench-3` | `d396fed` | top | power virus that reads every bank in every cycle: bank duty 1.000, line toggle 1.000; mix compared by sign-off power | | | | | | | [bench.rst](bench.rst) |
| `mutants-3` | `d396fed` | both | top 28 of 30 and 20 of 20 in control, slice 29 of 30 and 18 of 20 | | | | | | | [mutants.rst](mutants.rst) |
| `handoff-1` | `route-6` layouts | both | hand-off views built and read back, both levels pass | | | | | | | [handoff.rst](handoff.rst) |
| `signoff-slice-2` | `5e749c1` | slice | whole sign-off of the `route-7` slice with the earlier virus: SIGNOFF PASS | +53.2 | 0 | +13.1 | none | 0 | 13,877 | [closure.rst](closure.rst) |
| `signoff-top-2` | `20d27e2` | top | whole sign-off of `route-9` with the earlier virus, killed for memory after 32 minutes; every check that ended passed but for two stale pending rows | | | | | | | [closure.rst](closure.rst) |
| `handoff-2` | `00a10ec` | both | hand-off views of the closing layouts built and read back, both levels pass | | | | | | | [handoff.rst](handoff.rst) |
| `signoff-3` | `00a10ec` | both | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: slice SIGNOFF PASS; top failed only the drop, 2.40% VSS | +54.5 (slice), +42.4 (top) | 0 | +12.0 (slice), +8.8 (top) | within the adjustment | 0 | 13,880 (slice) | [closure.rst](closure.rst) |
| `release-1` | `90ce2f5` | slice | `signoff run --release` on the slice of `signoff-3`: SIGNOFF PASS, record within 2% | +54.5 | 0 | +12.0 | | 0 | | [closure.rst](closure.rst) |
| `route-10` | `c910fcd` | top | spine M5 every 2.7 um and M7 every 5.4 um; sign-off power and ir read 0.837% VDD, 1.439% VSS, but with the slices at 0 mW | +6.1 (flow) | 0 | +9.4 (flow, FF) | 10,419 tracks, within the adjustment | 0 (router) | | [closure.rst](closure.rst) |
| `own-3` | `c910fcd` | both | flat IR 1.31% and 1.57%, flat timing (skew 65.5 ps at SS), scan flush, SLVT 2.74%, floorplan targets: all pass | +0.3 (flat) | 0 | +9.4 (flat, FF) | | | | [closure.rst](closure.rst) |
| `signoff-4` | `c910fcd` | top | whole run with `--record` on `route-10`: every check passed but levels (the build held only a partial slice run); ir counted the slices at 0 mW | +9.3 | 0 | +9.6 | within the adjustment | 0 | 157,931 (die) | [closure.rst](closure.rst) |
| `ir-10` | `675ca63` with the slice power given | top | power and ir of `route-10` with each slice at 56.445 mW: 1.071% VDD, 1.474% VSS, both pass | | | | | | | [closure.rst](closure.rst) |
| `route-11` | `5d51967` | top | ECO round takes 33 hold buffers off late paths and sizes gates for 25 ps; flat setup +25.6 ps | +27.4 (flow) | 0 | +9.4 (flow, FF) | within the adjustment | 0 (router) | | [closure.rst](closure.rst) |
| `signoff-5` | `5d51967` | both | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: SIGNOFF PASS at both levels, every project check passes | +54.5 (slice), +40.2 (top) | 0 | +12.0 (slice), +9.6 (top) | within the adjustment | 0 | 27,537 and 157,931 (die) | [closure.rst](closure.rst) |
| `handoff-3` | `9419816` | both | hand-off views of the `signoff-5` layouts built and read back, both levels pass; the five fault copies fail | | | | | | | [handoff.rst](handoff.rst) |
| `release-2` | `5d51967` layouts, record of `3f8df5b` | both | `signoff run --release` on each level: SIGNOFF PASS at both, record within tolerance | +54.5 (slice), +40.2 (top) | 0 | +12.0 (slice), +9.6 (top) | | 0 | | [closure.rst](closure.rst) |
| `signoff-6` | `a75159a` (Release 1.0) | both | `make signoff` and `make handoff` from a clean clone of the release: SIGNOFF PASS at both levels with the record compared, every figure repeated | +54.5 (slice), +40.2 (top) | 0 | +12.0 (slice), +9.6 (top) | within the adjustment | 0 | 27,537 and 157,931 (die) | [closure.rst](closure.rst) |
| `route-12` | `cf03df0` | both | spare cells at both levels, nine top chains, the top's slew driver resized in its ECO: every floorplan target met | +64.1 (slice), +27.8 (top), flow | 0 | +13.9 (slice), +14.1 (top), FF | within the adjustment | 0 (router) | | [release-1.1.rst](release-1.1.rst) |
| `probe-1` | `cf03df0` layouts | both | `signoff run --only` on `route-12`: structure, equivalence, gate-level runs, slack (shift with `scan_en` free), electrical and the rest pass with the spares; slice power 57.30 mW | +72.2 (slice) | 0 | +13.4 (slice) | | | | [release-1.1.rst](release-1.1.rst) |
| `capture-1` | `0026ba5` on `route-12` | both | scan load, one capture and unload: no mismatch at either level; the three fault copies fail | | | | | | | [release-1.1.rst](release-1.1.rst) |
| `fill-ir-1` | `dbc2553` on `route-12` | both | fill mix (R duty 0.333): flat drop under the virus's worst, over it at about 8,800 cells by up to 1.8 mV, so the power virus became the per-cell envelope (1.30% VDD, 1.42% VSS) | | | | | | | [release-1.1.rst](release-1.1.rst) |
| `ci-7` | `133c750` | both | `.ci/run` from a clean clone with an empty HOME: 5 passed, 0 failed in 17 min 37 s, beside `signoff-7` | | | | | | | [release-1.1.rst](release-1.1.rst) |
| `signoff-7` | `133c750` | both | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: SIGNOFF PASS at both levels, every project check passes (scan capture, slice power and the fill mix among them) | +72.2 (slice), +34.4 (top) | 0 | +13.4 (slice), +13.7 (top) | within the adjustment | 0 | 27,537 and 157,931 (die) | [release-1.1.rst](release-1.1.rst) |
| `release-3` | `133c750` layouts, record of `signoff-7` | both | `signoff run --release` on each level: SIGNOFF PASS at both, lock and record compared | +72.2 (slice), +34.4 (top) | 0 | +13.4 (slice), +13.7 (top) | | 0 | | [release-1.1.rst](release-1.1.rst) |
| `handoff-4` | `133c750` layouts | both | hand-off views of the `signoff-7` layouts built and read back, both levels pass; the five fault copies fail | | | | | | | [release-1.1.rst](release-1.1.rst) |
| `ci-8` | `1648425` (Release 1.1) | both | `.ci/run` from a clean clone with an empty HOME: 5 passed, 0 failed in 13 min 19 s | | | | | | | |
| `flat-skew-1` | after `c9f2401` | both | flat skew sink by sink on the `signoff-7` layouts and a rebuild of `5d51967`: the top's balance step gave the west group no delay stage, and the slices' data SRAMs became the latest sinks; spares at neither end | | | | | | | [flat-skew-1.rst](flat-skew-1.rst) |
| `release-4` | slice layouts of Release 1.1 and 1.2 | slice | `signoff run --release` in the working build: SIGNOFF PASS, lock and record (32 of 32) compared | +72.2 | 0 | +13.4 | | 0 | | [release-1.2.rst](release-1.2.rst) |
| `eco-1` | `f8d8628` | top | metal-only ECO on the rebuilt Release 1.1 top: 3 registers changed, 10 spares of the register port, 23 nets routed on M2 to M7 with every other net held; router, `check_drc`, wiring and antennas clean; proved equal to the patched netlist | +27.7 (flow) | 0 | +14.1 (FF, flow) | | 0 | | [eco-1.rst](eco-1.rst) |
| `ci-9` | `ade3b62` | both | `.ci/run` from a clean clone with an empty HOME, the ECO configuration's checks included: 5 passed, 0 failed in 21 min 51 s, beside `signoff-8` | | | | | | | [release-1.2.rst](release-1.2.rst) |
| `signoff-8` | `d93edb6` (slice built at `ade3b62`), own checks at `8771ca6` and `edb1afe` | slice, ECO top | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: SIGNOFF PASS for `traversal_slice` and `node_addresser_eco1`, Release 1.1 rebuilt byte for byte, ECO proved, masks V1 to V6 and M2 to M7 only; every project check passes on the ECO top | +72.2 (slice), +34.4 (ECO top) | 0 | +13.4 (slice), +13.7 (ECO top) | | 0 | 27,537 and 157,931 (die) | [release-1.2.rst](release-1.2.rst) |
| `handoff-5` | `8771ca6` on the `signoff-8` layouts | slice, ECO top | `make handoff handoff-faults TOP_LEVEL=node_addresser_eco1`: both levels read back, the five fault copies fail | | | | | | | [release-1.2.rst](release-1.2.rst) |
| `release-5` | `d93edb6` layouts, record of `signoff-8` | ECO top | `signoff run --release` on `node_addresser_eco1`: SIGNOFF PASS, 31 passed, lock and record (32 of 32) compared | +34.4 | 0 | +13.7 | | 0 | | [release-1.2.rst](release-1.2.rst) |
| `ci-10` | `edb1afe` | both | `.ci/run` from a clean clone with an empty HOME: 5 passed, 0 failed in 17 min 55 s, beside `release-5`, `checks-1` and the base top's release run | | | | | | | [release-1.2.rst](release-1.2.rst) |
| `checks-1` | `b56f80b` in the `signoff-8` clone | slice, ECO top | `make signoff-checks`: mask comparison (V1 to V6 and M2 to M7 only) and every project check on the ECO top pass, every fault copy fails | +21.6 (flat) | 0 | +9.9 (flat, FF) | | | | [release-1.2.rst](release-1.2.rst) |
| `release-6` | `b56f80b`, the Release 1.1 top's layout | top (Release 1.1) | `signoff run --release` on `node_addresser` with its settings in the shared file: SIGNOFF PASS, 30 passed, lock and record (32 of 32) compared | +34.4 | 0 | +13.7 | | 0 | | [release-1.2.rst](release-1.2.rst) |
| `ci-11` | `4de5adb` (Release 1.2) | both | `.ci/run` from a clean clone with an empty HOME, alone: 5 passed, 0 failed in 12 min 36 s | | | | | | | [release-1.2.rst](release-1.2.rst) |
| `rebuild-1.1` | `872fd9b` | both | Release 1.1 rebuilt in a clean clone: all six netlists, DEFs and GDS files equal to `signoff-7`'s hashes; its final DEF gives Release 1.2's pins (`make release-pins`) | +27.8 (top, flow) | 0 | +14.1 (top, flow, FF) | | 0 (router) | | [respin-1.rst](respin-1.rst) |
| `respin-1` | `7b099da` | both | both levels from synthesis with Release 1.2's pins, SRAM leaves fed near their pins and the top balanced on global routes; flat skew 63.4 ps (SS) and 42.4 ps (FF) on the flow's extraction; slice sign-off passed all but the record, top run stopped after 14 checks passed | +48.1 (slice, sign-off), +50.6 (top, flow) | 0 | +10.0 (slice, FF), +14.4 (top, flow, FF) | | 0 | 27,537 and 157,931 (die) | [respin-1.rst](respin-1.rst) |
| `bench-faults-1` | `1cdbe5a` | top | `make bench-faults`: 22 copies of the RTL or bench, each failing its runs with the expected messages; a link-up one cycle early survived before the credit check moved to cycle 18 | | | | | | | [tb/README.rst](../tb/README.rst) |
| `timing-profile-1` | `1cdbe5a` on the `respin-1` layouts | slice, top, flat | ten worst path classes a view at SS in func and capture, at 1.111 and 1.000 ns: worst at 1.000 ns -64.9 ps (slice and flat), -58.8 ps (top) | +33.9 (slice, flow's timer) | | | | | | [timing-profile.rst](timing-profile.rst) |
| `eco-trial-1`, `eco-replay-1`, `eco-rehearsal-1` | `cd591bc` scripts | slice, top | the reworked metal-only stage: ECO 1 replayed on the rebuilt Release 1.1 top on M2 and M3 with no place under a rule; `REVISION` 0x0000_0104 on the Release 1.3 top with 8 spares, 19 nets, 8 masks, proof passed | +52.2 (rehearsal, stage's extraction) | | +14.4 (FF) | | 0 (router, check_drc) | | [eco-rehearsal.rst](eco-rehearsal.rst) |
| `signoff-9` | `988b2f2` | both | `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean clone, in one piece: SIGNOFF PASS for `traversal_slice` (28 passed) and `node_addresser` (30 passed, frozen pins 4 of 4); every project check passes on the new layouts | +48.1 (slice), +61.4 (top), +46.1 (flat) | 0 | +10.0 (slice), +13.3 (top), +13.3 (flat, FF) | | 0 | 27,537 and 157,931 (die) | [release-1.3.rst](release-1.3.rst) |
| `rebuild-1.3` | `cd591bc` | both | both levels built in a clean clone: the six netlists, DEFs and GDS files equal to `signoff-9`'s | | | | | | | [release-1.3.rst](release-1.3.rst) |
| `handoff-6` | `988b2f2` on the `signoff-9` layouts | both | `make handoff handoff-faults`: both levels read back, the five fault copies fail | | | | | | | [release-1.3.rst](release-1.3.rst) |
| `release-7` | `988b2f2` layouts, record of `signoff-9` | slice | `signoff run --release`: SIGNOFF PASS, 29 passed, lock and record (32 of 32) compared | +48.1 | 0 | +10.0 | | 0 | | [release-1.3.rst](release-1.3.rst) |
| `ci-12` | `3bed114` | both | `.ci/run` from a clean clone with an empty HOME: 5 passed, 0 failed in 22 min 35 s, beside `release-7` and the own checks of `signoff-9` | | | | | | | [release-1.3.rst](release-1.3.rst) |
| `release-8` | `988b2f2` layouts, record of `signoff-9` | top | `signoff run --release`: SIGNOFF PASS, 31 passed, lock and record (32 of 32) compared | +61.4 | 0 | +13.3 | | 0 | | [release-1.3.rst](release-1.3.rst) |
| `clock-base` | `d6f3871` | both | the 1.000 ns grade from synthesis: 8 and 4,616 places under a clock rule, flat skew 66.5 and 49.6 ps (SS, FF) | +25.9 (flat) | 0 | +13.5 (flat, FF) | | 0 (router) | | [clock-1g.rst](clock-1g.rst) |
| `clock-ndr` | `963904f` | both | clock rule at the layer's own width: 0 and 55 places | +14.8 (flat) | 0 | +13.6 (flat, FF) | | 0 (router) | | [clock-1g.rst](clock-1g.rst) |
| `clock-skew-1` to `-3` | `7f60724` to `8ab6a12` | top | groups centred on the slices' ends, rule spacing repaired in the ECO stage: 0 and 6 places, flat skew 56.7 and 37.0 ps | +37.5 (flat) | 0 | +5.4 (flat, FF) | | 0 (router) | | [clock-1g.rst](clock-1g.rst) |
| `grade-trial-1` | `9fbb13b` | both | Release 1.3's RTL under the 1.000 ns constraints, routed | +39.9 (slice), +25.9 (top), +25.9 (flat) | 0 | +12.6 (slice), +13.5 (top, flat) | | 0 (router) | 13,905; 122,726 | [grade-trial.rst](grade-trial.rst) |
| `grade-trial-2` | `705f594` | both | the grade's three register stages, placed | +37.3 (slice), -7.1 (top) | -18.9 (top) | | | | 13,137; 121,698 | [grade-trial.rst](grade-trial.rst) |
| `grade-trial-3` | `284b009` | both | slice budgets from `grade-trial-2`, routed | +7.1 (slice), +24.8 (top) | 0 | +6.6 (slice), +7.5 (top) | | 0 (router) | | [grade-trial.rst](grade-trial.rst) |
| `grade-trial-4` | `9fb4e39` | both | west-end slice inputs at 73%, routed; profile: no failing endpoint in any view | +19.8 (slice), +30.4 (top), +5.8 (flat) | 0 | +13.5 (slice), +13.8 (top, flat) | | 0 (router) | 13,961; 122,730 | [grade-trial.rst](grade-trial.rst) |
| `first-pass-1` | `4579db4` | both | `make signoff SIGNOFF_FLAGS="--record -j 12"` from a clean clone: SIGNOFF PASS at both levels; build lost with its machine before its records were written, figures repeated by `first-pass-2` | +27.0 (slice), +11.8 (top), +7.1 (flat) | 0 | +11.7 (slice), +12.9 (top), +13.0 (flat, FF) | | 0 | 27,537 and 157,931 (die) | [first-pass.rst](first-pass.rst) |
| `first-pass-2` | `04fa2ac` | both | first full pass at 1.000 ns, the steps of `make signoff` with `--record` in a clean clone: SIGNOFF PASS for `traversal_slice` (28 passed) and `node_addresser` (30 passed, frozen 4 of 4); every own check passes but `ndr-check` at the top (2 places); flat skew 43.0 ps (SS), 50.2 ps (FF) | +27.0 (slice), +11.8 (top), +7.1 (flat) | 0 | +11.7 (slice), +12.9 (top), +13.0 (flat, FF) | | 0 | 27,537 and 157,931 (die) | [first-pass.rst](first-pass.rst) |
| `timing-profile-2` | `04fa2ac` on the `first-pass-2` layouts | slice, top, flat | `make timing-profile TIMING_PROFILE_RUN=first-pass-2`: no failing endpoint in any view or mode at SS, no hold miss at FF | +14.7 (slice), +13.3 (top), +7.1 (flat), layout tool's timer | 0 | +11.9 (slice), +13.0 (top, flat) | | | | [first-pass-profile.rst](first-pass-profile.rst) |
| `ci-13` | `6a47e1e` | both | `.ci/run` from a clean clone with an empty HOME, beside `first-pass-2`: failed in `check-targets-faults`, whose two long-chain copies expected Release 1.3's chain lengths | | | | | | | |
| `ci-14` | `5d8524b` | both | `.ci/run` from a clean clone with an empty HOME, alone: 5 passed, 0 failed in 13 min 40 s | | | | | | | |
| `closure-0` | `3049e4a` | top | the `first-pass-2` layouts built again (tools gave back their results), measured on the flow's extraction: 2,483 hold buffers put in by the ECO round, flat skew 42.6 and 45.7 ps (SS, FF), 2 places under the clock rule | +19.1 (flow) | 0 | +13.1 (flow, FF) | | 0 (router) | | [release-2.0.rst](release-2.0.rst) |
| `closure-1` | `1973a49` | top | AXI read registers beside their pins, hold buffer trim, strap keep-outs; routed: 360 hold buffers in the ECO round, flat skew 51.0 and 36.6 ps, no place under the clock rule | +50.2 (flow) | 0 | +10.8 (flow, FF) | | 0 (router) | | [release-2.0.rst](release-2.0.rst) |
| `closure-slack-1` | `1973a49` | top | `signoff run --only slack,electrical` on `closure-1`: 2 passed | +53.6 | 0 | +10.4 | | | | [release-2.0.rst](release-2.0.rst) |
| `closure-2` | `42ae06e` | top | group balance on the extracted wires (one stage on the east group); flat skew 38.8 and 27.0 ps, flat timing +35.9 and +10.8 ps on the flow's extraction | +51.4 (flow) | 0 | +10.8 (flow, FF) | | 0 (router) | | [release-2.0.rst](release-2.0.rst) |
| `closure-slack-2` | `42ae06e` | top | `signoff run --only slack,electrical` on `closure-2`: 2 passed | +52.5 | 0 | +10.4 | | | | [release-2.0.rst](release-2.0.rst) |
| `signoff-10` | `c9c4899` | both | `make signoff SIGNOFF_FLAGS=--record` from a clean clone: SIGNOFF PASS for `traversal_slice` (28 passed) and `node_addresser` (30 passed, frozen 4 of 4); every own check passes and every fault copy fails; flat skew 39.6 and 32.0 ps | +27.0 (slice), +52.5 (top), +43.9 (flat) | 0 | +11.7 (slice), +10.4 (top), +10.3 (flat, FF) | | 0 | 27,537 and 157,931 (die) | [release-2.0.rst](release-2.0.rst) |
| `timing-profile-3` | `c9c4899` on the `signoff-10` layouts | slice, top, flat | `make timing-profile TIMING_PROFILE_RUN=signoff-10`: no failing endpoint in any view or mode at SS, no hold miss at FF | +14.7 (slice), +51.5 (top), +43.9 (flat), layout tool's timer | 0 | +11.9 (slice), +10.3 (top, flat) | | | | [release-2.0-profile.rst](release-2.0-profile.rst) |
| `handoff-7` | `abc735c` on the `signoff-10` layouts | both | `make handoff` and `make handoff-faults`: both levels read back, the five broken views fail | | | | | | | [handoff.rst](handoff.rst) |
| `release-9` | `abc735c`, layouts and record of `signoff-10` | slice | `signoff run --release -j 12`: SIGNOFF PASS, 30 passed, lock, committed views (7 of 7) and record (32 of 32) compared | +27.0 | 0 | +11.7 | | 0 | | [release-2.0.rst](release-2.0.rst) |
| `release-10` | `abc735c`, layouts and record of `signoff-10` | top | `signoff run --release -j 12`: SIGNOFF PASS, 32 passed, lock, committed views (7 of 7) and record (32 of 32) compared | +52.5 | 0 | +10.4 | | 0 | | [release-2.0.rst](release-2.0.rst) |
| `ci-15` | `6219ae0` | both | `.ci/run` from a clean clone with an empty HOME, alone, at the release commit: 5 passed, 0 failed in 18 min 34 s | | | | | | | [release-2.0.rst](release-2.0.rst) |
| `credits-1` | `ab93a9c` | both | `make own-test-credits` on the RTL of `8037af6` (before the delivery-credit repair) and of `60c1138`: all three cases fail before (no node line within 200 cycles of the R beat; `CONTROL` bit 1 still 1 after 1,000 cycles; no AR for the second ray) and pass after, in 3 s together | | | | | | | [release-2.1.rst](release-2.1.rst) |
| `repair-0` | `8610899` | both | the repaired RTL laid out on every layer with the flow of Release 2.0 (synthesis 24,162 slice cells); flow timer slice +19.6 / +14.0 (FF), top +49.5 / +13.6; flat on the flow's extraction setup +42.2, hold +14.0, skew 44.7 and 41.8 ps, mean insertion 497.1 ps (SS); slice at 53.4% of its core (`make targets-final` missed) | +19.6 (slice, flow), +49.5 (top, flow) | 0 | +14.0 (slice, FF, flow) | | 0 (router) | 14,207 (slice) | [release-2.1.rst](release-2.1.rst) |
| `repair-slack-1`, `repair-slack-2` | `8610899` on `repair-0` | slice, top | `signoff run --only slack,electrical`: 2 passed at each level | +23.4 (slice), +41.7 (top) | 0 | +13.0 (slice), +12.9 (top) | | | | [release-2.1.rst](release-2.1.rst) |
| `power-11` | `8610899` on `repair-0` | slice | `signoff run --only power`: 64.817 mW at the virus load, over the 64.0 mW that the top counted for a slice | | | | | | | [release-2.1.rst](release-2.1.rst) |
| `ref-2.0` | `8037af6` | slice | Release 2.0's slice built again for comparison (tools gave back their results): tree latency 277.8 to 305.9 ps at CTS, depth 6 to 8, 860 tree buffers; 8,032 hold buffers, 1,226 of them from the repair on the global routes; final design area 13,960 um2 (`repair-0`: 306.1 to 324.8 ps, depth 7 to 8, 993 tree buffers, 10,741 and 3,372 hold buffers, 14,207 um2) | +19.8 (flow) | 0 | +13.5 (FF, flow) | | | 13,960 | [release-2.1.rst](release-2.1.rst) |
| `signoff-11` | `8ad22f9` | slice | `make signoff SIGNOFF_FLAGS=--record` from a clean clone, stopped by hand during the top's sign-off once `make targets-final` showed the slice at 53.4%: slice SIGNOFF PASS, 29 passed, slice power 64.817 mW against 65.000 mW | +23.4 | 0 | +13.0 | | 0 | | [release-2.1.rst](release-2.1.rst) |
| `repair-1` | `0083555` with the trim keeping 15 ps | slice | slice hold buffer trim on the extracted wires keeping 15 ps of hold at FF: 1,677 buffers out, 53.0% of the core | +19.6 (flow) | 0 | +13.2 (FF, flow) | | 0 (router) | 14,079 | [release-2.1.rst](release-2.1.rst) |
| `repair-2` | `0083555` | both | the trim keeping 10 ps: 3,718 buffers out, 52.3%; the top laid out again on the new slice views: flow timer +49.6 / +13.7; flat on the flow's extraction setup +42.0, hold +9.0, skew 75.4 and 68.7 ps (late east fill registers behind a 207 um leaf net), mean insertion 496.6 ps (SS) | +19.6 (slice, flow), +49.6 (top, flow) | 0 | +8.6 (slice, FF, flow) | | 0 (router) | 13,915 (slice) | [release-2.1.rst](release-2.1.rst) |
| `repair-3` | `0083555` with a trial step | top | `repair_clock_tree` in the top's ECO step ahead of the group balance: its one round was undone (skew 99.1 ps, hold -26.9 ps), layout unchanged; the step was not kept | | | | | | | [release-2.1.rst](release-2.1.rst) |
| `repair-slack-3` | `0083555` on `repair-2` | slice | `signoff run --only slack,electrical`: 2 passed | +26.5 | 0 | +6.9 | | | | [release-2.1.rst](release-2.1.rst) |
| `handoff-8` | `0083555` on the `repair-2` layouts | both | `make handoff` and `make handoff-faults`: both levels read back, the five broken views fail; the LEF, Liberty and SDC files committed in `views/` at `d3ab498` | | | | | | | [handoff.rst](handoff.rst) |
| `signoff-12` | `d3ab498` | both | `make signoff SIGNOFF_FLAGS=--record` from a clean clone, in one piece (148 min): SIGNOFF PASS for `traversal_slice` (29 passed, rebuilt 7 of 7) and `node_addresser` (31 passed, frozen 4 of 4, rebuilt 7 of 7); every own check passes and every fault copy fails; flat timing (sign-off parasitics) setup +49.7, hold +8.1; flat skew 75.1 and 69.8 ps; flat drop 1.14% VDD, 1.29% VSS at the grade's SRAM powers (86.5 mW) | +26.5 (slice), +58.8 (top) | 0 | +6.9 (slice), +12.7 (top) | | 0 | 27,537 and 157,931 (die) | [release-2.1.rst](release-2.1.rst) |
| `ci-16` | `d3ab498` | both | `.ci/run` from a clean clone with an empty HOME, alone after `signoff-12`: 5 passed, 0 failed in 24 min 34 s (over the 20-minute aim) | | | | | | | [release-2.1.rst](release-2.1.rst) |
