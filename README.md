# Trimline-RFC

Trimline-RFC is the reference-frame recompression engine of a video decoder chip. Deblocked 4x2 blocks of 8-bit samples are coded at a fixed 2:1 ratio into 32-bit words on their way to memory, and motion compensation reads them back through a tile buffer that decodes on the fly. The engine is eight hardened codec lanes (`rfc_lane`, each a compressor, a decompressor, two 256x64 staging SRAMs and two 128x64 tile-buffer SRAMs) in a row over a band of shared logic (`rfc_top`: deblocking distributor, write engine, tile manager, pixel merge, AHB-Lite register port, AXI4 256-bit read and write ports). It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed engine: eight lanes over the band (the top of commit c7f0d15, routed for release 1.1)](runs/rfc_top_routed.png)

Release 1.1 is commit b96e2c4 (section "Release 1.1"), and release 1.0 is commit 15ab416 (section "Release 1.0"). The design is **not signed off**. The lane and the ECO lane are SIGNOFF OPEN on the mutant bar only (`tool:` row). The top and the ECO top are SIGNOFF OPEN with 29 checks passing, open only on `levels`, which follows the lane's verdict; routing, LVS, DRC, setup, hold, clocks, IR and the record pass. Every own check passes, among them flat skew (78.9 ps at SS, 79.5 ps with the ECO lanes), flat setup (+17.4 ps at SS) and the lane port budgets in all eight contexts. One `make signoff` ran to its end on the release 1.1 layout at commit 22af0b9 and gave the same verdicts and figures, though its layout stages were current and did not run again (runs/signoff-run.rst, section "Sign-off script on the release 1.1 layout"). The RTL is frozen at commit 4ecd613.

From commit ef66037 the flow builds one layout from one commit: two builds from empty folders gave byte-equal databases at every stage of the lane and the ECO lane and of the top up to global route (runs/rebuild-1.2.rst). That flow leaves `optimize_mirroring` out and fixes every stage's thread count, so its layout is not release 1.1's, and the table below stays release 1.1's until the new layout's `make signoff` has ended. That run, from an empty folder, has run its lane steps (the lane and the ECO lane are SIGNOFF OPEN on the mutant row alone, as before) and its top reached global route with no overflow (setup +3.5 ps, hold +15.0 ps, flow figures). Its detailed route went from 14,889 markers to 5 in six passes, all five in the tile directory at the band's centre, and had not ended when the session's runs stopped, so the new top has no sign-off yet (runs/rebuild-1.2.rst, section "The make signoff of record").

## Targets and results

Every figure below comes from the release 1.1 layout (runs/signoff-run.rst, section "Release 1.1 layout"). The lane and the ECO lane are the databases of the release 1.1 run's lane-final step, from release 1.0's lane sources, signed off again at commit c03f1ed. The top and the ECO top were laid from the sources of commit c7f0d15 in a clean clone, with "top sign-off" and "ECO top sign-off" the runs of `signoff run` on them at commit c03f1ed, and "own checks" `make checks` on the same layouts. Figures before routing rest on estimated wire parasitics. Every figure that includes an SRAM path or the lanes' views rests on the SRAMs' typical-only Liberty and is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compress throughput | at least 7.9 blocks a cycle | 8.00 | bench `test=workload`, lane and top sign-off |
| decompress throughput | at least 7.9 blocks a cycle | 8.00 | same runs |
| tile-hit latency | at most 10 cycles | 9 | same runs |
| lane setup, 1.0 GHz | no negative slack | +138.5 ps at SS, +274.7 ps at FF (extracted; SRAM paths are estimates) | lane sign-off |
| lane hold | no negative slack | +11.2 ps at FF, +32.4 ps at SS | lane sign-off |
| lane clock insertion | at most 350 ps | 240.5 ps mean register arrival at SS (sign-off); 233.2 to 308.0 ps to every flop and SRAM at SS | lane sign-off; own checks |
| skew | at most 100 ps | lane 74.8 ps at SS to every flop and SRAM (own checks), 39.6 ps (sign-off); top's own registers 44.3 ps, port registers 17.3 ps (sign-off); flat from the top's clock pin 78.9 ps at SS in both modes, 50.5 ps at FF | lane and top sign-off; own checks |
| insertion from the top pin | at most 595 ps | 441.2 to 520.1 ps flat at SS to every flop and SRAM; 436.7 ps mean to the band's registers (sign-off) | own checks; top sign-off |
| lane static IR drop | at most 0.5% | 0.496% (worst rail; estimate: SRAM power from the typical-only views) | lane sign-off |
| top static IR drop | at most 2.5% | 1.65% VDD, 1.46% VSS at the 336 bump points, one grid via stack taken away at the router's last marker (estimate: the lanes' power from their views) | top sign-off |
| power | | 220.8 mW at TT on the workload, 202.9 mW of it in the lanes' views (estimate); 221.3 mW with the ECO lanes | top and ECO top sign-off |
| lane DRC and LVS | no violation | 0 and 0 | lane sign-off |
| top setup, 1.0 GHz | no negative slack | +7.7 ps at SS (both modes pass; shift +742.5 ps), +181.5 ps at FF; flat +17.4 ps at SS, +185.7 ps at FF | top sign-off; own checks (flat timing) |
| top hold | no negative slack | +31.1 ps at SS, +10.4 ps at FF; flat +24.4 ps at SS, +6.9 ps at FF (from `scan_in[1]` to chain 1's first flop, +10.9 ps between registers) | same; path read on the databases of the `make signoff` run at 22af0b9 |
| top routing | no overflow, no DRC | global route 0 overflow; router 1 marker after eleven passes, its via stack taken away by the repair stage; sign-off routing 0 markers, LVS 0 shorts, DRC 0 violations in the 216 sampled windows | runs/top-route-1.1.rst; top sign-off |
| slew and capacitance | the kit's limits | pass at SS, TT and FF in both modes; clock slew 54.6 ps at TT against 60 | top sign-off |
| lane port budgets in eight contexts | hold | all 8 contexts pass at SS and FF, with both lanes; closest the 10 ps input minimum at FF, 24.8 ps in lane 1's context (`tb_data[21]`) | own checks |
| SLVT share | at most 32% of cells | 7.89% of the cells of the top and eight lanes (7.86% with the ECO lanes) | own checks |
| lane cells | 26,000 planned | 14,241 at synthesis, 17,847 placed | lane sign-off |
| top cells | 14,000 planned | 24,714 at synthesis, 35,897 placed | top sign-off |
| lane outline | 1:2.5 at 54% | 58.050 x 145.260 um (8,432.3 um2) at 54.0% | lane sign-off |
| top die | | 535.410 x 191.430 um (102,493.5 um2) | top sign-off |
| lane scan | four chains, shift simulation | 707, 708, 707 and 708 flops, all pass | own checks |
| top scan | 17 chains, shift simulation | 2,025 to 2,029 flops in chains 0 to 15, 248 in chain 16, all pass | own checks |
| mutants | sign-off bars | top passes (27 of 30); lane **25 of 30, open** (8 more proved equivalent) | top and lane sign-off; runs/mutants.rst |
| coverage | 90% of lines and branches | top 99.9% and 99.2%, lane 100% and 97.9% | top and lane sign-off |
| ECO instances | under 2% of the lane's cells | 158 added, 53 removed: 1.18% (sign-off) | ECO lane sign-off; runs/lane-eco.rst |
| ECO lane | sign-off at the frozen limits | SIGNOFF OPEN, 29 checks pass, open on mutants (25 of 30); setup +139.1 ps, hold +11.3 ps; equivalent to the patched RTL | ECO lane sign-off |
| ECO top | sign-off at the frozen limits | SIGNOFF OPEN, 29 checks pass, open only on `levels` (the ECO lane's verdict); setup +7.7 ps, hold +10.4 ps; routing, LVS and DRC clean | ECO top sign-off |
| ECO own checks | as for the closed database | flat setup +17.0 ps at SS, hold +24.6 ps at SS and +7.0 ps at FF; flat skew 79.5 ps at SS (50.4 ps at FF); lane port budgets pass in all 8 contexts at SS and FF; lane scan 4 chains pass; top scan 17 chains (2,025 to 2,031 flops) pass | own checks on the ECO databases |
| reconstruction stage slack | at least 100 ps at SS | 408.1 ps closed, 324.4 ps ECO (estimates: SRAM read on the typical-only view; release 1.0's lane, whose sources the lane of this run shares) | `make eco-lane-slack`, runs/lane-eco.rst |

## Release 1.1

Release 1.1 is commit b96e2c4. Its layouts and records are those of the table above; the views were written by `make handoff` on the four database folders (manifests in runs/handoff-manifest-1.1.txt) and read back (doc/integration.rst, section "Hand-off views").

| configuration | sign-off | `signoff run --release` |
| --- | --- | --- |
| `rfc_lane` | SIGNOFF OPEN: 28 passed; open: mutants | SIGNOFF FAIL: 28 passed; failed: mutants |
| `rfc_lane_eco` | SIGNOFF OPEN: 29 passed; open: mutants | SIGNOFF FAIL: 29 passed; failed: mutants |
| `rfc_top` | SIGNOFF OPEN: 29 passed; open: levels | SIGNOFF FAIL: 29 passed; failed: levels |
| `rfc_top_eco` | SIGNOFF OPEN: 29 passed; open: levels | SIGNOFF FAIL: 29 passed; failed: levels |

The lanes' release runs were made on the same lane databases in the release 1.1 run, and the tops' on the release 1.1 layout at commit 22af0b9. The tops fail on `levels` alone, which follows the lanes' open mutant row. `make signoff` at commit 22af0b9 ran to its end on the same layout in 2 hours 10 minutes and ended with 9 steps passed and the four sign-offs failed, as SIGNOFF OPEN with the verdicts above; its layout steps found every stage current.

What changed since release 1.0 is listed below, under "Since release 1.0". Its open items are the lanes' mutant rows (`signoff/pending`), which keep every configuration from SIGNOFF PASS. The top's route ended at one marker, which the repair stage, the flow's scripted last step, cleared by taking one grid via stack away.

## Release 1.0

Release 1.0 is commit 15ab416, cut from one clean `make signoff` (layouts from the sources of commit 15efbc0, sign-off steps and hand-off views at commit 1171850; runs/signoff-run.rst, sections up to "Release 1.1 run").

| configuration | `make signoff` | `signoff run --release` |
| --- | --- | --- |
| `rfc_lane` | SIGNOFF OPEN: 28 passed; open: mutants | SIGNOFF FAIL: 28 passed; failed: mutants |
| `rfc_lane_eco` | SIGNOFF OPEN: 29 passed; open: mutants | SIGNOFF FAIL: 29 passed; failed: mutants |
| `rfc_top` | SIGNOFF OPEN: 27 passed; open: routing, lvs, levels | SIGNOFF FAIL: 27 passed; failed: routing, lvs, levels |
| `rfc_top_eco` | SIGNOFF OPEN: 27 passed; open: routing, lvs, levels | SIGNOFF FAIL: 27 passed; failed: routing, lvs, levels |

Its tops were open on 2 M3 routing markers and 1 LVS short at two grid via stacks, and its own checks failed on flat skew (105.3 ps at SS, 105.8 ps with the ECO lane, lane 6's clock pin 20 ps early).

Release 1.0 does not rebuild to its layout. A clean `make signoff` of commit 15ab416 on another machine of the same kind gave a top of 24,226 cells at synthesis and 35,256 placed, whose route ended at 66 markers after eleven passes, and its sign-off read SIGNOFF FAIL on DRC (2 M5 spacing markers), with 12 routing markers and 2 LVS shorts; its own checks gave a flat skew of 81.4 ps at SS. The top's synthesis was not repeatable then (runs/top-synth-order.rst). The lane's byte-for-byte rebuild held on one machine only: that rebuild gave 17,847 placed cells, 96,288 um of wire, setup +138.5 ps and hold +11.2 ps against release 1.0's 17,842 cells, 96,282 um, +138.8 ps and +10.3 ps, and the lane built on the project's machine for release 1.1 gives the second figures again.

## Since release 1.0

The changes of release 1.1, with the reasons for them:


- The top's synthesis sorts the module after each `splitnets` (runs/top-synth-order.rst), so the same sources give one netlist in every run: 24,714 top cells at synthesis against release 1.0's 24,226 (commit 7895bb7). A fifth run, in a fourth checkout, gave the same file.
- The clock tree's balance loop delays the eight lanes' clock pins as one group, by the same number of buffers each (commit c74f082), and a clock gate that keeps part of its registers moves to them before the band's taps are assigned (commit ea6873c). With both, the lane pins at CTS lie within 4.8 ps at SS (216.1 to 220.9 ps), against 34.2 ps on release 1.0's top (runs/top-after-release.rst).
- The repair stage's search for the supply stacks at the router's last markers takes a hit only on a stack's own vias, not on the strap's M7 to M8 via above three stacks, which hid the release's two routing markers and its LVS short (commit c74f082). Tried on a copy of release 1.0's routed database; the release 1.1 route left no marker, so the stage had no stack to take.
- The lane's and the ECO lane's mutant checks were run again with signoff 1.6d, last at commit c03f1ed on the release 1.1 layout's sources: the same 25 of 30 and the same survivors, so their `tool:` rows stay (runs/mutants.rst).
- The global route stage repairs hold a second time on the incremental route's own parasitics. Its first repair left one skid register at -1.5 ps of hold at FF once the changed nets were routed; on a copy, the second pass took the stage's hold from -9.3 to +15.0 ps (the flow's figure, with its extra 10 ps on the core inputs) and kept setup at +0.6 ps (commit 07717e9).
- The route of the top built from these sources (commit ea6873c) was stopped in its sixth pass at 1,425 markers. 1,250 of them lay in two columns of the tile directory at the band's centre, where the tree stage had cut each of the directory's 64 entry gates at the boundary between lanes 2 and 3 and put 128 gates, their trees and delay buffers at 90 to 99% cell density. A gate whose registers span less than a lane pitch is now cut by count only (commit a533657, kept in d8e9d08), and the directory's densest bin after the tree fell from 99% to 92% (runs/top-route-1.1.rst).
- The grid's M2 to M7 via stacks take two cuts across the M7 strap in place of seven, so their M3 pads cross four tracks, not fourteen (commit a533657). The router's last markers on both earlier tops lay against those pads under the lanes' first pins and at the east edge.
- The route writes its marker report after every pass (commit a533657).
- The tree's balance loop gives the lanes' pins no more delay buffers than fit below the target, at the lanes' own measured step (commit c7f0d15). A buffer ahead of a lane pin adds 24 to 31 ps, not the loop's nominal 22 ps, and the old rule's second buffer had put the lanes' registers 16.9 ps past the target and 11 ps past the band's mean, which cost flat setup and one lane input's budget at FF. The lane pins at CTS now lie at 216.1 to 218.7 ps at SS, and the band's tree is unchanged (runs/top-route-1.1.rst, section "Third attempt").
- Tried and not kept, with their figures in runs/top-route-1.1.rst: stacks left out under the lanes' pins (the static drop in the slice strip rose about fivefold), gates without trees (225 ps of clock slew at the tag registers against 60 ps), and gates put back after the tree (the balance target rose by 80 ps).

The top of commit d8e9d08 routed to no marker after ten passes (14,823 / 2,864 / 2,036 / 242 after the first four, against the release's 18,463 / 4,085 / 3,740 / 361), with the grid whole, but its flat setup (-6.9 ps) and one lane budget at FF missed. The top of commit c7f0d15, the third route attempt, gave 15,481 / 3,191 / 2,188 / 316 and ended after eleven passes at one marker, at the west end of lane 7's pin rows where every top so far left its last ones; the repair stage took the VDD stack there away (runs/top-route-1.1.rst). Its release bars are those of the table in section "Release 1.1".

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-candidate bench run, the four-state Icarus run, the activity build of the bench (SRAM enables and gated clock edges), the lane's flow through placement with the floorplan and scan check, and `signoff run --early` on both levels. `make help` lists the flow's stages.

Required tools, all on the project's machine: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 kit with the OpenROAD flow scripts' asap7 platform (`$FLOW_HOME`, `$PDK_ROOT`). From an empty build folder, the layout steps of `make signoff` at commit ef66037 took 41 minutes for the lane (12 threads) and 24 for the top up to global route, and the top's detailed route took most of the rest on 12 threads with up to 16.1 GB (runs/rebuild-1.2.rst). The route kept only 6 to 8 cores busy, so it ran no faster than on 8 threads. The sign-off steps after the layout took about 75 minutes in earlier runs. With every layout stage current it takes about two hours. `scripts/stage_hashes.sh` prints the SHA-256 of every stage's database, to compare a rebuild with the run record.

The make targets that rebuild each result: `make lane-final` (lane to GDS and views), `make top-final` (top on the lane's views), `make eco-lane` and `make eco-top` (the ECO lane and the top on its views), `make checks` (own checks), `make handoff` (views), and `make signoff` (all of these from a clean checkout, then the sign-off of the four configurations; it exits 1 unless all say SIGNOFF PASS and every own check passes). `signoff run signoff/NAME.toml --release` runs the release bars.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | the plan (specification, floorplan and clocking), the interface note, the design review and integration notes |
| `rtl/` | the RTL: `rfc_pkg.sv`, `lib/` (clock gate, synchronizers, SRAM wrappers), `lane/`, `top/`, `macros/` (model of `fakeram7_128x64`) |
| `model/`, `tb/` | the reference model and the top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with `flow/stage.sh` |
| `scripts/` | the project's own checks and the bench runners |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |
| `eco/` | the reconstruction point ECO's patches and scripts |

## Status

- The RTL is frozen at commit 4ecd613 (doc/plan.rst, section "RTL freeze"); the misses below call for no RTL change.
- The lane passes every sign-off check but the mutant bar. Two survivors hold a clock-gate enable open and enable an SRAM on idle commands; neither reaches a port, the command's analysis does not settle them on the lane, and its design check rejects a bench that looks inside. The testbench's activity build (a CI step) checks the lane's SRAM enables and gated clock edges and catches both. The row starts with `tool:`, so the lane and the ECO lane stay SIGNOFF OPEN, and their `--release` runs FAIL, for this reason alone.
- The top of commit c7f0d15 routes to one marker, which the repair stage clears by taking one grid via stack away, and every own check passes on it: flat skew 78.9 ps at SS, flat setup +17.4 ps, flat hold +6.9 ps at FF, and the lane port budgets in all eight contexts. Its release bars fail on `levels` alone.
- The top of release 1.1 did not rebuild byte for byte: `optimize_mirroring` flipped different cells from run to run, first on the live database and then, once moved to the next stage, on a database read from file (13,578 against 13,579 cells in two runs). From commit ef66037 the command is left out at both levels, at a cost of 1.2% of the top's global route wire and 0.2% of the lane's routed wire, and the two builds then agree byte for byte (runs/rebuild-1.2.rst). The top's route, repair, final and ECO stages were built once, so their repeatability is not shown.
- The post-route ECO stage (`make top-eco`) is not part of the release: the slew and flat hold misses it was written for now pass without it, and its route's later passes have not been run to the end.
- The reconstruction point ECO (doc/plan.rst, section "Reconstruction point ECO"; doc/interface.rst, `LANE_CFG[31]`) is two patches in `eco/` applied to a copy, a layout stage on the closed lane (`make eco-lane`) and the top finished again on the ECO lane's views (`make eco-top`). Filling at the middle of the interval raises the decoded error, since the encoder already rounds; the plan notes the figures.
- CI (`.ci/run` on a clean clone, with an empty HOME): 9 steps passed, 0 failed on commit c7f0d15, which holds every flow change of release 1.1, on bb5cece, which names the release, on 0cdbfad, the records of the `make signoff` run, and on ef66037, the flow without mirroring and with fixed thread counts; the commits after it change only documents. Earlier, CI passed on c83f1a4, 05f046d, c298d5f (release 1.0's records), 7895bb7 and 87ef175.
