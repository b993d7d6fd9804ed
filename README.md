# Harmonium-PDET

Harmonium-PDET is the pedestrian detector of a rear-view camera SoC. It takes the image pyramid of the scaler as a 32-bit pixel stream, computes ten feature channels over 4x4-pixel cells, filters them with twelve 3x3-cell filters and scores every 32x64-pixel window with up to 128 boosted depth-4 trees under a soft cascade. Detections leave on a 48-bit record stream. The block is one flat hard macro on IHP SG13G2 with an automotive restricted cell list, ten 512x64 single-port SRAMs, a 115 MHz core clock and a 74.25 MHz pixel clock.

The specification is in doc/spec.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the notes for chip integration in doc/integration.rst.

![Layout of the third full pass](runs/layout.png)

The picture shows the routed layout of the third full pass with its shift-mode ECO round (RTL 03f5c3a, scripts of commit 1d18d10, runs/full_pass_outline.rst): six feature-store banks along the north and south edges, line_ram and row_ram in the west of the central band and the two tree memories in its east.

## Status

The design is not signed off. The RTL is frozen at commit 03f5c3a and the outline at 3073.14 x 2048.76 um. The third full pass, on that outline, reached a routed database with no DRC marker, a GDS, all hand-off views and a complete sign-off run in which 26 checks pass, setup and hold are met at every corner in both modes and no pin is over its slew or capacitance limit. One sign-off item is open: ten clk_pix clock pins see a 299 ps edge at the typical corner against 150 ps. Two of the project's own checks fail, clock skew (0.579 ns against 0.300 ns) and the same clock pin slew. The figures below come from that run (scripts of commit 1d18d10) unless stated.

| Target (specification) | Measured | Source | State |
|---|---|---|---|
| about 32,000 cells (an estimate), LANES 6 to 10 | 58,378 logic cells at LANES = 6, the smallest accepted setting, buffers and ties aside; signoff size passes (at most 64,000). The tree engine takes 31,176 of them against 12,200 planned; the breakdown and its cause are in doc/spec.rst, Size. Nothing is padded or cut | make synth at 03f5c3a; runs/synth_mapping.rst | above the estimate, within the size limit |
| tree engine at most 5.0 cycles per tree | 4.74 for a group of six windows (bench_tree_cycles), which is 6.32 for eight windows | signoff bench at 03f5c3a; design review R1 | met as read per group of LANES windows |
| one pixel per clk_pix at every width | pixel_rate passes with pix_ready held high | signoff bench at 03f5c3a | met in simulation |
| bench against the model, coverage, mutants | 10 of 10 runs; lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20 | third full pass sign-off (runs/full_pass_outline.rst), runs/mutants.rst | met |
| placed timing within 5% of the period (-0.43 ns on clk_core) | -0.887 ns before the placement stage's setup repair, +0.179 ns after it; clk_pix +5.22 ns | third full pass, detailed placement | met after the placement repair |
| setup at the slow corner, clk_core 8.695 ns, 5% OCV | +0.178 ns at sign-off | third full pass sign-off | met |
| setup at the slow corner, clk_pix 13.468 ns | met at sign-off | third full pass sign-off | met |
| hold at slow and fast, both modes | +0.053 ns at fast, both modes | third full pass sign-off | met |
| hold buffers under 8% of cell area | 0.87% (1,893 buffers) | check-hold-buffers, third full pass | met |
| outline width 1.5 x height, 56% utilization | 3073.14 x 2048.76 um at 56.31% | check-outline, third full pass | met |
| clock skew and clock pin slew | skew 0.579 ns on clk_core at slow (0.300 allowed); clock pin slew 0.299 ns at typical on 10 clk_pix pins (0.150 allowed); port skew 0.075 ns and 0.184 ns (0.5 allowed) | check-skew, signoff clocks, third full pass | open |
| slew and capacitance limits | no pin over its limit; worst SRAM output 57.02 fF of 64 fF | signoff electrical, third full pass | met |
| static IR drop within 2.5% per rail | 0.106% (VSS), 0.054% (VDD); power 129.28 mW at typical | signoff ir and power, third full pass | met |
| Metal1 to TopMetal1 only, DRC, LVS, antennas | routing, antenna, drc and lvs pass (SRAM insides black boxes, density not checked) | third full pass sign-off | met |
| no banned cell in netlist and GDS | none | check-final-cells, third full pass | met |
| scan: 8 chains, shift through the final netlist | 8 chains of 1,888 or 1,889 flops, one lockup latch | scan-shift, third full pass | met |

Open items stand in signoff/pending with their figures.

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
