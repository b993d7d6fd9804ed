Second full pass and RTL freeze
===============================

The RTL of commit 03f5c3a (filter bank, detection queue, pixel FIFO, parser and channel unit
pipelined for the core clock, synthesis with the ``&nf`` mapping of synth_mapping.rst) was taken
from synthesis to GDS and views with ``make THREADS=8 views`` and ``SETUP_PASSES=10``, on the
outline of the trial netlist (die 2920.05 x 1946.70 um). The stage scripts were those of commit
de88a19: hold is repaired again on the global routes, but slew and capacitance are not. The
complete ``signoff run signoff/harmonium.toml`` followed, with the project's own checks. The RTL
is frozen at 03f5c3a, and the outline was derived again from this pass's routed area.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 58,378 logic cells (signoff size passes, at most 64,000)
   * - detailed placement
     - 72,714 cells, 57.2%, clk_core WNS -2.113 ns, TNS -10.72 ns, 7 endpoints (ideal clocks, no repair)
   * - clock tree
     - spread of clk_core 0.867 to 0.388 ns with 3,939 balancing buffers, SRAM clock pins 0.354 to 0.444 ns ahead of the register mean, widest fanout 8
   * - repair, func then shift
     - slow setup -2.39 to +0.034 ns, hold met at both corners in both modes, 4,476 hold buffers
   * - global route
     - no overflow (Metal2 60.0%, Metal3 54.2%, Metal4 27.4%, Metal5 21.6%), no antenna violation
   * - detailed route
     - 0 DRC markers after two antenna rounds
   * - final extraction
     - slow setup WNS -1.138 ns, TNS -4.49 ns, fast hold WNS -0.026 ns
   * - GDS and views
     - GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both modes

The tool's lines::

   detail_place: 72714 cells, cell area 1691338 um2, macro area 1501024 um2, core 5579042 um2, utilization 57.2%
   cts: final     clk_core registers 3.292 to 3.680 ns, mean 3.430, spread 0.388
   repair: func  slow  setup WNS    0.034 TNS      0.000  hold WNS    0.022 TNS      0.000
   repair: shift: 4476 hold buffers, 40606 um2
   global_route: func  slow  setup WNS   -0.325 TNS     -1.709  hold WNS     0.02 TNS      0.000
   detail_route: 0 DRC markers
   final: func  slow  setup WNS   -1.138 TNS     -4.487  hold WNS   -0.007 TNS     -0.007
   final: 89147 cells, cell area 1979534 um2, macro area 1501024 um2, core 5579042 um2, utilization 62.4%

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl
     - pass
     - bench_tree_cycles 4.74; mutants 27 of 30 and 19 of 20
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs, goals
     - pass
     - power 128.79 mW; drc and lvs take the SRAMs as black boxes, and drc checked no density; drc took 67 minutes
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -1.619 ns at slow in func mode, 35 endpoints, TNS -10.79 ns; hold and recovery met
   * - electrical
     - fail
     - at slow 174 pins over the slew limit (worst 4.575 ns), 122 over the capacitance limit (worst 438 fF)
   * - clocks
     - fail
     - clock pin slew 295.92 ps at typical, 63 of 15,108 pins over 150 ps
   * - structure, crossings
     - fail, then pass
     - the lockup latch, two ignored pixel bits and the crossings were not listed; with them listed in signoff/harmonium.toml both pass on this netlist (``--only structure,crossings``)
   * - record
     - error
     - runs/signoff.csv has no row

The worst setup path runs from a feature store read register into the decision flop of lane 0.
One ``o21ai_1`` on it drives a 252 fF net with a 3.7 ns slew (2.84 ns of delay), a net that the
router took round a macro. The slack, electrical and most of the setup misses have this one
cause, because ``repair_design`` ran only on placement estimates in this pass. The stage script
now repairs slew and capacitance on the global routes as well (commit 3d21d8e), which halved
such misses on the first pass's design.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - check-final-cells
     - pass
     - 34 masters in the netlist, 37 cell definitions in the GDS, none banned
   * - check-hold-buffers
     - pass
     - 5,171 hold buffers, 46,911 um2, 2.37% of cell area
   * - check-outline
     - fail
     - utilization 62.39%, 54 to 58% allowed
   * - check-skew
     - fail
     - clk_core 0.565 ns at slow and 0.316 ns at fast, clk_pix 0.428 ns at slow, clk_scan 0.647 ns at slow, limit 0.300 ns
   * - check-clock-slew
     - fail
     - 0.308 ns at typical in func mode, limit 0.150 ns
   * - scan-shift
     - pass
     - 8 chains of 1,888 or 1,889 flops, shifted through the final netlist in 2,145 cycles

After routing, the SRAM clock pins still lead the registers at their own pins by 0.357 to 0.520 ns
at the slow corner (check-hold-buffers), but four bank memories now lie 0.09 to 0.26 ns behind the
mean of all clk_core registers (check-skew). The tree is balanced with the placement estimate's
wire resistance, that of Metal2, while the routed clock wires lie mostly on Metal3 to Metal5, so
long branches come out early.

Outline at RTL freeze
---------------------

The routed cells took 1,979,534 um2 without fill, 26% more than at global placement (1,566,626
um2): 3,939 balancing buffers in the tree, 4,476 hold buffers and the repair. At 56% with the
macros' 1.50 mm2 the core needs 6.22 mm2, so the die becomes 3073.14 x 2048.76 um
(flow/config/floorplan.tcl, derived in the Floorplan section of the specification). This pass
was built on the smaller outline and lies at 62.4%. No pass has yet been built on the new
outline.
