Clock tree for power
====================

Release 1.0 spends 68.47 mW of its 139.21 mW in the clock network at typical on the workload. Its trees hold 3,913 buffers, all of them sg13g2_buf_16 but 105 buf_8, and 8,952 sg13g2_buf_2 balancing pads (4,118 from the tree stage and 4,834 from the ECO's clock rounds). This record follows the rebuild of the trees on the frozen RTL. The RTL and every stage before the tree are unchanged, and the tree stage was tried on the detailed-placement database of the release build.

Where the power goes
--------------------

Sign-off's power report of the release build, split by instance name:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - builder's tree buffers above the leaves (buf_16)
     - 2,607
     - 21.22
   * - builder's leaf buffers (buf_16)
     - 1,073
     - 20.96
   * - ECO pads (buf_2)
     - 4,834
     - 11.49
   * - tree-stage pads (buf_2)
     - 4,118
     - 10.17
   * - builder's insertion-delay chains (buf_16)
     - 122
     - 2.82
   * - clock gates, split, far-group and SRAM buffers
     - 335
     - 1.81

Of the tree-stage pads, 3,834 stood alone in front of one register each. The balancing then gave each node the delay that every register below it still lacked, so a leaf whose registers straddled the target was padded register by register. A leaf buf_16 drives eight registers within 60 um, about 45 fF, and its internal power alone was 15.77 mW over the 1,073 leaves.

Clock power was estimated at the tree stage with the typical Liberty, placement parasitics and the activity of the release build's sign-off run on the workload (instance names that changed take the activity propagated from their drivers). On the release build's final database this estimate gives 58.56 mW against sign-off's 68.47 mW from extraction, so it reads about 15% low. The figures below compare trees with each other on that estimate.

Estimates against extraction
----------------------------

The release build's clock nets were estimated from placement and compared with the extraction of its routed database (both at nominal capacitance). Over all 8,343 clock nets the estimate is 4% above the extraction. The 24 nets whose driver and a load lie on opposite sides of a macro extract at a median of 1.60 times their estimate, and 15 of the 20 nets that extract at more than 1.4 times their estimate are among them. They are the tree engine's nets across tree_ram0 and tree_ram1, whose routes go round the macro pair, and they include the level-six stage_clk net that made the ECO pad the rest of the tree in release 1.0. The per-micron capacitance of Metal4 is not the cause.

Tree-stage trials
-----------------

Each trial ran flow/cts.tcl on the release build's detailed-placement database at the slow corner without derate. Spreads are of the clk_core registers, SRAMs left out.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_core arrivals (ns)
     - spread (ns)
     - pads
     - clock power estimate (mW)
   * - release 1.0 builder, before balancing
     - 2.533 to 3.089
     - 0.556
     - 0
     - 39.57
   * - release 1.0, balanced register by register
     - 3.093 to 3.255
     - 0.162
     - 4,153
     - 48.96
   * - every tree buffer resized after the builder, buf_2 to buf_16 at 0.12 ns slew
     - 4.419 to 6.377
     - 1.958
     - 0
     - not taken further
   * - the same with buf_4 to buf_16 at 0.09 ns
     - 3.789 to 5.289
     - 1.500
     - 0
     - not taken further
   * - the same at 0.07 ns
     - 3.688 to 5.138
     - 1.450
     - 0
     - not taken further
   * - buf_4 leaves from the builder, before balancing
     - 2.579 to 3.407
     - 0.828
     - 0
     - 25.92
   * - buf_4 leaves, balanced by whole nodes only
     - 3.062 to 3.497
     - 0.436
     - 499
     - not taken further
   * - with loads moved off nets across a macro
     - 3.042 to 3.497
     - 0.456
     - 552
     - not taken further
   * - with registers moved from branch nodes to leaves
     - 3.058 to 3.406
     - 0.347
     - 588
     - 28.12
   * - with a fixed target, 0.05 ns overshoot and three passes (taken)
     - 3.229 to 3.450
     - 0.222
     - 796 on clk_core, 47 on clk_pix
     - see below
   * - as taken, with the builder's H-tree in buf_8
     - not balanced
     - 0.825 as built
     - 626 after two passes
     - 25.29

Resizing the builder's tree afterwards lengthened the insertion delay by 1 to 3 ns and tripled the spread. The builder balances its H-tree with the delays of its own buffer, and a branch that gets a different size is no longer matched to its twin. That approach was dropped. Asking the builder itself for buf_4 leaves cut the estimate by a third, because the leaves' own power and the input load that they put on the level above both fell.

Balancing by whole nodes alone left the spread at 0.44 ns. The cause was 94 registers that the builder had hung on branch nodes beside their buffers, one level early. A node that drives such a register and later buffers cannot be delayed without delaying both, so those registers stayed early. Moving each to the nearest leaf behind the same gate with room under the fanout limit (92 moved, 2 kept within 250 um) removed that limit. Holding the target at the latest register of the built tree, instead of the latest after each pass, stopped the overshoot from raising the target from pass to pass.

Of the 63 loads on nets across a macro, 42 found a node on their own side at the same arrival behind the same gate, and 21 did not.

The taken tree is that of commit ee25c85.

Trial build of commit ee25c85
-----------------------------

The build folder held the synthesis, floorplan and placement of this commit, equal byte for byte to the release build's detailed-placement database. ``make views THREADS=12`` then ran every stage from the tree to the views. It is not a release build. During the second functional ECO round the ECO scripts were edited in the checkout, and OpenROAD, which reads its script while it runs, stopped after saving 08_eco_2.odb with an error in the text that it had read. The scripts were put back to the content that the stage's stamp holds, and the rest of the ECO recipe (extraction of 08_eco_2, the shift round, the final extraction and both timing checks) was run by hand with the same commands, followed by ``make views``. ``signoff run signoff/harmonium.toml -j 13`` and the project's own checks then ran on the result.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - clock tree
     - 42 loads moved off nets across a macro and 21 left on them; 92 registers moved to leaves and 2 kept; clk_core 0.808 ns as built, 0.335, 0.272 and 0.222 ns after each pass, 0.261 ns on legal places, with 796 pads; clk_pix 0.119 ns with 32 pads and 15 at its root; SRAM clock pins 0.350 to 0.451 ns ahead of the register mean
     - 29 min
   * - repair, func then shift
     - slow setup -0.173 to +0.064 ns; 1,651 hold buffers in func mode and 1,702 after shift mode
     - 3.5 min
   * - global route
     - no overflow (Metal2 52.3%, Metal3 46.0%, Metal4 23.8%, Metal5 17.5%); slow setup -0.266 ns, hold +0.042 ns at slow and +0.011 ns at fast
     - 5 min
   * - detailed route
     - 0 DRC markers after two antenna rounds, 82,998 cells, 54.9%
     - 22 min
   * - ECO, clock round
     - on the extraction: clk_core 3.136 to 3.761 ns (spread 0.624), clk_pix 3.200 to 3.457 ns; 466 pads added and 15 taken out
     - 15 min
   * - ECO, skew round
     - clk_core 3.287 to 3.588 ns (0.301), clk_pix 3.346 to 3.494 ns; 9 pads added
     - 7 min
   * - ECO, functional rounds
     - before them slow setup -0.600 ns (TNS -2.75 ns) and fast hold -0.041 ns; 46 and 1 nets buffered at their drivers, 944 cells added
     - 38 min
   * - ECO, shift round
     - shift hold +0.012 ns at fast before it; 24 cells added
     - 9 min
   * - ECO timing check, final extraction
     - func slow setup +0.077 ns, hold +0.057 ns at slow and +0.030 ns at fast; shift hold +0.030 ns at fast; PASS in both modes
     - 4 min
   * - fill, final extraction, GDS, views
     - 84,492 cells, 1,910,647 um2, 55.16%; 207,599 fill cells
     - 9 min

The clock round padded 466 nodes' inputs where release 1.0 had padded 3,871 registers and nodes. The extracted spread before it, 0.624 ns, is as wide as release 1.0's 0.581 ns, so nets that extract slower than their estimate remain. The latest registers after the clock round sit under small gated nets (first_clk, the parser's assembly_clk, one channel-unit gate) whose new pads came out up to 0.09 ns slower than measured. The skew round padded only 9 nodes, because every early leaf lacked less than a pad.

The trial's clock nets were compared again, estimated on its tree-stage database and extracted on its routed one. Twelve nets still pass a macro between driver and load, against 24 in release 1.0, and they extract at a median of 1.51 times their estimate while the other 4,966 extract at 0.93 times theirs. The worst are four level-four nets of the tree engine's tree_clk, whose loads lie on both sides of tree_ram0 and tree_ram1 with no node of their level on the far side (up to 0.334 pF extracted for 0.119 pF estimated), and two clk_pix nets round line_ram and row_ram. These set the 0.624 ns extracted spread that the ECO's clock round corrects.

Misses and changes since the trial
----------------------------------

Sign-off of the trial build failed two checks, and check-clock-slew failed in both modes:

- clocks: 166.29 ps at typical on four clk_pix registers of the pixel FIFO synchronizer, limit 150 ps. They hung on a length repeater of the builder (max_length10712) 800 um south of them, across line_ram and row_ram, on a net that extracts at 0.209 pF. In release 1.0 each of them had a pad beside it, which the new balancing no longer puts at registers. The far-sink pass now also looks behind the builder's length repeaters and delay chains (commit 83ce9a1). On the tree stage it then moved 36 buffers to their far sinks and gave 54 far groups a buffer (34 and 49 before), the repeater moved beside the four registers, and the clk_core spread on legal places came out at 0.245 ns and clk_pix at 0.087 ns.
- electrical: u_parser.assembly[66] Q at 325.3 fF at the slow corner, limit 300 fF. The second functional ECO round split that net and its new route goes round tree_ram1, and the shift round that follows did not look at limits. The shift round now buffers nets over a limit at their drivers as the functional rounds do (commit 83ce9a1). Run on the trial's 08_eco_2 database it buffered one net.

The sign-off run, ``signoff run signoff/harmonium.toml -j 13`` without --record, ended with ``SIGNOFF FAIL harmonium (not signed off): 26 passed; failed: clocks, electrical, goals, record``. The goals check failed only because the pending rows of both power bounds had nothing left to hold, and the record check because runs/signoff.csv holds release 1.0 (power_mw 106.92 against 139.21, cell_area_um2 1.9106e+06 against 2.0127e+06). Every other check passed, among them slack (setup +0.250 ns, hold +0.060 ns), drc (4,372 s), power (clock network 36.52 mW, total 106.92 mW), ir, routing, antenna, lvs, check-skew (clk_core 0.277 ns at slow and 0.166 ns at fast, clk_scan the same), check-hold-buffers (2,894 buffers, 1.37%), check-outline (55.16%), check-final-cells and scan-shift.

Commit 06a954d adds to the ECO's skew round a smaller buffer for each leaf that lacks less than a pad, within what it lacks and 0.13 ns of slew at the slow corner. On the trial's first ECO database, with the round's own estimate, it resized 640 of 881 such leaves and raised the earliest clk_core register from 3.287 to 3.300 ns. None of the three changes has been through a full build.

Candidate build of commit a6fdf3f
---------------------------------

The clean build of the flow with all three changes is recorded in full_pass_release_1_1.rst. Its far-group and shift-round changes removed both misses of the trial: sign-off passed, clocks and electrical among its checks, with the clock network at 33.49 mW and the block at 103.86 mW. The leaf resizing of commit 06a954d did not work as intended. A smaller leaf slows itself by what it lacks, but it also loads its parent less, so its sibling leaves arrive earlier, and the skew round had no pass after the resizing to see it. With one register beside a far-group buffer that no node could pad, check-skew read 0.317 ns on clk_core at slow. Commit 66d640d takes the resizing out and lets the skew round pad such a register on its own. Pads have the same effect as the smaller leaves, since a pad's input loads the parent less than a tree buffer's, so the skew round now plans again on its padded tree until nothing lacks a pad, and runs twice (full_pass_release_1_1.rst, ECO trials).
