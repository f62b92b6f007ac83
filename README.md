# Trimline-RFC

Trimline-RFC is the reference-frame recompression engine of a video decoder chip. Deblocked 4x2 blocks of 8-bit samples are coded at a fixed 2:1 ratio into 32-bit words on their way to memory, and motion compensation reads them back through a tile buffer that decodes on the fly. The engine is eight hardened codec lanes (`rfc_lane`, each a compressor, a decompressor, two 256x64 staging SRAMs and two 128x64 tile-buffer SRAMs) in a row over a band of shared logic (`rfc_top`: deblocking distributor, write engine, tile manager, pixel merge, AHB-Lite register port, AXI4 256-bit read and write ports). It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed engine: eight lanes over the band (top of commit c492084, record "Crowded corners spread, repaired by flavour swaps")](runs/rfc_top_routed.png)

The design is **not signed off**, and release 1.0 has not been cut. The lane passes every sign-off check but the mutant bar (SIGNOFF OPEN), whose two decisive survivors only an internal check can see, which the command's bench rules bar; the project's activity build stands in and catches them. A clean `make signoff` (commit 84e2211, resumed at 15efbc0) has rebuilt the lane byte for byte and signed off the lane and the ECO lane (both OPEN on the mutant bar only), but its top route was stopped twice by the kernel's out-of-memory handler; its third start routed the top (39 markers, setup +9.5 ps at SS, hold +8.1 ps at FF after repair), and the top's final stage and sign-offs had not run when this was written (runs/signoff-run.rst). Until it finishes, the top's sign-off figures are those of the top of record (commit c492084): setup and hold met at both corners and in both modes, IR, clocks, power and the bench, and SIGNOFF OPEN on the unfinished south-east corner of its route (66 rule markers and 47 shorts, 2 DRC markers, 4 LVS shorts), 8 pins over the slew limit and the lane's verdict. The current flow's route clears that corner: 120 markers after the fourth pass against 798, and 39 from the eighth, all M3 signal wires against the pads of the grid's via stacks, which the repair stage now removes. The reconstruction point ECO is laid into the lane (1.08% of its cells changed) and its sign-off is open on the same mutant bar only. The RTL is frozen at commit 4ecd613.

## Targets and results

Each figure names the commit of the sources and the run it comes from. Figures from the flow before routing rest on estimated wire parasitics; every figure that includes an SRAM path or the lanes' views rests on the SRAMs' typical-only Liberty and is an estimate. "Top sign-off" is `signoff run signoff/rfc_top.toml -j 8 --record` on the top of commit c492084 (lane of commit de7b2e5), and the own checks are `make checks` on the same layouts (record runs/top-gds.rst, "Crowded corners spread, repaired by flavour swaps").

| target | specification | measured | source |
| --- | --- | --- | --- |
| compress throughput | at least 7.9 blocks a cycle | 8.00 | bench `test=workload`, top sign-off |
| decompress throughput | at least 7.9 blocks a cycle | 8.00 | same run |
| tile-hit latency | at most 10 cycles | 9 | same run |
| lane setup, 1.0 GHz | no negative slack | +138.8 ps at SS, +272.7 ps at FF (extracted; SRAM paths are estimates) | lane sign-off on the flow of commit de7b2e5, runs/lane-clock-budgets.rst; the clean run at commit 84e2211 rebuilt the same lane and read the same slack |
| lane hold | no negative slack | +10.3 ps at FF, +32.7 ps at SS | same lane run |
| lane clock insertion | at most 350 ps | 243 ps at SS (sign-off); 234.7 to 308.3 ps to every flop and SRAM at SS, own script | same lane run; scripts/clock_tree_check.tcl |
| skew | at most 100 ps | lane 73.6 ps at SS to every flop and SRAM (own script); top 56.4 ps, port registers 29.3 ps (sign-off); flat from the top's clock pin 99.7 ps at SS and 66.8 ps at FF in both modes | lane run; top sign-off; scripts/clock_tree_check.tcl |
| insertion from the top pin | at most 595 ps | 447.8 to 547.5 ps flat at SS, own script; 444.8 ps to the band's registers (sign-off) | same |
| lane static IR drop | at most 0.5% | 0.496% (estimate: SRAM power from the typical-only views) | lane run |
| top static IR drop | at most 2.5% | 1.65% VDD, 1.46% VSS at the 336 bump points (estimate: the lanes' power from their views) | top sign-off |
| power | | 220.8 mW at TT on the workload, 202.9 mW of it in the lanes' views (estimate) | top sign-off |
| lane DRC | no violation | 0 | lane run |
| top setup, 1.0 GHz | no negative slack | +9.4 ps at SS (both modes); flat +9.4 ps at SS | top sign-off; scripts/flat_timing.tcl |
| top hold | no negative slack | +8.4 ps at SS, +8.7 ps at FF; flat **-0.3 ps at SS** on one endpoint (`scan_in[4]` into a scan input), +7.3 ps at FF | same |
| top routing | no overflow, no DRC | top of record: global route 0 overflow; detailed route 85 router markers after eleven passes; sign-off **66 rule markers and 47 shorts**, 61 of the router's 85 at the south-east corner; **2 DRC markers** (M4 spacing, same corner) in the 216 sampled windows; **4 LVS shorts**. Current flow: 0 overflow; router markers 18,463, 4,085, 3,740, 361, 120, then **39** from the eighth pass (M3 wires against the grid's via-stack pads); not yet signed off | top sign-off, runs/top-gds.rst; clean run at commit 84e2211, runs/signoff-run.rst |
| slew and capacitance | the kit's limits | **8 pins over the slew limit at SS** (up to 0.41 ns against 0.32), 2 at TT, 1 at FF; capacitance passes | top sign-off |
| lane port budgets in eight contexts | hold | all 8 contexts pass at SS and FF | scripts/lane_budgets.tcl |
| SLVT share | at most 32% of cells | 7.69% of the cells of the top and eight lanes | scripts/slvt_share.tcl |
| lane cells | 26,000 planned | 14,241 at synthesis, 17,842 placed | lane run |
| top cells | 14,000 planned | 24,226 at synthesis, 40,295 placed | top sign-off |
| lane outline | 1:2.5 at 54% | 58.050 x 145.260 um (8,432.3 um2) at 54.0% | lane sign-off |
| top die | | 535.410 x 191.430 um (102,493.5 um2) | top sign-off |
| lane scan | four chains, shift simulation | 707, 708, 707 and 708 flops, all pass | scripts/scan_shift.sh on the lane's final netlist |
| top scan | 17 chains, shift simulation | 2,025 to 2,029 flops in chains 0 to 15, 248 in chain 16, all pass | scripts/scan_shift.sh on the final netlists |
| mutants | sign-off bars | top passes (27 of 30, 15 of 20); lane **25 of 30, open** (the activity build, an own check, 27 of 30 and 19 of 20) | top sign-off; clean run's lane sign-off; runs/mutants.rst |
| release bars | nothing open | `signoff run --release`: rfc_lane and rfc_lane_eco **SIGNOFF FAIL** on mutants only; the two top configurations not yet run | clean run's lane databases, runs/signoff-run.rst |
| hold cells at the top | fewer than 4,000 (plan of the closure work) | 8,685 at global route (commit c492084); 3,317 at global route on the current flow (ports 1,470, shift only 982, other 865; 35,351 placed cells) | runs/top-gds.rst, "Hold cells by cause"; clean run at commit 84e2211 |
| ECO instances | under 2% of the lane's cells | 158 added, 35 changed, 53 removed: 1.08% (own count), 1.18% (sign-off) | `make eco-lane` at commit 9fc7eaa, runs/lane-eco.rst |
| ECO lane | sign-off at the frozen limits | SIGNOFF OPEN, 29 checks pass, open on mutants (25 of 30); setup +139.0 ps, hold +10.2 ps; equivalent to the patched RTL | clean run at commit 84e2211 (`make signoff`, step lane-eco-signoff), runs/signoff-run.rst; runs/lane-eco.rst |
| ECO own checks | as for the closed database | flat setup +9.4 ps, hold +0.3 ps at SS (+6.9 ps at FF); **flat skew 100.2 ps at SS** (66.7 ps at FF); lane budgets pass in all 8 contexts at SS and FF; lane scan 4 chains pass (707 to 709 flops), top scan 17 chains pass; SLVT 7.67% | `make checks` with the ECO databases (the top of record finished on the ECO lane's views) |
| reconstruction stage slack | at least 100 ps at SS | 408.1 ps closed, 324.4 ps ECO (estimates: SRAM read on the typical-only view) | `make eco-lane-slack` |
| coverage | 90% of lines and branches | top 99.9% and 99.2%, lane 100% and 97.9% | top and lane sign-off |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-candidate bench run, the four-state Icarus run, the activity build of the bench (SRAM enables and gated clock edges), the lane's flow through placement with the floorplan and scan check, and `signoff run --early` on both levels. `make help` lists the flow's stages; `make lane-final` takes the lane to GDS and views, `make top-final` the top (on the lane's views), `make eco-lane` and `make eco-top` lay the reconstruction point ECO into the closed lane and finish the top on its views, `make handoff` writes the hand-off views, `make checks` runs the project's own checks on the final layouts, and `make signoff` does all of it from a clean checkout and runs the sign-off command on the closed and the ECO configurations of both levels (`scripts/signoff.sh`; it exits 1 unless every configuration says SIGNOFF PASS and every own check passes).

Required tools, all on the project's machine: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 kit with the OpenROAD flow scripts' asap7 platform (`$FLOW_HOME`, `$PDK_ROOT`).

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

## Status

- The RTL is frozen at commit 4ecd613 (doc/plan.rst, section "RTL freeze"); the misses below call for no RTL change.
- The lane, on the flow of commit de7b2e5, passes every sign-off check but the mutant bar: 25 of 30 caught, 26 needed. Two survivors hold a clock-gate enable open and enable an SRAM on idle commands; neither reaches a port, the command's analysis does not settle them on the lane, and its design check rejects a bench that looks inside. The plan specifies the lane's SRAM enables and gated clock edges, and the testbench's activity build (a CI step) checks them and catches both. The row in `signoff/pending` starts with `tool:`, so the lane and the ECO lane stay SIGNOFF OPEN, and their `--release` runs FAIL, for this reason alone.
- The top of record is that of commit c492084, on that lane: SIGNOFF OPEN on the south-east corner of its route, 8 slew pins and the lane's verdict, with flat hold 0.3 ps short on one scan input (runs/top-gds.rst).
- The current top flow (commit 1b08185 and later) restitches the band's scan chains by clock leaf, routes the clock spine on M6 and M7, limits wires to 150 um in the electrical repairs and lets the read and write data pins take turns over the east edge. In the clean run its detailed route cleared the south-east corner (120 markers after the fourth pass, 17 of them in the east 35 um, against 798 and 670) and stood at 39 from the eighth pass, every one an M3 signal wire against the pad of a grid via stack. The repair stage now removes the stacks that those markers touch (37 stacks for 39 markers; the supplies stay connected). Rows beside lane 7 for the AXI pins and fences taken off before the port buffers were judged at global route and not taken into the flow (runs/top-gds.rst).
- The post-route ECO stage (`make top-eco`) clears the 8 slew pins and the flat hold miss on the top of record; with the tree's non-default rule taken off kept nets, its first routing pass leaves 1,232 markers against 2,588, but its later passes have not been run to the end, so it is not part of the flow.
- The reconstruction point ECO (doc/plan.rst, section "Reconstruction point ECO"; doc/interface.rst, `LANE_CFG[31]`) is two patches in `eco/` applied to a copy, a layout stage on the closed lane (`make eco-lane`) and the top finished again on the ECO lane's views (`make eco-top`). Filling at the middle of the interval raises the decoded error, since the encoder already rounds; the plan notes the figures.
- `make handoff` writes every level's GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF and SDCs with a manifest that names each view's source file, stage and commit; doc/integration.rst covers what chip integration needs. It has not been run on the clean run's databases.
- `make signoff` runs the lane's sign-off, the lane ECO and the top side by side, skips a step whose inputs are missing, and resumes a stopped run from its stamps. Its clean run is not finished; the release waits for it.
- CI (`.ci/run` on a clean clone of commit 15efbc0, with an empty HOME): 9 steps passed, 0 failed.
