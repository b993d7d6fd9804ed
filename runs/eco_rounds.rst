ECO functional rounds
=====================

The first build of the mended detection queue (RTL 2af858c) was one ``make signoff THREADS=12`` from an empty build folder on a clean clone. The clone was made at commit 2af858c and brought to 8546e58 during the tree stage. The commits between change the testbench, its cases, design.json's bench list, the documents and Makefile targets outside the flow, so no stage read them. The build stopped at the ECO stage's own timing check, before sign-off. The recipe was given a third functional round (commit 15e7680) and make was started again in the same folder, where every stage up to detailed routing was current, so the ECO ran again from 08_detail_route. It stopped at the same check. Two more rounds were then run by hand on that folder to find the cause. None of this is a release build, and no sign-off ran.

Layout up to routing
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - wall time
   * - synthesis, with the cell list
     - 57,692 logic cells (58,378 in release 1.0)
     - 2 min
   * - floorplan, grid, global placement
     - 61,305 cells, 49.4%; 15,107 flops in 8 chains, one lockup latch
     - 1 min
   * - detailed placement
     - 71,872 cells, 51.4%
     - 2 min
   * - clock tree
     - 133 registers moved from branch nodes to leaves; clk_core 0.858 ns as built, 0.339, 0.274 and 0.277 ns after each pass, with 742 pads; clk_pix 0.101 ns; SRAM clock pins 0.346 to 0.474 ns ahead of the register mean
     - 11 min
   * - repair, func then shift
     - slow setup +0.013 ns; 2,411 hold buffers in func mode and 2,457 after shift mode
     - 5 min
   * - global route
     - slow setup -0.408 ns, hold +0.001 ns at fast
     - 10 min
   * - detailed route
     - 0 DRC markers, 83,085 cells, 54.9%
     - 29 min

The clock rounds then did what they were built to do. The clock round read clk_core at 3.368 to 3.781 ns on the extraction and added 312 pads. After the first skew round (24 pads) the registers of both trees lay between 3.542 and 3.762 ns, a spread of 0.220 ns, and the second skew round found nothing to pad. The tree then held 2,778 sg13g2_buf_16, 147 sg13g2_buf_8 and 1,072 sg13g2_buf_4 tree buffers, 210 clock gates and 1,122 pads (770 from the tree stage).

Functional rounds
-----------------

Each round is timed on the extraction of the round before, as the ECO check times the last one:

.. list-table::
   :header-rows: 1

   * - database
     - made by
     - slow setup (ns)
     - fast hold (ns)
   * - 08_eco_0
     - second skew round
     - -1.140
     - -0.105
   * - 08_eco_1
     - first functional round, 1,058 cells
     - -0.285
     - -0.008
   * - 08_eco_2
     - second functional round, 79 cells
     - -0.080
     - -0.002
   * - 08_eco_3
     - third functional round (15e7680), 6 cells
     - -0.057
     - -0.002
   * - 08_eco after the shift round
     - shift round, 5 cells
     - -0.057
     - -0.002 (ECO check FAIL)

The second start repeated the first one's lines exactly up to 08_eco_2, at the same thread count. The check's lines were::

    eco_check: func  slow  setup WNS   -0.057 TNS     -0.061  hold WNS    0.107 TNS      0.000
    eco_check: func  fast  setup WNS    2.391 TNS      0.000  hold WNS   -0.002 TNS     -0.002
    eco_check: FAIL func misses setup or hold on 08_eco

The setup miss was u_tree_engine.entry_last to entry_root_after[25]. repair_timing read the path at -0.260 ns once repair_design had re-estimated its nets, took it to +0.038 ns, and the routed result gave 0.023 ns back of that. The hold miss was a scan input, u_channel_unit.u_sums.row[4] to u_tree_engine.entry_root[26] SCD, with no cell between. repair_timing listed it at -0.002 ns in every round and reported every endpoint mended, but never changed that net. The same database read alone with the round's parasitics showed -0.002 ns, so the endpoint was read as mended only after the setup repair had re-estimated a neighbouring net.

Trials by hand
--------------

A fourth round from 08_eco_3 with a setup margin of 0.15 ns (0.05 before) mended entry_root_after[25] (+0.07 ns), and the shift round and check that followed read -0.137 ns. The new miss, lane[4].rest_right0, had been +0.094 ns. The round had swapped the inputs A1 and A2 of _192008_ (sg13g2_o21ai_1), and the router then took the 940 um net to it, driven by _191491_ from 2005 um by 518 um, a new way. Its load went from 0.212 to 0.242 pF and the path lost 0.231 ns::

    before:  1    0.212    1.041    0.814    9.536 v _191491_/Y (sg13g2_nand2_2)
    after:   1    0.242    1.180    0.965    9.687 v _191491_/Y (sg13g2_nand2_2)

The hold miss stayed at -0.002 ns. That round also buffered any pin that still missed hold after repair_timing, and found none, since repair_timing's own view then read the endpoint as mended.

The same round with ``-skip_pin_swap`` stopped in its setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver _164519_/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_110868_/Y' and net '_033000_' at grid (1105200, 1134000): found route to 1 pins, expected 6

Without pin swaps repair_timing tried to buffer a net of the incremental global route that it could not rebuild, so pins are still swapped.

A third trial listed the hold misses of the extraction at the start of the round, before any repair, and buffered each one that repair_timing left on its old driver. It placed one sg13g2_buf_2 at entry_root[26] SCD, and 08_eco_5 read on its own extraction::

    eco_check: func  slow  setup WNS    0.073 TNS      0.000  hold WNS    0.107 TNS      0.000
    eco_check: func  fast  setup WNS    2.391 TNS      0.000  hold WNS     0.03 TNS      0.000
    eco_check: PASS func on 08_eco_5

Its setup repair was that of the first trial, and lane[4].rest_right0 kept its route this time, so the pin-swap loss does not come back in every run.

Changes
-------

- The functional rounds repeat until their extraction meets setup and hold, at least two and at most four (flow/eco_rounds.sh). eco_check.tcl times any round's database.
- The ECO's setup margin is 0.15 ns.
- The hold misses of the extraction are listed at the start of each functional and shift round, and each that repair_timing leaves on its old driver gets a buffer at its pin where its setup slack is at least 0.5 ns.

The whole ECO with these changes has not been run, so whether a clean build now passes its ECO check is not known. The next clean build, of commit 64c611b, passed it after two functional rounds (full_pass_queue.rst).

Trial to sign-off
-----------------

The folder was then finished by hand from 08_eco_5: the shift round with the new hold step (one buffer), the ECO check, fill, the final extraction and the GDS, with the scripts of commit 3cba176 and the commands of the Makefile, followed by ``signoff run signoff/harmonium.toml -j 12`` into a folder of its own and the project's own check scripts, run directly. It is a trial and not a release build, because its ECO is not the one that the committed recipe makes.

::

    eco_check: func  slow  setup WNS    0.073 TNS      0.000  hold WNS    0.107 TNS      0.000
    eco_check: func  fast  setup WNS    2.391 TNS      0.000  hold WNS     0.03 TNS      0.000
    eco_check: shift fast  setup WNS   18.565 TNS      0.000  hold WNS     0.03 TNS      0.000
    check_skew: func  clk_core  slow       14593     3.535     3.644     3.762     0.227
    check_skew: shift clk_scan  slow       15107     3.535     3.644     3.762     0.227
    check_skew: shift clk_scan  fast       15107     1.522     1.610     1.694     0.173

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bb880c8)
     - Candidate (a6fdf3f)
     - This trial (RTL 2af858c)
   * - tree buffers
     - 3,933: 3,808 buf_16, 125 buf_8
     - 3,960: 1,631 buf_16, 439 buf_8, 1,117 buf_4, 773 buf_2
     - 3,997: 2,778 buf_16, 147 buf_8, 1,072 buf_4
   * - balancing pads (tree stage, ECO)
     - 8,952 (4,118, 4,834)
     - 1,230 (837, 393)
     - 1,122 (764, 358)
   * - check-skew, clk_core slow / fast
     - 0.244 / 0.258 ns
     - 0.317 / 0.181 ns
     - 0.227 / 0.141 ns
   * - check-skew, clk_pix slow / fast
     - 0.149 / 0.087 ns
     - 0.266 / 0.128 ns
     - 0.150 / 0.086 ns
   * - check-skew, clk_scan slow / fast
     - 0.244 / 0.271 ns
     - 0.330 / 0.181 ns
     - 0.227 / 0.173 ns
   * - mean register arrival, clk_core slow / fast
     - 3.309 / 1.479 ns
     - 3.411 / 1.504 ns
     - 3.644 / 1.611 ns
   * - hold buffers (check-hold-buffers)
     - 2,754 (1.24%)
     - 2,802 (1.36%)
     - 4,074 (1.93%)
   * - utilization (check-outline)
     - 56.81%
     - 54.56%
     - 55.15%
   * - clock pin slew, typical (check-clock-slew)
     - 0.054 ns
     - 0.092 ns
     - 0.091 ns

scan-shift passed (8 chains, 2,145 cycles), and so did check-outline, check-hold-buffers and check-clock-slew.

The sign-off run took 88 minutes, 4,951 s of it in drc, and ended with::

    SIGNOFF FAIL harmonium (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed, both power goals among them: the clock network took 36.15 mW and the block 106.35 mW at typical on the workload. Setup slack was +0.295 ns at slow with 5% OCV and hold slack +0.063 ns. The record check compares a run's figures with runs/signoff.csv, which holds release 1.0, and failed on cell area (1.910 against 2.013 mm2), power (106.35 against 139.21 mW) and wire length (7.15 against 7.35 m), as it must for a run that is not recorded. The SRAM clock pins lead the register mean by 0.473 to 0.684 ns at slow, more than the 0.4 ns that the tree stage plans, because the ECO's pads delayed the registers and not the macros.
