# Harmonium-PDET

Harmonium-PDET is the pedestrian detector of a rear-view camera SoC. It takes the image pyramid of the scaler as a 32-bit pixel stream, computes ten feature channels over 4x4-pixel cells, filters them with twelve 3x3-cell filters and scores every 32x64-pixel window with up to 128 boosted depth-4 trees under a soft cascade. Detections leave on a 48-bit record stream. The block is one flat hard macro on IHP SG13G2 with an automotive restricted cell list, ten 512x64 single-port SRAMs, a 115 MHz core clock and a 74.25 MHz pixel clock.

The specification is in doc/spec.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the notes for chip integration in doc/integration.rst.

![Layout of the fourth full pass](runs/layout.png)

The picture shows the routed layout of the fourth full pass, the closing build (RTL 03f5c3a, scripts of commit 88409e3, runs/full_pass_closing.rst): six feature-store banks along the north and south edges, line_ram and row_ram in the west of the central band and the two tree memories in its east, each pair 1.92 um apart. Standard cells are coloured by unit, and the supply grid is left out.

## Status

The design is signed off. The RTL is frozen at commit 03f5c3a and the outline at 3073.14 x 2048.76 um. The fourth full pass, the closing build, ran `make signoff` on a clean clone with the stage scripts of commit 88409e3 (runs/full_pass_closing.rst says how the build folder came to hold the stages up to detailed routing). Sign-off gave SIGNOFF PASS with 28 checks passed and nothing pending, and every own check passed: check-final-cells, check-outline, check-hold-buffers, check-skew, check-clock-slew and scan-shift. signoff/pending is empty. The figures below come from that build and its sign-off run (runs/signoff.csv) unless stated.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| about 32,000 cells (an estimate), LANES 6 to 10 | 58,378 logic cells at LANES = 6, the smallest accepted setting, buffers and ties aside; signoff size passes (at most 64,000). The tree engine takes 31,176 of them against 12,200 planned; the breakdown and its cause are in doc/spec.rst, Size. Nothing is padded or cut | synthesis stage of the fourth pass; doc/spec.rst | above the estimate, within the size limit |
| tree engine at most 5.0 cycles per tree | 4.74 for a group of six windows (bench_tree_cycles), which is 6.32 for eight windows; the schedule model gives 4.75 on the same levels | sign-off bench of the fourth pass; runs/schedule_model.rst | met as read per group of LANES windows |
| one pixel per clk_pix at every width | pixel_rate passes with pix_ready held high | sign-off bench of the fourth pass | met in simulation |
| bench against the model, coverage, mutants | 14 of 14 bench items, ten runs with a hang bound on every level; lines 99.8%, branches 99.8%; mutants pass the bars, survivors 5, 11 and 25 of the default draw explained in runs/mutants.rst (5 and 11 proved equivalent by `make equivalence`, which the tool does not read; 25 not reached at the ports) | sign-off of the fourth pass, runs/mutants.rst | met |
| placed timing within 5% of the period (-0.43 ns on clk_core) | -0.725 ns before the placement stage's setup repair, +0.158 ns after it; clk_pix +5.22 ns | fourth pass, detailed placement | met after the placement repair |
| setup at the slow corner, clk_core 8.695 ns, 5% OCV | +0.289 ns at sign-off (+0.095 ns in the flow's own final timing) | sign-off of the fourth pass | met |
| setup at the slow corner, clk_pix 13.468 ns | met at sign-off | sign-off of the fourth pass | met |
| hold at slow and fast, both modes | +0.059 ns at sign-off, both modes | sign-off of the fourth pass | met |
| hold buffers under 8% of cell area | 1.24% (2,754 buffers) | check-hold-buffers, fourth pass | met |
| outline width 1.5 x height, 56% utilization | 3073.14 x 2048.76 um at 56.81% | check-outline, fourth pass | met |
| clock skew at the registers, 0.300 ns (own target) | 0.244 ns at slow and 0.258 ns at fast on clk_core, 0.244 and 0.271 ns on clk_scan in shift mode | check-skew, fourth pass | met |
| clock pin slew, 0.150 ns at typical | 53 ps at sign-off (u_pix_reset.stage2), 0.054 ns in check-clock-slew, in both modes; port skew 0.079 ns (clk_core) and 0.125 ns (clk_pix) at slow, 0.5 allowed | signoff clocks and check-clock-slew, fourth pass | met |
| slew and capacitance limits | no pin over its limit | signoff electrical, fourth pass | met |
| static IR drop within 2.5% per rail | 0.068% (VSS), 0.077% (VDD); power 139.21 mW at typical on the workload, of which the clock network 68.47 mW | signoff ir and power, fourth pass | met |
| Metal1 to TopMetal1 only, DRC, LVS, antennas | routing, antenna, drc and lvs pass (SRAM insides black boxes, density not checked); the kit's deck on the merged SRAM pairs' shared edges gives no marker | sign-off of the fourth pass | met |
| no banned cell in netlist and GDS | none (34 masters in the netlist, 37 cell definitions in the GDS) | check-final-cells, fourth pass | met |
| scan: 8 chains, shift through the final netlist | 8 chains of 1,888 or 1,889 flops, one lockup latch, 2,145 shift cycles | scan-shift, fourth pass | met |

Nothing is pending. The clock tree carries 8,952 balancing pads, 2,355 more than the third pass, because one long trunk net of the tree engine's gated clock comes out of extraction 0.33 ns slower than estimated and the ECO's clock rounds pad the rest of the tree to it; the clock network takes 49% of the power (runs/full_pass_closing.rst).

## Release 1.0

The release candidate is the closing build above: RTL 03f5c3a, stage scripts of commit 88409e3, sign-off with the Makefile of commit 5e2bb4f. Later commits change documents, records and tests only. `make views` writes the hand-off views into build/flow/views: the GDS with the kit's SRAM layouts inside it, the LEF abstract, Liberty models in func mode at the slow, typical and fast corners and in shift mode at the slow corner, the routed netlist and the one with supply connections, a SPEF for each corner, and the SDC of both modes. doc/integration.rst gives the SoC team the pins, clocks, port budgets, resets, scan, SRAM views and power, and runs/views_compare.rst compares the models with flat timing. `make cells` derives the restricted cell list and writes runs/cell_list.rst, and `make check-final-cells` checks the netlist and GDS against it.

`signoff run signoff/harmonium.toml --release` on the same build, after the recorded run, gave SIGNOFF PASS with 29 checks passed, the record check among them (its figures equal runs/signoff.csv). Not yet done: the build folder of the closing build was not empty when make reached the ECO stage (runs/full_pass_closing.rst), so a single `make signoff` from an empty folder at the final commit is still to be run. Metal density and fill, and DRC of the merged SRAM layouts beyond their shared edges, are left to chip integration.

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
