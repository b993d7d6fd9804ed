Fourth full pass, the closing build
===================================

The frozen RTL (commit 03f5c3a) was built with ``make signoff`` on the outline fixed at RTL freeze. The build started from an empty build folder on a clean clone of commit 3502d39 at ``THREADS=6`` and ran to the routed database. The ECO stage then gained its second clock round, so the clone was moved to commit 88409e3, whose stage scripts up to detailed routing are byte for byte those of 3502d39, and ``make signoff THREADS=12`` was run again on the same build folder. Every stamp up to detailed routing was unchanged, so make started again at the ECO stage, and everything from there to sign-off and the project's own checks ran in that one command. A second build of 3502d39 at ``THREADS=8`` (not a release build) gave the same figures at every stage through detailed routing and the first ECO round, to the last digit.

Flow changes since the third pass
---------------------------------

- The two back-to-back SRAM pairs stand 1.92 um apart. Both macros' NWell reaches their shared edge, and NW.b1 asks 1.8 um between NWell regions of different nets. check-floorplan holds the gap.
- After the tree is built, sinks are grouped by place. A tree buffer whose sinks all lie over 300 um away is moved to them, and a far group of a net that also serves nearer loads gets a buffer of its own beside it (34 buffers moved, 49 added). In the third pass the builder's geometric upper levels had left clk_pix leaf nets 1.3 to 3.0 mm long on Metal4 and Metal5, and global route's antenna repair had put 16 and 13 diodes on two of them.
- Every estimate from the tree on takes the technology LEF's via resistance (20 ohm on Via1 to Via4) in place of the platform's tenth of it.
- The ECO stage starts with two clock rounds on the extracted tree, described below.
- The ECO stage ends by timing its result in both modes at the slow and fast corners on its own extraction, and make stops on any setup or hold miss. ``check-eco-bad`` shows the check reject the routed database before its ECO rounds.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis
     - 58,378 logic cells, as in the third pass
     - 1.3 min (with the cell list)
   * - floorplan, grid, global placement
     - 61,991 cells, 49.6%; 8 chains of 1,888 or 1,889 flops, one lockup latch
     - 1.3 min
   * - detailed placement
     - 72,699 cells, 51.6%; clk_core -0.725 ns before the setup repair, +0.158 ns after it; clk_pix +5.22 ns
     - 2.1 min
   * - clock tree
     - 34 buffers moved to their sinks and 49 far groups given a buffer; clk_core spread 0.686, 0.198 and 0.120 ns as built and after each balancing pass, 0.162 ns on legal places, with 4,153 pads; clk_pix 0.372 to 0.108 ns with 28 pads, and 14 pads at its root to meet clk_core; SRAM clock pins 0.356 to 0.460 ns ahead of the register mean
     - 19.9 min
   * - repair, func then shift
     - slow setup -0.113 to +0.181 ns, 1,433 hold buffers
     - 4.3 min
   * - global route
     - no overflow (Metal2 52.0%, Metal3 46.2%, Metal4 24.2%, Metal5 17.9%); 46 port diodes and 358 antenna diodes, of them 6 on two clock nets (43 on nine in the third pass); slow setup -0.118 ns on the global routes
     - 7.2 min
   * - detailed route
     - 0 DRC markers after three antenna rounds, 86,448 cells, 55.9%
     - 55.2 min
   * - ECO, clock round
     - on the extraction: clk_core 2.967 to 3.548 ns (spread 0.581), clk_pix 3.042 to 3.325 ns; 3,871 pads added and 84 taken out
     - 21.1 min
   * - ECO, skew round
     - clk_core 3.187 to 3.484 ns (0.297), clk_pix 3.281 to 3.423 ns; 963 pads added to the registers before 3.234 ns
     - 9.0 min
   * - ECO, functional rounds
     - before them slow setup -0.275 ns (TNS -2.49 ns) and fast hold -0.056 ns; 77 and 4 nets buffered at their drivers, 802 cells added; after them slow setup +0.095 ns, fast hold +0.013 ns
     - 29.7 min
   * - ECO, shift round
     - before it shift hold +0.011 ns at fast; 6 cells added
     - 7.4 min
   * - ECO timing check, final extraction
     - func slow setup +0.095 ns, hold +0.082 ns at slow and +0.030 ns at fast; shift hold +0.030 ns at fast; 0 DRC markers in every round
     - 2.3 min
   * - fill, final extraction, GDS, views
     - 92,106 cells, 2,012,696 um2, 56.81%; slow setup +0.095 ns, fast hold +0.030 ns
     - 5.5 min

The wall times come from the stage logs' times. Stages up to detailed routing ran at six threads, the ECO stage and after at twelve. The build up to detailed routing took 91 minutes and the ECO stage 69, so the layout took 2 hours 46 minutes of wall time in all, with the views.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - this pass
   * - clk_core registers at slow, final extraction, no derate
     - 2.930 to 3.509 ns, skew 0.579
     - 3.227 to 3.470 ns (mean 3.309), skew 0.244
   * - clk_core registers at fast
     - 1.304 to 1.625 ns, skew 0.321
     - 1.423 to 1.681 ns (mean 1.479), skew 0.258
   * - clk_pix registers at slow and fast
     - 2.867 to 3.138 and 1.253 to 1.377 ns
     - 3.250 to 3.400 and 1.410 to 1.496 ns
   * - clk_scan (both trees) at slow and fast, shift mode
     - skew 0.642 and 0.372 ns
     - skew 0.244 and 0.271 ns
   * - worst clock pin slew at typical
     - 0.309 ns (clk_pix, 10 pins over 0.150)
     - 0.054 ns
   * - antenna diodes on clock nets
     - 43 on nine nets
     - 6 on two nets
   * - tree buffers and clock gates
     - 3,875 and 210
     - 3,913 and 210
   * - pads (sg13g2_buf_2)
     - 6,597, all from the tree stage
     - 8,952, of them 4,118 from the tree stage and 4,834 from the ECO's clock rounds

The figures are from ``make check-skew`` and ``make check-clock-slew``, which time the final layout with the SDC's input drivers and without derates. The timing models give the insertion delay at the typical corner, without the input driver, as 1.503 to 2.205 ns on clk_core (the earliest being an SRAM clock pin) and 1.921 to 2.078 ns on clk_pix. The SRAM clock pins lie 0.489 to 0.747 ns ahead of the clk_core register mean at slow and 0.226 to 0.332 ns at fast.

The estimate of the tree still misses its long nets. One gated branch of tree_engine.stage_clk is the clearest case: a level-six net of the builder that feeds six cluster buffers was estimated at 0.274 pF with a 0.233 ns edge at its far buffer, and came out of extraction at 0.494 pF with a 0.649 ns edge, which made the registers behind that buffer 0.33 ns later than estimated. The clock round can only take pads off a late branch, and this one has none, so it sets the target 0.1 ns before that branch and pads the rest of the tree up to it. That is why the ECO adds more pads than the tree stage saved. A builder setting that keeps trunk nets short enough for the estimate to hold would remove most of them, and was not tried.

With one clock round the final skew was 0.302 ns at slow (a build at ``THREADS=8`` of commit 3502d39, whose final layout was then timed by the same check), because the pads planned on the earliest branches came out about 0.08 ns short. A second round with the first one's rule took the 99th percentile as its target again and planned 4,962 pads, so it was stopped before routing. The skew round leaves the bulk in place and pads only the registers more than 0.25 ns before the latest one.

SRAM pairs
----------

``scripts/pair_edge_drc.py`` clips the merged GDS (the kit's SRAM layouts are in it) to the two pairs' shared edges with 10 um round them, runs the kit's DRC deck in flat mode without density, and counts the markers that touch a band 3 um on each side of the shared edge. Markers elsewhere in a clip come from shapes that the clip cuts.

.. list-table::
   :header-rows: 1

   * - pair
     - third pass, abutted
     - this pass, 1.92 um apart
   * - line_ram and row_ram
     - 1,284 M2.b
     - none
   * - tree_ram0 and tree_ram1
     - 1,284 M2.b
     - none

The deck reported no NW.b1 marker on either clip. The earlier count of 516 NW.b1 markers came from a run on the whole layout in deep mode and was not repeated. The clips of this pass come from the ``THREADS=8`` build, whose macro places are those of the closing build.

Sign-off and own checks
-----------------------

``signoff run signoff/harmonium.toml -j 12 --record`` took 70 minutes, nearly all of it in drc, which ran beside the other checks, and ended with::

    SIGNOFF PASS harmonium: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no locked limits beside the clone and compared nothing. The run's figures are in runs/signoff.csv. ``signoff run signoff/harmonium.toml -j 12 --release`` on the same build and clone then took 23 minutes and ended with ``SIGNOFF PASS harmonium: 29 passed``, its record check finding every figure equal to the recorded one.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - this pass
   * - setup slack, slow, 5% OCV, both modes
     - +0.178 ns
     - +0.289 ns
   * - hold slack, both corners, both modes
     - +0.053 ns
     - +0.059 ns
   * - clock pin slew at typical
     - 299 ps, open
     - 53 ps
   * - port skew at slow, clk_core and clk_pix
     - 0.075 and 0.184 ns
     - 0.079 and 0.125 ns
   * - cell area, utilization
     - 1,981,711 um2, 56.31%
     - 2,012,696 um2, 56.81%
   * - wire length
     - 7.31 m
     - 7.35 m
   * - power at typical on the workload
     - 129.28 mW, clock network 58.62 mW
     - 139.21 mW, clock network 68.47 mW
   * - static IR drop, VSS and VDD
     - 0.106% and 0.054%
     - 0.068% and 0.077%

The clock network's share of the power rose from 45% to 49%. Of the 9.85 mW added, most is the pads that the ECO's clock rounds put in front of the registers behind the early branches.

The project's own checks, run by the same ``make signoff``, all passed: check-final-cells (34 masters in the netlist, 37 cell definitions in the GDS, none banned), check-outline (56.81%), check-hold-buffers (2,754 buffers, 1.24% of cell area), check-skew and check-clock-slew (figures above, in both modes at every corner they read) and scan-shift (eight chains of 1,888 or 1,889 flops through the final netlist in 2,145 cycles).

What this build does not show
-----------------------------

- The first ``make signoff`` at commit 88409e3 ran the layout and the own checks but stopped at sign-off, which refuses ``--release`` together with ``--record``. The Makefile was corrected (commit 5e2bb4f), and the recipe's sign-off command, ``signoff run signoff/harmonium.toml -j 12 --record``, was then run by hand on the same build and clone. No stage was built by hand.
- The build folder was not empty when make reached the ECO stage, for the reason given at the top. While the ECO stage was being changed, flow/clock_tree.tcl was edited once and then put back byte for byte. One make run in between had already rewritten the tree stage's stamp. That stamp was copied back, with its date, from the first build folder, so that make would not rebuild the tree from the same inputs. A single ``make signoff`` from an empty folder at the final commit has not been run. The release build (full_pass_release.rst) later ran it and gave the same figures.
- Sign-off reads the SRAMs as black boxes, and no density check was run. The DRC deck on the clips above is the only check of the merged SRAM layouts.
- The clock tree's pads are 36% more than in the third pass. A tree stage that keeps trunk nets short enough for the estimate to hold was not tried.
- The sign-off bench took 43 s for its ten runs, over the 40 s that the tool names for gatesim and mutants.
