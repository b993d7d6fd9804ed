Release 1.1 candidate build
===========================

The release 1.1 candidate build is one ``make signoff THREADS=12`` on a clean clone of commit a6fdf3f with an empty build folder, with nothing done by hand between its start and its end. The RTL is the frozen one (commit 03f5c3a). The clone was made at commit 26b3bbf, and while synthesis ran it was brought to a6fdf3f, whose only change empties signoff/pending, a file that no stage reads. The make command ran the layout, the hand-off views, ``signoff run signoff/harmonium.toml -j 12 --record`` and the project's own checks. Sign-off passed and the own check check-skew failed, so the build is not release 1.1, and the release run was not started.

The build started at 03:33:22 UTC and make ended at 07:38:05 UTC with exit status 2, a wall time of 4 hours 5 minutes. The layout, from synthesis to the last view, took 2 hours 32 minutes, the recorded sign-off run 82 minutes and the own checks 11 minutes.

Stages
------

Every stage ran at twelve threads. The wall times come from the times of the stage logs.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis, with the cell list
     - 58,378 logic cells, as in release 1.0
     - 1.6 min
   * - floorplan, grid, global placement
     - 61,991 cells, 49.6%; 15,107 flops in 8 chains, one lockup latch
     - 1.2 min
   * - detailed placement
     - 72,699 cells, 51.6%, equal to release 1.0
     - 2.1 min
   * - clock tree
     - 36 buffers moved to their far sinks and 54 far groups given a buffer; 43 loads moved off nets across a macro and 21 left on them; 92 registers moved from branch nodes to leaves; clk_core 0.702 ns as built, 0.327, 0.273 and 0.224 ns after each pass, 0.245 ns on legal places, with 797 pads; clk_pix 0.087 ns with 32 pads and 15 at its root; SRAM clock pins 0.363 to 0.451 ns ahead of the register mean
     - 14.3 min
   * - repair, func then shift
     - slow setup +0.064 ns; 1,664 hold buffers in func mode and 1,695 after shift mode
     - 4.2 min
   * - global route
     - 46 port diodes; slow setup -0.254 ns, hold -0.005 ns at slow and +0.010 ns at fast
     - 6.7 min
   * - detailed route
     - 0 DRC markers after two antenna rounds, 82,988 cells, 54.9%
     - 27.2 min
   * - ECO, clock round
     - on the extraction: clk_core 3.161 to 3.654 ns (spread 0.493), clk_pix 3.284 to 3.519 ns; 376 pads added and 13 taken out
     - 17.1 min
   * - ECO, skew round
     - clk_core 3.242 to 3.566 ns (0.323), clk_pix 3.388 to 3.585 ns; 17 pads added, 1,261 clk_core and 68 clk_pix leaves slowed by a smaller buffer
     - 18.6 min
   * - ECO, functional rounds
     - slow setup -0.584 ns before them and +0.022 ns after the first; 57 and 4 nets over a slew or capacitance limit buffered at their drivers
     - 41.3 min
   * - ECO, shift round
     - shift hold +0.007 ns at fast before it; 3 cells added, no net over a limit
     - 8.1 min
   * - ECO timing check, final extraction
     - func slow setup +0.038 ns, hold +0.076 ns at slow and +0.009 ns at fast; shift hold +0.009 ns at fast; PASS in both modes
     - 2.6 min
   * - fill, final extraction, GDS, views
     - 84,363 cells, 1,873,920 um2, 54.6%; 210,778 fill cells; six views
     - 7.3 min

Compared with the trial build of commit ee25c85 (runs/clock_tree_power.rst), the clock round started from an extracted clk_core spread of 0.493 ns against 0.624 ns, and the pixel FIFO registers that the trial left 800 um from their repeater now have a buffer beside them. The skew round's smaller leaf buffers took 36,000 um2 of cell area out (54.9% to 54.4% before the functional rounds).

Sign-off
--------

``signoff run signoff/harmonium.toml -j 12 --record`` took 82 minutes, 4,914 s of it in drc, and ended with::

    SIGNOFF PASS harmonium: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both power goals passed: 103.86 mW at typical on the workload, of which the clock network took 33.49 mW. Setup slack was +0.221 ns at slow with 5% OCV and hold slack +0.055 ns (fast corner). The worst clock pin slew at typical was 89.3 ps (u_tree_engine.lane[5].u_lane.first3), and port skew at slow was 0.087 ns on clk_core and 0.223 ns on clk_pix. Static IR drop was 0.076% on VSS and 0.046% on VDD. The electrical check passed with no pin over its limit, and clocks passed, so both misses of the trial build are gone. The run wrote its figures to runs/signoff.csv in the build's clone. That file was not committed, because the build is not a release, so runs/signoff.csv still holds release 1.0.

Own checks
----------

The same ``make signoff`` ran the project's own checks after sign-off. check-skew failed in both modes, and the rest passed:

- check-final-cells: 34 masters and 84,363 instances in the netlist, 51 masters in the GDS, of them 37 allowed cell definitions, none banned.
- check-outline: 54.56% utilization (54.0 to 58.0% allowed), die width 1.5000 times its height.
- check-hold-buffers: 2,802 hold buffers, 1.36% of the cell area against 8%. The SRAM clock pins lead the registers at their pins by 0.391 to 0.569 ns.
- check-skew: FAIL. clk_core 0.317 ns at slow and 0.181 ns at fast, clk_pix 0.266 and 0.128 ns, clk_scan in shift mode 0.330 and 0.181 ns; limit 0.300 ns.
- check-clock-slew: worst clock pin slew at typical 0.092 ns on clk_core and 0.078 ns on clk_pix, 0.092 ns on clk_scan in shift mode, none over 0.150 ns.
- scan-shift: eight chains of 1,888 or 1,889 flops through the final netlist in 2,145 cycles.

The check-skew lines at slow were::

    check_skew: FAIL func  clk_core  slow  14593  3.239  3.411  3.556  0.317, over the 0.300 ns limit
        (earliest u_tree_engine.bank[3].u_bank.capture_on[2]$_DFF_PN0_/CLK, latest u_tree_engine.tree_data[96]$_DFF_PN0_/CLK)
    check_skew: FAIL shift clk_scan  slow  15107  3.239  3.409  3.569  0.330, over the 0.300 ns limit
        (earliest u_tree_engine.bank[3].u_bank.capture_on[2]$_DFF_PN0_/CLK, latest u_pix_fifo.u_read_pointer_sync.stage2[3]$_DFF_PN0_/CLK)

Skew miss
---------

Each ECO database was timed again as check-skew times it, on its own extraction. The earliest register, capture_on[2], sat at 3.249 ns before the skew round and 3.242 ns after it. Its leaf buffer drives it and a far-group buffer (clock_far_24) 300 um away whose two registers lack only 0.067 ns, so the leaf could not be padded for capture_on[2] alone, and the balancing pads by whole nodes only. The skew round now pads such a register on its own.

The second cause was the skew round's smaller leaf buffers (commit 06a954d). It slowed 1,261 clk_core and 68 clk_pix leaves, each within what it lacked as measured at its own output. The smaller leaves load their parents less, so the parents sped up and took their other leaves with them. Under the filter bank's gclk_job gate, a split buffer with eight leaves went from 3.134 to 3.077 ns once its leaves were made buf_4, and the job_cell registers moved from 3.335 ns to 3.288 ns, then to 3.262 ns after the first functional round. On the final layout 35 job_cell registers lie between 3.260 and 3.268 ns, so padding capture_on[2] alone would have left clk_scan at 0.309 ns. The resizing is taken out again. The trial build, which had none, read 0.277 ns.

Commit 66d640d makes both changes. The tree stage is unchanged by it, so a build of it repeats this one up to detailed routing.

ECO trials on this build
------------------------

The ECO stage was then run again by hand on a copy of this build, outside make and at eight or twelve threads, to try the skew round before a full build. The clock round, repeated from 08_detail_route, gave exactly this build's figures (374 and 2 pads added, 12 and 1 taken out), so the later trials start from its database. check-skew's script timed each result in shift mode at slow, where clk_scan spans both trees.

.. list-table::
   :header-rows: 1

   * - skew round
     - pads
     - clk_scan at slow after it (check-skew)
   * - this build (06a954d), goal 0.25 ns, leaves made smaller
     - 17, and 1,329 leaves resized
     - 0.330 ns on the final layout
   * - 66d640d, goal 0.25 ns, registers beside a later branch padded
     - 19
     - 0.322 ns (entry[3].addr[8] at 3.263 ns)
   * - goal 0.20 ns, any register that still lacks a pad padded, two skew rounds
     - 181, then 225
     - 0.316 ns (port[4].read_data[15] at 3.269 ns)
   * - as above, each round planning again on its padded tree until nothing lacks a pad
     - 181, 69, 5; then 172, 88, 16
     - 0.227 ns (3.358 to 3.585 ns), and 0.145 ns at fast: PASS

The second trial showed a further cause. entry[3].addr[8] sat at 3.306 ns before the round, 1 ps short of a whole pad, and at 3.263 ns after it, untouched. A pad loads its parent with 2.5 fF where the tree buffer behind it loaded it with up to 15.9 fF (sg13g2_buf_16), so every branch that gets a pad speeds up its unpadded siblings, as the smaller leaves of this build did. The skew round planned its pads once, on the tree before them, and did not see it. The round now plans again on the padded tree, which the timer reads with the new loads at once, and converged in three passes. After the first such round the ECO read clk_core at 3.338 to 3.557 ns and clk_pix at 3.388 to 3.585 ns, a spread of 0.247 ns against the goal of 0.20 ns, so rerouting the padded nets still moved some registers by about 0.05 ns, which the second skew round takes up.

After the first functional round of the last trial (57 nets buffered, 773 cells added) check-skew read 0.243 ns at slow (3.327 to 3.570 ns) and 0.161 ns at fast, still within the limit. Its second functional round, its shift round and the ECO timing check had not ended when this record was written. Its final timing and the clock power with about 1,730 pads (1,230 in this build) are therefore not known, and only a full build decides them.

Clock tree against release 1.0
------------------------------

The tree cells were counted on the final database by what each drives. Tree buffers include the SRAM, split and far-group buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bb880c8)
     - Candidate (a6fdf3f)
   * - tree buffers
     - 3,933: 3,808 buf_16, 125 buf_8
     - 3,960: 1,631 buf_16, 439 buf_8, 1,117 buf_4, 773 buf_2
   * - clock gates
     - 210
     - 210
   * - balancing pads (tree stage, ECO)
     - 8,952 (4,118, 4,834)
     - 1,230 (837, 393)
   * - mean register arrival, clk_core, slow / fast (check-skew)
     - 3.309 / 1.479 ns
     - 3.411 / 1.504 ns
   * - mean register arrival, clk_pix, slow / fast (check-skew)
     - 3.281 / 1.434 ns
     - 3.350 / 1.450 ns
   * - clock network power, typical, workload
     - 68.47 mW
     - 33.49 mW
   * - total power
     - 139.21 mW
     - 103.86 mW

The buf_2 and most buf_8 tree buffers are the leaves that the skew round made smaller, which commit 66d640d no longer does. The trial build without them had 36.52 mW in the clock network.

Hand-off records from this build
--------------------------------

Once the views were written, while make's sign-off run was in its first checks, the commands of ``make compare-views`` were run by hand on this build's views and routed database, at two threads and outside make. They wrote runs/views_compare.rst in the build's clone only. The committed comparison, the pin table, the layout picture and the integration notes stay those of release 1.0, because this build's views are not released. The models give an insertion delay on clk_core of 2.507 to 3.337 ns at slow and 1.135 to 1.534 ns at fast, against 2.314 to 3.259 ns and 1.059 to 1.619 ns in release 1.0.
