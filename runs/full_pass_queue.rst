Sign-off build of the parser-first detection queue
==================================================

This build is one ``make signoff THREADS=12`` on a clean clone of commit 64c611b with an empty build folder, with nothing done by hand between its start and its end. Its RTL is that of commit 2af858c, where the detection queue serves the stream parser ahead of the tree engine (bench.rst, Parser records behind a full detection queue), with one comment reworded at 64c611b. Its stage scripts are those of commit 3cba176, whose ECO repeats the functional rounds until their extraction meets setup and hold (eco_rounds.rst). The make command ran the layout, the hand-off views, ``signoff run signoff/harmonium.toml -j 12 --record`` and the project's own checks. The release run followed on the same build, so the build with its record (commit aa66c10) is release 1.1.

The build started at 00:54:45 UTC and make ended at 05:24:05 UTC with exit status 0, a wall time of 4 hours 29 minutes. The layout, from synthesis to the last view, took 2 hours 54 minutes, the recorded sign-off run 86 minutes and the own checks 9 minutes.

Stages
------

Every stage ran at twelve threads. The wall times come from the times of the stage logs. Every figure up to the second skew round equals that of the build in eco_rounds.rst, which ran the same stage scripts up to that point on the same logic.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis, with the cell list
     - 57,692 logic cells
     - 1.6 min
   * - floorplan, grid, global placement
     - 61,305 cells, 49.4%; 15,107 flops in 8 chains, one lockup latch
     - 1.2 min
   * - detailed placement
     - 71,872 cells, 51.4%; slow setup -0.874 ns before the stage's setup repair and +0.098 ns after it
     - 2.3 min
   * - clock tree
     - 133 registers moved from branch nodes to leaves; clk_core 0.858 ns as built, 0.339, 0.274 and 0.277 ns after each pass, with 742 pads; clk_pix 0.101 ns; SRAM clock pins 0.346 to 0.474 ns ahead of the register mean
     - 13.1 min
   * - repair, func then shift
     - slow setup +0.013 ns; 2,411 hold buffers in func mode and 2,457 after shift mode
     - 4.8 min
   * - global route
     - no overflow; 46 port diodes; slow setup -0.408 ns, hold +0.001 ns at fast
     - 11.9 min
   * - detailed route
     - 0 DRC markers after two antenna rounds, 83,085 cells, 54.9%
     - 31.2 min
   * - ECO, clock round and two skew rounds
     - on the extraction: clk_core 3.368 to 3.781 ns, 312 pads added and 6 taken out; then 3.463 to 3.762 ns, 16 pads added; the second skew round found nothing to pad
     - 37.1 min
   * - ECO, functional rounds
     - slow setup -1.140 ns and fast hold -0.105 ns before them, -0.262 and -0.006 ns after the first (1,088 cells), +0.102 and +0.026 ns after the second (64 cells); the check passed after the second, so no third round ran
     - 49.6 min
   * - ECO, shift round and check
     - shift hold -0.027 ns at fast before it; 17 cells, one of them a buffer at a hold miss that repair_timing left on its driver; func slow setup +0.102 ns, fast hold +0.030 ns, shift hold +0.030 ns; PASS in both modes
     - 13.1 min
   * - fill, final extraction, GDS, views
     - 84,668 cells, 1,910,565 um2, 55.2%; 207,378 fill cells; six views
     - 8.6 min

The functional rounds used a setup margin of 0.15 ns from the first round, where the build in eco_rounds.rst used 0.05 ns and needed more rounds than it had. Each round listed the hold misses of its source's extraction and buffered at its pin each one that repair_timing left on its old driver: 19 of 137 in the first functional round, 2 of 2 in the second and 1 of 2 in the shift round. Which endpoints these were is not written in the logs.

Sign-off
--------

``signoff run signoff/harmonium.toml -j 12 --record`` took 86 minutes, nearly all of it in drc (5,020 s), which ran beside the other checks, and ended with::

    SIGNOFF PASS harmonium: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

signoff/pending then held one row of the project's own, check-skew, which the sign-off command does not read. The run's figures were written to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bb880c8)
     - This build
   * - setup slack, slow, 5% OCV
     - +0.289 ns
     - +0.292 ns (u_tree_engine.bank[3].u_bank.grant_addr[4] to u_feature_store.request_addr[47])
   * - hold slack, worst corner and mode
     - +0.059 ns
     - +0.063 ns at fast (u_det_queue.g_entry[0].entry[31] to g_entry[10].entry[36] SCD)
   * - total power, typical, workload
     - 139.21 mW
     - 106.34 mW (goal at most 112 mW)
   * - clock network power
     - 68.47 mW
     - 36.15 mW (goal at most 40 mW)
   * - static IR drop, VSS / VDD
     - 0.068% / 0.077%
     - 0.142% / 0.047%
   * - clock pin slew, typical
     - 53.3 ps
     - 89.4 ps (u_tree_engine.skid_close)
   * - port skew at slow, clk_core / clk_pix / clk_scan
     - 0.079 / 0.125 / 0.163 ns
     - 0.075 / 0.081 / 0.105 ns
   * - cell area
     - 2,012,696 um2
     - 1,910,570 um2
   * - wire length
     - 7.35 m
     - 7.15 m
   * - tree engine cycles per tree (bench_tree_cycles)
     - 4.74
     - 4.74
   * - coverage, lines / branches
     - 99.80% / 99.76%
     - 99.80% / 99.76%
   * - mutants, default draw / control
     - 27 of 30 / 20 of 20
     - 26 of 30 / 20 of 20

The bench passed its eleven runs, queue_order among them. The mutants check passed the bars with survivors 5, 11, 25 and 28. Mutant 28 (``u_tree_engine.group[3].fresh`` never reset) had been proved equivalent by the tool on the frozen RTL, and on this RTL its proof stopped at the tool's CPU limit without a verdict (mutants.rst, Default draw on the parser-first detection queue).

``signoff run signoff/harmonium.toml -j 12 --release`` then ran on the same build and clone from 05:24:46 to 05:49:29 UTC, after runs/signoff.csv from the recorded run and an empty signoff/pending had been committed there as aa66c10, and ended with::

    SIGNOFF PASS harmonium: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 16 of 16 items and its figures equal the recorded run's. Its drc check took 1,460 s against the recorded run's 5,020 s, as in release 1.0 (1,388 s against 5,608 s); the cause was not looked into.

Own checks
----------

The same ``make signoff`` ran the project's own checks after sign-off, and all passed:

- check-final-cells: 34 masters and 84,668 allowed instances in the netlist, 51 masters in the GDS, of them 37 allowed cell definitions, none banned.
- check-outline: 55.16% utilization, die width 1.5000 times its height.
- check-hold-buffers: 4,072 hold buffers (sg13g2_buf_2), 1.93% of the cell area against 8%. The SRAM clock pins lead the registers at their pins by 0.455 to 0.678 ns at slow.
- check-skew: clk_core 0.222 ns at slow and 0.139 ns at fast, clk_pix 0.150 and 0.086 ns; clk_scan in shift mode 0.222 and 0.173 ns; limit 0.300 ns.
- check-clock-slew: worst clock pin slew at typical 0.091 ns on clk_core and clk_scan and 0.035 ns on clk_pix, none over 0.150 ns.
- scan-shift: eight chains of 1,888 or 1,889 flops through the final netlist in 2,145 cycles.

The clock trees hold 2,778 sg13g2_buf_16, 147 sg13g2_buf_8 and 1,072 sg13g2_buf_4 tree buffers, 210 clock gates and 1,122 balancing pads (764 from the tree stage, 358 from the ECO), counted on the final database by tracing both clock pins. These equal the ECO trial in eco_rounds.rst, whose layout this build repeats up to the functional rounds.

Hand-off records from this build
--------------------------------

Once the views were written, while make's sign-off run was in its drc check, the commands of ``make compare-views`` were run by hand on this build's views and routed database, outside make, and wrote runs/views_compare.rst. They only read the build. The layout picture, runs/layout.png, was drawn from this build's final DEF by flow/picture.py.
