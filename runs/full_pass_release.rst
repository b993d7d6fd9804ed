Release build
=============

The release build is one ``make signoff THREADS=12`` on a clean clone of commit bb880c8 with an empty build folder, with nothing done by hand between its start and its end. The RTL is the frozen one (commit 03f5c3a), and the stage scripts are those of commit 88409e3, the closing build's (runs/full_pass_closing.rst). Since that commit only the Makefile's sign-off recipe, documents, records and the equivalence tests have changed. The make command ran the layout, the hand-off views, ``signoff run signoff/harmonium.toml -j 12 --record`` and the project's own checks. ``signoff run signoff/harmonium.toml -j 12 --release`` then ran on the same build and clone and passed.

The build started at 13:12:25 UTC and make ended at 17:55:48 UTC with exit status 0, a wall time of 4 hours 43 minutes (4:43:23 by ``/usr/bin/time``). The layout, from synthesis to the last view, took 2 hours 54 minutes, the recorded sign-off run 94 minutes and the own checks 16 minutes.

Stages
------

Every stage ran at twelve threads. The wall times come from the times of the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis, with the cell list
     - 58,378 logic cells; 84 cells in the kit, 26 removed, 58 allowed
     - 1.0 min
   * - floorplan, grid, global placement
     - 61,991 cells, 49.6%; 15,107 flops in 8 chains, one lockup latch
     - 1.6 min
   * - detailed placement
     - 72,699 cells, 51.6%
     - 1.6 min
   * - clock tree
     - 34 buffers moved to their sinks and 49 far groups given a buffer; clk_core spread 0.686 ns as built, 0.162 ns on legal places with 4,153 pads; clk_pix 0.108 ns
     - 15.8 min
   * - repair, func then shift
     - slow setup -0.113 to +0.181 ns; 1,401 hold buffers in func mode, 1,433 in shift mode
     - 4.7 min
   * - global route
     - 46 port diodes; slow setup -0.118 ns, fast hold -0.205 ns on the global routes
     - 8.1 min
   * - detailed route
     - 0 DRC markers after three antenna rounds, 86,448 cells, 55.9%
     - 34.2 min
   * - ECO, clock round
     - clk_core 2.967 to 3.548 ns on the extraction (spread 0.581); 3,871 pads added and 84 taken out
     - 31.1 min
   * - ECO, skew round
     - 963 pads added
     - 13.6 min
   * - ECO, functional rounds
     - slow setup -0.275 to +0.095 ns, fast hold -0.056 to +0.013 ns
     - 43.7 min
   * - ECO, shift round
     - shift hold +0.011 ns at fast before it
     - 8.4 min
   * - ECO timing check, final extraction
     - func slow setup +0.095 ns, hold +0.082 ns at slow and +0.030 ns at fast; shift hold +0.030 ns at fast; PASS in both modes
     - 2.8 min
   * - fill, final extraction, GDS, views
     - 92,106 cells, 2,012,696 um2, 56.81%; 201,137 fill cells; six views
     - 7.1 min

Every figure of every stage, and the layout picture drawn from the final DEF, is equal to the closing build's. The clock and ECO rounds took longer than in the closing build at the same thread count; the run times were not examined further.

Sign-off
--------

``signoff run signoff/harmonium.toml -j 12 --record`` took 94 minutes, nearly all of it in drc (5,608 s), which ran beside the other checks, and ended with::

    SIGNOFF PASS harmonium: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

In this clone the lock check found the locked limits, compared them and passed, which makes 29 checks against the closing build's 28. The run's figures, written to runs/signoff.csv, are equal to the closing build's in every column: setup slack +0.289 ns at slow with 5% OCV, hold slack +0.059 ns, 139.21 mW at typical on the workload, 2,012,696 um2 of cells, 7.35 m of wire.

``signoff run signoff/harmonium.toml -j 12 --release`` ran on the same build and clone from 17:56 to 18:19 UTC (1,405 s) and ended with::

    SIGNOFF PASS harmonium: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check passed 16 of 16 items, every recorded figure equal to runs/signoff.csv. Its report gives a clock pin slew of 53.3 ps at typical (u_pix_reset.stage2), port skew at slow of 0.079 ns on clk_core, 0.125 ns on clk_pix and 0.163 ns on clk_scan, 139.21 mW at typical on the workload with the clock network at 68.47 mW, and static IR drop of 0.068% on VSS and 0.077% on VDD. Its drc check took 1,388 s against the recorded run's 5,608 s; why the recorded run's DRC took four times as long was not looked into.

Own checks
----------

The same ``make signoff`` ran the project's own checks after sign-off, and all passed:

- check-final-cells: 34 masters and 92,106 instances in the netlist, 51 masters in the GDS, of them 37 allowed cell definitions, none banned.
- check-outline: 56.81% utilization, die width 1.5000 times its height.
- check-hold-buffers: 2,754 hold buffers, 1.24% of the cell area against 8%.
- check-skew: clk_core 0.244 ns at slow and 0.258 ns at fast, clk_pix 0.149 and 0.087 ns; clk_scan in shift mode 0.244 and 0.271 ns; limit 0.300 ns.
- check-clock-slew: worst clock pin slew at typical 0.048 ns on clk_core and 0.054 ns on clk_pix, 0.054 ns on clk_scan in shift mode, none over 0.150 ns.
- scan-shift: eight chains of 1,888 or 1,889 flops through the final netlist in 2,145 cycles.

Hand-off records from this build
--------------------------------

Once the views were written, while make's sign-off run was in its drc check, the commands of ``make compare-views`` were run by hand on this build's views and routed database, at two threads and outside make, and wrote runs/views_compare.rst. They only read the build. The pin table that ``make pin-table`` writes from this build's abstract is equal to doc/pins.rst, and the layout picture drawn from this build's final DEF is byte for byte runs/layout.png.
