# Trimline-RFC

Trimline-RFC is the reference-frame recompression engine of a video decoder chip. Deblocked 4x2 blocks of 8-bit samples are coded at a fixed 2:1 ratio into 32-bit words on their way to memory, and motion compensation reads them back through a tile buffer that decodes on the fly. The engine is eight hardened codec lanes (`rfc_lane`, each a compressor, a decompressor, two 256x64 staging SRAMs and two 128x64 tile-buffer SRAMs) in a row over a band of shared logic (`rfc_top`: deblocking distributor, write engine, tile manager, pixel merge, AHB-Lite register port, AXI4 256-bit read and write ports). It is built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C.

![Routed engine: eight lanes over the band (top of commit c510dba, record "Top to GDS")](runs/rfc_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS and the sign-off command has run on both. The lane passes every check but the mutant bar (SIGNOFF OPEN). The top's detailed route did not converge: after four capped passes 2,952 markers remain, nearly all at the east end where the AXI pins meet the band, so its DRC, LVS, routing, slack and electrical checks fail (see "Status"). The RTL is frozen at commit 4ecd613.

## Targets and results

Each figure names the commit of the sources and the run it comes from. Figures from the flow before routing rest on estimated wire parasitics; every figure that includes an SRAM path or the lanes' views rests on the SRAMs' typical-only Liberty and is an estimate.

| target | specification | measured | source |
| --- | --- | --- | --- |
| compress throughput | at least 7.9 blocks a cycle | 8.00 | bench `test=workload`, top sign-off on the routed top (sources of commit c510dba), runs/top-gds.rst |
| decompress throughput | at least 7.9 blocks a cycle | 8.00 | same run |
| tile-hit latency | at most 10 cycles | 9 | same run |
| lane setup, 1.0 GHz | no negative slack | +132.0 ps at SS, +269.6 ps at FF (extracted; SRAM paths are estimates) | lane sign-off on commit 1705cc8, runs/lane-signoff.rst |
| lane hold | no negative slack | +11.2 ps at FF, +25.2 ps at SS | same lane run |
| lane clock insertion | at most 350 ps | 243 ps at SS (sign-off); 226 to 332 ps to every flop and SRAM at SS in the eight placed contexts, own script | lane sign-off; scripts/clock_tree_check.tcl on the final layouts of commit c510dba |
| skew | at most 100 ps | lane 46.8 ps (sign-off), top 45.4 ps (sign-off); flat from the top's clock pin to every flop and SRAM **107.8 ps at SS** in both modes, own script (miss) | lane and top sign-off; scripts/clock_tree_check.tcl, final layouts of commit c510dba |
| insertion from the top pin | at most 595 ps | 471.3 to 579.0 ps flat at SS, own script; 483.6 ps to the band's registers (sign-off) | same |
| lane static IR drop | at most 0.5% | 0.495% (estimate: SRAM power from the typical-only views) | lane sign-off |
| top static IR drop | at most 2.5% | 1.65% VDD, 1.46% VSS at the 336 bump points (estimate: the lanes' power from their views) | top sign-off, runs/top-gds.rst |
| power | | 220.9 mW at TT on the workload, 202.4 mW of it in the lanes' views (estimate) | top sign-off |
| lane DRC | no violation | 0 | lane sign-off |
| top setup, 1.0 GHz | no negative slack | **-16.3 ps at SS** (4 of 21,453 endpoints, TNS -45 ps); flat -16.2 ps | top sign-off; scripts/flat_timing.tcl |
| top hold | no negative slack | **-1.3 ps at FF** (4 shift-path endpoints); flat **-9.6 ps at FF, -11.1 ps at SS** on `dbk_` inputs to the skid buffer | same |
| top routing | no overflow, no DRC | global route 0 overflow; detailed route **2,952 markers** after four capped passes; **33,618 DRC markers** in 216 of 1,080 windows; **135 LVS shorts** | top sign-off, runs/top-gds.rst |
| slew and capacitance | the kit's limits | **216 pins over the slew limit at SS** (one tie cell's net 2.39 ns), one pin over capacitance | top sign-off |
| lane port budgets in eight contexts | hold | **output hold budget exceeded by up to 18 ps at SS in all eight**, up to 7 ps at FF in three | scripts/lane_budgets.tcl on the final layouts |
| SLVT share | at most 32% of cells | 7.71% of 134,951 cells (top and eight lanes) | scripts/slvt_share.tcl, final layouts of commit c510dba |
| lane cells | 26,000 planned | 14,241 at synthesis, 17,396 placed | lane sign-off |
| top cells | 14,000 planned | 24,226 at synthesis, 43,500 placed (12,140 hold buffers, 61% of them on scan shift paths) | top sign-off, runs/top-gds.rst |
| lane outline | 1:2.5 at 54% | 58.050 x 145.260 um (8,432.3 um2) at 54.0% | lane sign-off |
| top die | | 535.410 x 191.430 um (102,493.5 um2) | top sign-off |
| lane scan | four chains, shift simulation | 707, 708, 707 and 708 flops, all pass | scripts/scan_shift.sh on the lane's final netlist |
| top scan | 17 chains, shift simulation | 2,025 to 2,029 flops in chains 0 to 15, 248 in chain 16, all pass on the final netlists | scripts/scan_shift.sh, final layouts of commit c510dba |
| mutants | sign-off bars | top passes (27 of 30, 15 of 20); lane **25 of 30, open** | top sign-off; runs/mutants.rst |
| coverage | 90% of lines and branches | top 99.9% and 99.2%, lane 100% and 97.9% | top and lane sign-off |

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-candidate bench run, the four-state Icarus run, the lane's flow through placement with the floorplan and scan check, and `signoff run --early` on both levels. `make help` lists the flow's stages; `make lane-final` takes the lane to GDS and views, `make top-final` the top (on the lane's views), `make checks` runs the project's own checks on the final layouts, and `make signoff` does all of it from a clean checkout and runs the sign-off command at both levels (`scripts/signoff.sh`; it exits 1 unless both levels say SIGNOFF PASS and every own check passes).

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
- The lane (sources of commit 1705cc8) passes every sign-off check but the mutant bar: 25 of 30 caught, 26 needed. Four of the five survivors change no output in any cycle of any run, and one changes `px_data` only in a core reset before the first read, where the interface leaves it unknown (runs/mutants.rst). Its verdict is SIGNOFF OPEN.
- The top is routed to GDS on the lane's views (sources of commit c510dba) and the sign-off command has run on it (runs/top-gds.rst): SIGNOFF OPEN, 23 checks pass. Global route holds back half of M2 and 0.3 of M3 and has no overflow. The detailed route did not converge: it was capped at four passes and leaves 2,952 markers, 88% of them in the east 35 um of the band, where the AXI pins, their buffers and registers and 1,642 hold buffers fill it. Routing, DRC and LVS (135 shorts) therefore fail. Setup misses by 16.3 ps at SS and hold by 1.3 ps at FF, since the post-route repair could not be used: its router took up every net again. One tie cell drives 79 gate inputs (2.39 ns slew). Everything else passes, with IR at 1.65%.
- Own checks on the final layouts: SLVT share and the lane's clock tree pass; the flat skew (107.8 ps), flat hold (-11.1 ps at SS on `dbk_` inputs) and the lane budgets in context (output hold) miss. The scan chains of the lane (4) and of the top (17, through the lanes' final netlist) pass the shift simulation on the final netlists.
- Since the routed top, the flow frees the kit's delay cells for hold repair (61% of its 12,140 hold buffers sat on scan shift paths) and gives each constant load its own tie cell (commit 7995b7f). Judged at global route: 39,321 cells against 43,500, setup +9.8 ps, hold +7.1 ps, no overflow; its detailed route, stopped after two passes, had 3,720 markers where the routed top had 6,024 (runs/top-gds.rst). Still to do: thin the east end, balance the lanes' SRAM clock pins and the band's capture registers, and find why the post-route repair reroutes every net.
- Open items stand in `signoff/pending` with their figures. The planned sizes of the lane and the top are far from the measured counts; the plan's section "Size" keeps the correction. The locked planned sizes are twice the requirements' estimates, which the pending list notes.
