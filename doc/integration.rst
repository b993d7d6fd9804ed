Harmonium-PDET integration notes
================================

Harmonium-PDET is delivered to the SoC as one flat hard macro, ``harmonium``, of 3073.14 x 2048.76 um on IHP SG13G2. It contains the standard cells of the automotive restricted cell list and ten 512x64 single-port SRAMs, and it uses Metal1 to TopMetal1 only. Signal pins lie on Metal3 on the west and east edges and on Metal4 on the south edge. The supply pins are TopMetal1 stripes, and TopMetal2 above the block belongs to the SoC. The ports and their behaviour are defined in the Harmonium-PDET interface, and the design in the Harmonium-PDET specification.

Every figure in these notes that depends on the layout comes from the sign-off build of commit 64c611b (run record Sign-off build of the parser-first detection queue), and stands in a table whose Run column names it. That build is one ``make signoff`` from an empty build folder on a clean checkout. A figure marked as an estimate rests on a typical-only model or on an abstract.

That build is signed off. Its sign-off run passed 29 checks, and every own check of the project passed. The sign-off command's release run, with its release bars, also passed on it (30 checks). It is release 1.1, commit aa66c10. The stage scripts after it give every SRAM input and every gate that an SRAM drives an antenna diode, and no layout of those scripts is signed off yet, so these notes describe release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - setup, slow corner, both modes, 5% OCV
     - +0.292 ns worst slack
     - sign-off build
   * - hold, slow and fast corners, both modes
     - +0.063 ns worst slack
     - sign-off build
   * - clock pin slew, typical corner
     - 89 ps worst, 150 ps allowed
     - sign-off build
   * - register skew (make check-skew)
     - 0.222 ns on clk_core and clk_scan at slow, 0.139 ns on clk_core and 0.173 ns on clk_scan at fast, 0.300 ns allowed
     - sign-off build
   * - standard cells, fill aside
     - 84,668 cells, 1,910,565 um2, utilization 55.2%
     - sign-off build

Hand-off views
--------------

``make views`` writes the views into build/flow/views. It depends on the whole physical flow and rebuilds every stage whose inputs have changed.

=============  ===========================================  ======================================================================
View           Files                                        Content
=============  ===========================================  ======================================================================
layout         harmonium.gds                                standard cells and SRAMs from the kit's GDS, fill cells, no metal fill
abstract       harmonium.lef                                pins, supply stripes, obstruction on Metal1 to TopMetal1
timing model   harmonium_func_slow.lib,                     functional mode at each corner, shift mode at the slow corner
               harmonium_func_typ.lib,
               harmonium_func_fast.lib,
               harmonium_shift_slow.lib
netlist        harmonium.v, harmonium_pg.v                  without and with supply connections
parasitics     harmonium_slow.spef, harmonium_typ.spef,     one extraction per corner
               harmonium_fast.spef
constraints    harmonium_func.sdc, harmonium_shift.sdc      both modes as resolved on the layout
=============  ===========================================  ======================================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Each timing model is written in a session that loads its own corner alone, because with several corners loaded the fast model would take clock-to-output from the slow one and hide hold at the SoC. The models carry no OCV derate and no drive on the inputs, so the SoC applies its own. Clock insertion delay is in the models as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on clk_core and clk_pix. The slow and fast extractions carry 12% more and 12% less capacitance than the typical one, with the same resistance.

Each model was compared with flat timing of the routed database at its corner (``make compare-views``, run record Timing models against flat timing). Timed as the models are written, without drivers and derates, the two agree within 0.013 ns. Three differences remain for the SoC to cover. The sg13g2_buf_4 that the block's constraints put on every input adds 0.151 to 0.178 ns at the clock pins at the slow corner, which the SoC times with its own cells. The models carry no derate, so the SoC's derate does not reach their setup and hold values. Each output has one clock-to-output arc, from its latest path, so an SoC hold check against it misses an earlier change of up to 0.29 ns at the slow corner and 0.13 ns at the fast corner.

Pins
----

The pixel stream enters on the west edge at the height of the channel unit, the detection stream leaves on the east edge beside the detection queue, and the clock, reset and scan pins lie on the south edge in the channel between banks 3 and 4 (Harmonium-PDET specification, section Floorplan). Pins stand at least 4.2 um apart. pix_data[26] and pix_data[27] are ignored in every word of the pixel stream, have no load inside the block and lie apart from the other pixel pins. Every output is driven by an sg13g2_buf_4 output buffer. Every input with a load has an antenna diode beside its first gate (46 in the sign-off build), because the SoC's wires reach that gate through the pin and the abstract carries no antenna figures.

The tables below are generated from the abstract of the sign-off build by ``make pin-table`` (scripts/pin_table.py), which reads build/flow/views/harmonium.lef and does not start the flow.

.. include:: pins.rst

Supply
------

The block has one supply pair, VDD and VSS, which also feeds the periphery (VDD!) and the array (VDDARRAY!) of every SRAM. The Metal1 rails and east-west Metal5 stripes at a 52.92 um pitch both connect up to north-south TopMetal1 stripes. Over the SRAMs the Metal5 stripes cross the macros' Metal4 supply pins and carry their supply up to TopMetal1. The TopMetal1 stripes are the block's supply pins. They are 5.0 um wide, the stripes of one net are 75.6 um apart, and VDD and VSS alternate 37.8 um apart, which gives 40 VDD and 41 VSS stripes across the die.

The SoC feeds the stripes from its own east-west TopMetal2 stripes through TopVia2 wherever they cross. Nothing of the block is drawn on TopMetal2, and SoC wires on TopMetal2 above the block are not in the block's extraction.

Clocks
------

========  ========  =====================  =================  ================  ===============================
Clock     Pins      Period                 Setup uncertainty  Hold uncertainty  Mode
========  ========  =====================  =================  ================  ===============================
clk_core  clk_core  8.695 ns (115 MHz)     0.26 ns            0.05 ns           func
clk_pix   clk_pix   13.468 ns (74.25 MHz)  0.40 ns            0.05 ns           func, asynchronous to clk_core
clk_scan  both      40 ns (25 MHz)         0.40 ns            0.05 ns           shift
========  ========  =====================  =================  ================  ===============================

clk_core and clk_pix are unrelated, and the block synchronizes its only crossing, the pixel FIFO, itself. Each clock pin was timed as driven by an sg13g2_buf_4.

The insertion delays below are those of the sign-off build. To balance the block at the SoC's clock root, the mean register arrival is the reference, because the port budgets are counted from it. The model's earliest arrival on clk_core lies below the earliest register because the SRAM clock pins are clocked ahead of the registers around them (Harmonium-PDET specification, section Floorplan), by 0.455 to 0.678 ns at the slow corner in this build.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Model earliest (ns)
     - Register mean (ns)
     - Model latest (ns)
     - Registers (ns)
     - Pin load (pF)
     - Run
   * - clk_core
     - slow
     - 2.689
     - 3.644
     - 3.531
     - 3.538 to 3.760
     - 0.130
     - sign-off build
   * - clk_core
     - typical
     - 1.730
     - not measured
     - 2.320
     - not measured
     - 0.119
     - sign-off build
   * - clk_core
     - fast
     - 1.198
     - 1.612
     - 1.628
     - 1.555 to 1.694
     - 0.109
     - sign-off build
   * - clk_pix
     - slow
     - 3.270
     - 3.634
     - 3.495
     - 3.548 to 3.698
     - 0.109
     - sign-off build
   * - clk_pix
     - typical
     - 2.082
     - not measured
     - 2.239
     - not measured
     - 0.098
     - sign-off build
   * - clk_pix
     - fast
     - 1.421
     - 1.562
     - 1.551
     - 1.522 to 1.608
     - 0.087
     - sign-off build
   * - clk_scan, both pins
     - slow
     - no model
     - 3.644
     - no model
     - 3.538 to 3.760
     - as above
     - sign-off build
   * - clk_scan, both pins
     - typical
     - no model
     - not measured
     - no model
     - not measured
     - as above
     - sign-off build
   * - clk_scan, both pins
     - fast
     - no model
     - 1.610
     - no model
     - 1.522 to 1.694
     - as above
     - sign-off build

The model columns and the pin load are read from the timing models, for a rising edge without derate and without the input driver. The register columns come from ``make check-skew``, which times the final layout with the constraints' sg13g2_buf_4 on the clock pins and without derate, at the slow and fast corners only, and leaves the SRAM clock pins out. The driver accounts for most of the 0.06 to 0.28 ns between the two (run record Timing models against flat timing).

In scan shift the tester drives one 25 MHz clock onto both clk_core and clk_pix. The shift-mode timing of the block assumes that both pins see the edge at the same time, and every path between the two trees is timed that way, so the SoC must bring the tester clock to both pins with matched delay. The pixel tree is padded at its root to meet the core tree for this reason.

Port budgets
------------

The external delays are counted from the mean clock arrival at the block's registers. The constraints place each delay on the clock pin of the register nearest that mean, and the SDC views name the register chosen on the layout. An input budget of 6.1 ns, for example, means that the SoC's word reaches pix_data at most 6.1 ns after the clock edge reaches the block's mean register, and the block then has the rest of the period, less the setup uncertainty, from the pin to its first register.

=================  =====================================  ==========  =========  =========
Interface          Ports                                  Clock       Max (ns)   Min (ns)
=================  =====================================  ==========  =========  =========
pixel stream       pix_data, pix_valid in, pix_ready out  clk_pix     6.1        0.0
detection stream   det_ready in, det_data, det_valid out  clk_core    4.8        0.0
=================  =====================================  ==========  =========  =========

Every input is driven by an sg13g2_buf_4 (pin X) and every output sees a load of 10 fF, in both modes. The other ports are constrained as follows.

==========================================  ======  =====================================================================
Ports                                       Mode    Constraint
==========================================  ======  =====================================================================
rst_core_n, rst_pix_n                       func    asynchronous, pin to every first synchronizer stage within 8.695 ns, no hold check
scan_in, scan_out                           func    max 2.0 ns, min 0.0 ns on clk_core, nominal because they carry no data
scan_en, test_mode                          func    held at 0
scan_in, scan_en, scan_out                  shift   max 12.0 ns, min 0.0 ns on clk_scan
pixel and detection ports, resets           shift   max 12.0 ns, min 0.0 ns on clk_scan, driven and strobed by the tester
scan_en, test_mode                          shift   held at 1
==========================================  ======  =====================================================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - port registers from their clock's mean, slow corner (sign-off allows 0.5 ns)
     - 0.075 ns on clk_core (94 registers), 0.081 ns on clk_pix (491 registers)
     - sign-off build
   * - port registers from the clk_scan mean, slow corner (sign-off allows 1.2 ns)
     - 0.105 ns
     - sign-off build

Resets
------

Both resets are active low. Each asserts asynchronously and is released through a two-stage synchronizer in its own domain, and each domain also takes the other's reset through a two-stage synchronizer (Harmonium-PDET specification, section Clocks and resets). With test_mode high both synchronizers are bypassed and the reset pins act directly.

============  ========  ===================================  ================================================================
Reset         Domain    Minimum low time                     Effect of this reset alone
============  ========  ===================================  ================================================================
rst_core_n    clk_core  8 clk_pix periods (108 ns), both      Every core unit returns to idle and the block becomes unconfigured. The pixel FIFO is emptied, and no record is sent.
                        clocks running
rst_pix_n     clk_pix   8 clk_pix periods (108 ns), both      The pixel side of the FIFO is reset and the FIFO is emptied, so words that the core had not read are lost. The core stays configured, closes an open level and an open configuration packet as cut, and then sends one pixel-reset record.
                        clocks running
============  ========  ===================================  ================================================================

The edges at which the ports close and open again, and the records, are given in the Harmonium-PDET interface, section Resets.

At power-up both clocks must run, and test_mode and scan_en must be low, before the resets rise. Both resets are asserted together, held low for at least 108 ns and released together. This is the sequence that the testbench and the four-state reset simulation (``make xsim``) apply. With both resets low the block behaves as after rst_core_n alone and sends no pixel-reset record. The block is then unconfigured, and it closes every level with a level-error record until it is configured (Harmonium-PDET interface, section Configuration rules).

SRAMs
-----

The ten SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist macros of the kit, each behind the sram_512x64 wrapper (Harmonium-PDET specification, section Memories). The BIST inputs of every macro are tied off (A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN and A_BIST_REN low, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM zero), A_DLY is tied high and A_BM is all ones. No port of the block reaches the BIST inputs or the SRAMs directly, and the SRAMs are not in the scan chains.

============  ===============  ===============  ==========================================================
Corner        Standard cells   SRAM view        Read by
============  ===============  ===============  ==========================================================
slow          slow_1p08V_125C  slow_1p08V_125C  synthesis, every physical stage, own checks, views, sign-off
typical       typ_1p20V_25C    typ_1p20V_25C    typical timing model and SDC views, sign-off
fast          fast_1p32V_m40C  fast_1p32V_m55C  every physical stage, own checks, views, sign-off
============  ===============  ===============  ==========================================================

The kit has a fast SRAM view at -55 C only, so the fast corner pairs standard cells at -40 C with SRAMs at -55 C. Timing at every corner rests on the kit's Liberty views of the SRAM. Routing, DRC and LVS of the block rest on the SRAM's LEF abstract, because sign-off takes the SRAMs as black boxes.

Power and IR drop
-----------------

Sign-off's power check weighs the activity of the testbench's workload run at the typical corner. The activity comes from a run without cell delays, so glitch power is left out. The IR drop check is static and takes every TopMetal1 stripe as an ideal supply along its whole length (41 VSS and 40 VDD pin shapes).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - total power, typical corner, workload
     - 106.34 mW (estimate)
     - sign-off build
   * - of which the clock network
     - 36.15 mW (estimate)
     - sign-off build
   * - of which the SRAMs
     - 5.86 mW (estimate)
     - sign-off build
   * - of which leakage
     - 0.033 mW (estimate)
     - sign-off build
   * - mean supply current at 1.20 V
     - 88.6 mA (estimate)
     - sign-off build
   * - static IR drop, VSS
     - 0.142%, 1.698 mV (estimate)
     - sign-off build
   * - static IR drop, VDD
     - 0.047%, 0.565 mV (estimate)
     - sign-off build

The specification allows 2.5% of static drop per rail, and in a hierarchy that limit is shared between the levels because their drops add. The drop in the SoC's TopMetal2 grid and TopVia2 up to the block's stripes must therefore stay within 2.5% less the block's own figure on each rail. The block's figure leaves out the drop along its TopMetal1 stripes between the SoC's crossings, so only a chip-level analysis that includes the block's grid covers the whole path. Dynamic drop was not analysed, and the block has fill cells but no decoupling cells.

Restricted cell list
--------------------

The block uses only the automotive subset of the SG13G2 standard-cell library. scripts/cell_list.py derives it from the installed kit by removal alone and writes it as the Liberty views that synthesis, placement, clock tree, repair and ECO read, so no stage can pick a removed cell. It removes four-input NAND, NOR and multiplexer cells, AND-OR and OR-AND gates of four or more inputs, the delay cells, and the weakest drive of every combinational gate that has a stronger one, inverters excepted. That removes 26 of the kit's 84 cells and leaves 58. The generated report Automotive cell list, in the runs folder, gives every cell with its status, and ``make cells`` writes it again.

``make check-final-cells`` runs scripts/check_cells.py on the final netlist and GDS and fails on any master outside the list. It skips the hierarchy below the SRAM macro in the GDS. Because it depends on those files, it runs the physical flow first if a stage's inputs have changed. A netlist or GDS changed at chip level is checked directly with ``python3 scripts/check_cells.py --cells build/cells FILE...`` after ``make cells``. Any cell that a chip-level ECO adds inside the block must come from the list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - check-final-cells
     - passes, 34 masters in the netlist and 37 cell definitions in the GDS, none banned
     - sign-off build

Scan
----

Every register is a scan flop, in eight chains from scan_in[n] to scan_out[n]. The chains are stitched after global placement in a serpentine over 100 um bands, with the clk_core flops first and the clk_pix flops after them. One lockup latch (scan_lockup_7_0, an sg13g2_dllrq_1) stands where chain 7 passes from the clk_core tree to the clk_pix tree. It is open while the clk_core leaf that feeds it is low, so the bit crosses half a cycle after it is launched and no shift cycle is added. The chain order follows the placement and changes with every run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Run
   * - 0
     - 1,888
     - 0
     - sign-off build
   * - 1
     - 1,888
     - 0
     - sign-off build
   * - 2
     - 1,889
     - 0
     - sign-off build
   * - 3
     - 1,888
     - 0
     - sign-off build
   * - 4
     - 1,888
     - 0
     - sign-off build
   * - 5
     - 1,889
     - 0
     - sign-off build
   * - 6
     - 1,888
     - 0
     - sign-off build
   * - 7
     - 1,889
     - 1
     - sign-off build

The chain lengths are the ``chain:`` lines of the global placement log (build/flow/logs/03_global_place.log), also written to build/flow/reports/scan_chains.txt.

In shift, scan_en and test_mode are high and the tester clock runs at 25 MHz on both clock pins. scan_en makes every scan flop take its scan input and forces every clock gate open. test_mode routes the reset pins past the synchronizers to every flop, so both resets must be held high while the chains shift. ``make scan-shift`` shifts a pattern through every chain of the final netlist and passed in the sign-off build.

In the stitched netlist each scan_out is driven by the last flop of its chain, so it toggles in functional operation and carries no meaning outside shift. Only the functional and shift modes are constrained. A capture cycle, with scan_en low and test_mode high, was not timed as a mode of its own, and equivalence was checked with scan_en and test_mode low only. No scan description for a pattern generator is part of the hand-off.

Checks at chip level
--------------------

The block's sign-off judges the block alone, and two checks remain for chip integration.

* Metal density and fill. The layout holds standard-cell fill cells (sg13g2_fill_1 to sg13g2_fill_8) but no metal or active fill on any layer, and sign-off's DRC checked no density. The chip's fill must cover the block on every layer up to TopMetal1 and its density must be checked on the merged layout. Fill added after sign-off adds capacitance that the block's extraction does not contain, against +0.292 ns of setup slack at the slow corner in the sign-off build.
* DRC with the SRAM layouts merged. Sign-off ran DRC and LVS with the SRAMs as black boxes, so neither their insides nor the spacing of their shapes to the block's own was checked. The hand-off GDS contains the kit's SRAM layouts, whose NWell reaches the macro boundary on the long edges. The floorplan places the two back-to-back pairs (line_ram over row_ram, and tree_ram0 over tree_ram1) 1.92 um apart, which is NW.b1's 1.8 um NWell spacing rounded up to four 0.48 um track pitches. The kit's DRC deck, run on clips of the merged layout round the two shared edges, gives no marker there (it gave 1,284 M2.b markers on each pair while they abutted). A chip-level DRC of the whole merged layout has not been run. The same holds for LVS, which sign-off also ran with the SRAMs as black boxes.
