# Harmonium-PDET

Harmonium-PDET is the pedestrian detector of a rear-view camera SoC. It takes the image pyramid of the scaler as a 32-bit pixel stream, computes ten feature channels over 4x4-pixel cells, filters them with twelve 3x3-cell filters and scores every 32x64-pixel window with up to 128 boosted depth-4 trees under a soft cascade. Detections leave on a 48-bit record stream. The block is one flat hard macro on IHP SG13G2 with an automotive restricted cell list, ten 512x64 single-port SRAMs, a 115 MHz core clock and a 74.25 MHz pixel clock.

The specification is in doc/spec.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the notes for chip integration in doc/integration.rst.

![Layout of the release build](runs/layout.png)

The picture shows the routed layout of the release build (RTL 03f5c3a, commit bb880c8, runs/full_pass_release.rst): six feature-store banks along the north and south edges, line_ram and row_ram in the west of the central band and the two tree memories in its east, each pair 1.92 um apart. Standard cells are coloured by unit, and the supply grid is left out.

## Status

Release 1.0 (commit bb880c8, RTL 03f5c3a) is signed off. The outline is fixed at 3073.14 x 2048.76 um. The RTL on main differs from release 1.0 at commit 2af858c only, where the detection queue serves the stream parser ahead of the tree engine, so that a parser record is never passed by records of later levels (runs/bench.rst, Parser records behind a full detection queue). That RTL has been laid out up to the ECO stage but is not signed off (runs/eco_rounds.rst). The release build ran one `make signoff THREADS=12` from an empty build folder on a clean clone of commit bb880c8, with no step by hand, in 4 h 43 min (runs/full_pass_release.rst). Sign-off gave SIGNOFF PASS with 29 checks passed and nothing pending, and every own check passed: check-final-cells, check-outline, check-hold-buffers, check-skew, check-clock-slew and scan-shift. `signoff run signoff/harmonium.toml --release` then gave SIGNOFF PASS with 30 checks passed on the same build. signoff/pending was empty at that commit. Every figure of that build, at every stage, equals the fourth full pass, the closing build (runs/full_pass_closing.rst). The figures below come from the release build and its sign-off run (runs/signoff.csv) unless stated.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| about 32,000 cells (an estimate), LANES 6 to 10 | 58,378 logic cells at LANES = 6, the smallest accepted setting, buffers and ties aside; signoff size passes (at most 64,000). The tree engine takes 31,176 of them against 12,200 planned; the breakdown and its cause are in doc/spec.rst, Size. Nothing is padded or cut | synthesis stage of the release build; doc/spec.rst | above the estimate, within the size limit |
| tree engine at most 5.0 cycles per tree | 4.74 for a group of six windows (bench_tree_cycles), which is 6.32 for eight windows; the schedule model gives 4.75 on the same levels | sign-off bench of the release build; runs/schedule_model.rst | met as read per group of LANES windows |
| one pixel per clk_pix at every width | pixel_rate passes with pix_ready held high | sign-off bench of the release build | met in simulation |
| bench against the model, coverage, mutants | 14 of 14 bench items, ten runs with a hang bound on every level; lines 99.8%, branches 99.8%; mutants pass the bars, survivors 5, 11 and 25 of the default draw explained in runs/mutants.rst (5 and 11 proved equivalent by `make equivalence`, which the tool does not read; 25 not reached at the ports) | sign-off of the release build, runs/mutants.rst | met |
| placed timing within 5% of the period (-0.43 ns on clk_core) | -0.725 ns before the placement stage's setup repair, +0.158 ns after it; clk_pix +5.22 ns | release build, detailed placement | met after the placement repair |
| setup at the slow corner, clk_core 8.695 ns, 5% OCV | +0.289 ns at sign-off (+0.095 ns in the flow's own final timing) | sign-off of the release build | met |
| setup at the slow corner, clk_pix 13.468 ns | met at sign-off | sign-off of the release build | met |
| hold at slow and fast, both modes | +0.059 ns at sign-off, both modes | sign-off of the release build | met |
| hold buffers under 8% of cell area | 1.24% (2,754 buffers) | check-hold-buffers, release build | met |
| outline width 1.5 x height, 56% utilization | 3073.14 x 2048.76 um at 56.81% | check-outline, release build | met |
| clock skew at the registers, 0.300 ns (own target) | 0.244 ns at slow and 0.258 ns at fast on clk_core, 0.244 and 0.271 ns on clk_scan in shift mode | check-skew, release build | met |
| clock pin slew, 0.150 ns at typical | 53 ps at sign-off (u_pix_reset.stage2), 0.054 ns in check-clock-slew, in both modes; port skew 0.079 ns (clk_core) and 0.125 ns (clk_pix) at slow, 0.5 allowed | signoff clocks and check-clock-slew, release build | met |
| slew and capacitance limits | no pin over its limit | signoff electrical, release build | met |
| static IR drop within 2.5% per rail | 0.068% (VSS), 0.077% (VDD); power 139.21 mW at typical on the workload, of which the clock network 68.47 mW | signoff ir and power, release build | met |
| Metal1 to TopMetal1 only, DRC, LVS, antennas | routing, antenna, drc and lvs pass (SRAM insides black boxes, density not checked); the kit's deck on the merged SRAM pairs' shared edges gives no marker | sign-off of the release build; the edges in runs/full_pass_closing.rst, SRAM pairs | met |
| no banned cell in netlist and GDS | none (34 masters in the netlist, 37 cell definitions in the GDS) | check-final-cells, release build | met |
| scan: 8 chains, shift through the final netlist | 8 chains of 1,888 or 1,889 flops, one lockup latch, 2,145 shift cycles | scan-shift, release build | met |

In release 1.0 the clock tree carries 8,952 balancing pads, because the ECO's clock rounds padded the rest of the tree up to a few tree-engine nets that are routed round the tree memories and extract slower than estimated, and the tree stage padded early registers one by one. The clock network takes 68.47 mW, 49% of the power (runs/clock_tree_power.rst).

Main holds the release 1.1 work, below, which is not signed off yet. signoff/pending lists check-skew, which the release 1.1 candidate build missed and no later build has reached.

## Release 1.1, in progress

Release 1.1 rebuilds the clock trees on the frozen RTL to recover power, with every 1.0 target held. Its bounds are goals in signoff/harmonium.toml: the clock network at most 40 mW and the block at most 112 mW at typical on the workload. The tree builder now gives the leaves sg13g2_buf_4, no clock net passes a macro between its driver and a load where a node on the load's side can take it, registers that the builder hangs on branch nodes move to leaves, and early branches are delayed once at the highest node whose registers are all early, never register by register (doc/spec.rst, Floorplan; runs/clock_tree_power.rst).

The release 1.1 candidate build ran one `make signoff THREADS=12` of commit a6fdf3f from an empty build folder on a clean clone in 4 h 5 min. The clone was made at 26b3bbf and moved to a6fdf3f, whose only change is the pending list, while synthesis ran (runs/full_pass_release_1_1.rst). Sign-off gave SIGNOFF PASS with 29 checks passed, both power goals among them, and every own check passed but check-skew, which read 0.317 ns on clk_core and 0.330 ns on clk_scan at slow against 0.300 ns. It is therefore not release 1.1, and runs/signoff.csv still holds release 1.0. The ECO's skew round had made 1,329 leaf buffers smaller, which sped up their parent nets and moved 35 filter-bank registers about 70 ps early, and it could not pad one tree-engine register that shares its leaf with a later far-group buffer. Commit 66d640d takes the resizing out and pads such a register on its own. The ECO was then tried again by hand on a copy of the candidate build (runs/full_pass_release_1_1.rst, ECO trials). Padding one branch speeds up its unpadded siblings, because a pad loads the parent far less than the tree buffer behind it, so the skew round now plans again on its padded tree until nothing lacks a pad, aims at 0.20 ns and runs twice. After the two skew rounds check-skew read 0.227 ns at slow and 0.145 ns at fast on clk_scan, with about 1,730 pads in all, and 0.243 ns and 0.161 ns after the first functional round. The rest of that ECO was not waited for. The tree stage is unchanged, and the whole flow has not been through a full build since.

| Figure | Release 1.0 (bb880c8) | 1.1 candidate (a6fdf3f) |
|---|---|---|
| tree buffers | 3,933: 3,808 buf_16, 125 buf_8 | 3,960: 1,631 buf_16, 439 buf_8, 1,117 buf_4, 773 buf_2 |
| clock gates | 210 | 210 |
| balancing pads (tree stage, ECO) | 8,952 (4,118, 4,834) | 1,230 (837, 393) |
| mean register arrival, clk_core slow / fast (check-skew) | 3.309 / 1.479 ns | 3.411 / 1.504 ns |
| mean register arrival, clk_pix slow / fast (check-skew) | 3.281 / 1.434 ns | 3.350 / 1.450 ns |
| skew at the registers, clk_core slow / fast | 0.244 / 0.258 ns | 0.317 (miss) / 0.181 ns |
| skew at the registers, clk_pix slow / fast | 0.149 / 0.087 ns | 0.266 / 0.128 ns |
| skew at the registers, clk_scan slow / fast | 0.244 / 0.271 ns | 0.330 (miss) / 0.181 ns |
| clock network power, typical, workload | 68.47 mW | 33.49 mW |
| total power | 139.21 mW | 103.86 mW |
| setup slack, slow, 5% OCV | +0.289 ns | +0.221 ns |
| hold slack | +0.059 ns | +0.055 ns |
| hold buffers | 2,754 (1.24%) | 2,802 (1.36%) |
| clock pin slew, typical | 53 ps | 89 ps |
| utilization | 56.81% | 54.56% |
| wire length | 7.35 m | 7.21 m |
| build time, `make signoff` | 4 h 43 min | 4 h 5 min |

The candidate's 773 buf_2 and most of its buf_8 tree buffers are the leaves that the skew round made smaller. Without them the trial build of commit ee25c85 had 36.52 mW in the clock network and 106.92 mW in all (runs/clock_tree_power.rst), both within the bounds.

The next build carried the mended detection queue (RTL 2af858c) and the reworked skew rounds: one `make signoff THREADS=12` of commit 8546e58 from an empty build folder on a clean clone (runs/eco_rounds.rst). After both skew rounds the ECO read the registers of both trees between 3.542 and 3.762 ns, a spread of 0.220 ns, with 1,122 pads in all. The functional rounds then left slow setup at -0.080 ns and fast hold at -0.002 ns, and the ECO's own check stopped the build before sign-off. A third round (commit 15e7680), run again from the ECO in the same folder, left -0.057 and -0.002 ns. Trials by hand found that a pin swap makes the router take a long net a new way (one path lost 0.231 ns), and that repair_timing reads a scan input that misses hold by 0.002 ns as mended once a neighbouring net is re-estimated. The functional rounds now repeat until their extraction meets setup and hold (at most four), with a setup margin of 0.15 ns, and each hold miss of the extraction that repair_timing leaves on its old driver gets a buffer at its pin. Pins are still swapped, because without swaps repair_timing stopped with RSZ-0074. A round by hand with the margin and the hold buffers met setup (+0.073 ns) and hold (+0.030 ns) in func mode on its extraction. That folder was finished by hand as a trial (runs/eco_rounds.rst, Trial to sign-off): check-skew read 0.227 ns at slow and 0.173 ns at fast on clk_scan, with 1,122 pads and 4,074 hold buffers (1.93%), and the other own checks passed. Its sign-off run passed every check of the design, with the clock network at 36.15 mW and the block at 106.35 mW, setup +0.295 ns and hold +0.063 ns, and failed only the record check, since runs/signoff.csv holds release 1.0. These changes have not been through a full build, so release 1.1 is still open.

## Release 1.0

Release 1.0 is the release build: commit bb880c8, RTL 03f5c3a, one `make signoff THREADS=12` from an empty build folder on a clean clone, and its sign-off run (runs/full_pass_release.rst, runs/signoff.csv). The figures in the table above come from it. `signoff run signoff/harmonium.toml --release` on the same build gave SIGNOFF PASS with 30 checks passed, the lock and record checks among them (every recorded figure equal to runs/signoff.csv).

`make views` writes the hand-off views into build/flow/views: the GDS with the kit's SRAM layouts inside it (harmonium.gds), the LEF abstract (harmonium.lef), Liberty models in func mode at the slow, typical and fast corners and in shift mode at the slow corner (harmonium_func_slow.lib and the rest), the routed netlist (harmonium.v) and the one with supply connections for LVS (harmonium_pg.v), a SPEF for each extraction corner and the SDC of both modes. doc/integration.rst gives the SoC team the pins, clocks, port budgets, resets, scan, SRAM views and power, and runs/views_compare.rst compares the models with flat timing of the release build. `make cells` derives the restricted cell list and writes runs/cell_list.rst, and `make check-final-cells` checks the netlist and GDS against it.

Not covered by the release:

- Metal density and fill: the block carries standard-cell fill only, and sign-off checked no density. Chip integration fills and checks it.
- The SRAM insides: sign-off reads the SRAMs as black boxes in DRC and LVS. The kit's DRC deck was run on the merged layout at the two SRAM pairs' shared edges only (runs/full_pass_closing.rst, SRAM pairs), so DRC of the merged layout is left to chip integration.
- The timing models carry one late clock-to-output arc per output and no derate (runs/views_compare.rst); the integration notes give the margins the SoC must add.
- Mutant survivor 25 of the default draw is not reached at the ports, and survivors 5 and 11, proved equivalent by `make equivalence`, still count as survivors in sign-off (runs/mutants.rst).

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Test command

```
make ci
```

It runs the model's unit tests, `signoff run signoff/harmonium.toml --only lock,design,bench,mutants,coverage`, the four-state reset simulation, the flow through global placement with its checks (restricted cells, unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies, floorplan and scan targets, each also seen to fail on a bad input) and `signoff run --early` on the placed database.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | hand-written Verilog, one module per file; rtl/l_table.v is generated by model/l_table.py |
| tb/ | top-level testbench, four-state reset bench, scan-shift bench |
| model/ | reference model, schedule model and reference-data generator |
| tests/cases/ | generated bench cases and reference data, and bad inputs of the own checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, with their settings in flow/config/ |
| scripts/ | cell list, own checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run records |
| doc/ | specification, interface, design review |

`make cases` regenerates the reference data and the bench cases and `make model-schedule` the schedule figures. `make place` builds the placed database under build/, `make views` the routed database, GDS and hand-off views, and `make signoff` runs the complete sign-off and the project's own checks on them.
