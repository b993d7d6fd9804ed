First floorplan and placement
=============================

The synthesized netlist of the first full RTL (LANES = 8) was taken through ``make place``:
floorplan with macro and pin placement and scan replacement, power grid, global placement with
scan stitching, then port buffers, ``repair_design`` and detailed placement. Clocks are ideal and
no timing repair has run.

Outline
-------

The outline is derived from ``cell_area_um2`` in ``flow/config/floorplan.tcl``. With the plan's
1.0 mm2 of cells the floorplan came out at 69.9% utilization once the ABC buffers were gone and
the flops were replaced by scan flops::

   floorplan: die 2608.20 x 1738.80 um, core 2587.68 x 1716.12 um, for 1000000 um2 of cells
   floorplan: 82224 cells, cell area 1602955 um2, macro area 1501024 um2, core 4440769 um2, utilization 69.9%

The area figure was raised to 1.88 mm2, the placed 1.60 mm2 plus 17.5% for the clock tree and
repair, and the outline grew with it::

   floorplan: die 3033.45 x 2022.30 um, core 3012.96 x 1999.62 um, for 1880000 um2 of cells
   check_floorplan: ok   utilization 51.5% (cells 1602933 um2, macros 1501024 um2, core 6024775 um2), global band 49.8 to 52.9%

.. list-table::
   :header-rows: 1

   * - figure
     - plan's area
     - measured area
   * - cell area figure
     - 1.00 mm2
     - 1.88 mm2
   * - die
     - 2608 x 1739 um
     - 3033 x 2022 um
   * - utilization after floorplan
     - 69.9%
     - 51.5%
   * - utilization after detailed placement
     -
     - 54.2%
   * - narrowest macro channel
     - 117 um
     - 330 um

The figure is an estimate at LANES = 8 and must be set again from the routed area of the first
full pass at RTL freeze. A smaller lane count lowers it by about 0.06 mm2 a lane.

Placement
---------

::

   [INFO GPL-1002] Placed Cell Area            2068423.0601
   [INFO GPL-1003] Available Free Area         4054126.2048
   [INFO GPL-1004] Minimum Feasible Density        0.5200 (cell_area / free_area)
   scan: 14482 flops in 8 chains, 1 lockup latches
   [INFO RSZ-0038] Inserted 13358 buffers in 3038 nets.
   detail_place: 95678 cells, cell area 1765801 um2, macro area 1501024 um2, core 6024775 um2, utilization 54.2%

The CI checks pass on the globally placed database, in both modes::

   check_flow: func: every endpoint constrained, no unclocked register, loop or clock conflict
   check_flow: shift: every endpoint constrained, no unclocked register, loop or clock conflict
   check_floorplan: ok   8 scan chains of 1810 or 1811 flops hold all 14482 scan flops
   check_floorplan: PASS build/flow/03_global_place.odb

Placed timing
-------------

Slow corner (slow_1p08V_125C, SRAM slow view), 5% derates, setup uncertainty and placement
parasitics, from ``build/flow/reports/04_timing_summary.rpt``:

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
   * - clk_core
     - -8.239
     - -8794.6
     - 2968
   * - clk_pix
     - 4.231
     - 0
     - 0
   * - asynchronous (reset recovery)
     - 0.888
     - 0
     - 0
   * - path delay (crossings, resets)
     - 4.112
     - 0
     - 0

The worst path runs from the tree engine's ``s0_state`` through about 35 levels of the bank
scheduler into ``u_feature_store.bank_ram0.u_macro/A_MEN`` and arrives at 16.3 ns against a
required 8.07 ns. The failing endpoints lie mostly in the tree engine (1,810: group scores, lane
requests and the slot record), the SRAM inputs of the six banks (about 450) and the filter bank's
output bytes and adder partial sums (about 540). A miss of this size is in the RTL's pipelining,
not in placement, so timing repair was not tried.

What was not checked
--------------------

Hold is not meaningful before the clock tree. Routing, the clock tree and the shift mode's timing
have not been run.
