First pass from placement to GDS
================================

The synthesized netlist at LANES = 6 (commit 1ceab43) was taken through every stage for the first
time: clock tree, repair in both modes, global and detailed routing with antenna repair, fill,
extraction, GDS, the hand-off views and a complete sign-off run. The RTL still misses setup on
clk_core by several ns, so this pass was not expected to close timing. It was run to find what
breaks in the stage scripts on a design of this size. Each stage ran by ``make THREADS=6``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - result
   * - synthesis to detailed placement
     - 6
     - 79,250 cells, 1.600 mm2, utilization 55.6%
   * - clock tree
     - 16
     - 3,286 balancing buffers, widest fanout 8 on both trees
   * - repair, functional then shift mode
     - 7 and 1
     - 4,397 hold buffers, setup WNS from -5.92 to -2.37 ns
   * - global route with hold and antenna repair
     - 13
     - no overflow, 63 more hold buffers, no antenna violation
   * - detailed route with three antenna rounds
     - 63
     - 0 DRC markers, no antenna violation
   * - fill and extraction
     - 3
     - 169,578 fill cells, no decap
   * - GDS, views and picture
     - 4
     - GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both modes
   * - complete sign-off run
     - 84
     - SIGNOFF FAIL on eight checks, see below

Clock tree::

   cts: built     clk_core registers 2.657 to 3.495 ns, mean 3.061, spread 0.838
   cts: pass 1    clk_core registers 3.247 to 3.547 ns, mean 3.385, spread 0.300
   cts: clk_core pass 1 added 3258 pads
   cts: trees 1.439 ns apart, 13 pads at the top of clk_pix
   cts: final     clk_core registers 3.247 to 3.553 ns, mean 3.386, spread 0.306
   cts: final     clk_pix  registers 3.341 to 3.455 ns, mean 3.397, spread 0.114

The ten SRAM clock pins landed 0.346 to 0.446 ns ahead of the register mean.

Repair::

   repair: before: func  slow  setup WNS   -5.923 TNS  -2465.420  hold WNS   -0.509 TNS    -11.964
   repair: func: 4143 hold buffers, 37585 um2
   repair: func  slow  setup WNS   -2.368 TNS   -267.122  hold WNS    0.032 TNS      0.000
   repair: shift: 4397 hold buffers, 39890 um2
   repair: shift slow  setup WNS   16.983 TNS      0.000  hold WNS    0.032 TNS      0.000

``repair_design`` also gave scan_en its buffer tree (2,706 buffers), which the earlier flow had
left at 13,665 loads. Two setup passes took five minutes, so SETUP_PASSES is 2 by default.

Global route, with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          346102        206722           59.73%             0 /  0 /  0
   Metal3          650429        357590           54.98%             0 /  0 /  0
   Metal4          853673        253639           29.71%             0 /  0 /  0
   Metal5          996131        275436           27.65%             0 /  0 /  0
   [INFO GRT-0012] Found 244 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

Detailed routing converged in five iterations (33,708, 5,147, 4,526, 45 and 0 violations). After
it 24 nets broke the antenna rule, then 8, then 1, and each round placed diodes and routed again::

   detail_route: 0 nets over the antenna ratio after 3 repair rounds
   detail_route: 0 DRC markers

Faults found in the stage scripts
---------------------------------

``detailed_route`` stopped at once with ``[ERROR DRT-0509] -bottom_routing_layer is
deprecated``. The layer range now comes from ``set_routing_layers`` alone.

Hold was clean on the placement estimates and failed on the global routes, by -0.413 ns (TNS
-24.9 ns) at the fast corner, on scan paths into the tree engine's slot records. The routed
clock wires are faster than the placement estimate, and the tree is no longer balanced (see
below). ``flow/global_route.tcl`` now repairs hold again on the routes' parasitics and routes the
moved cells incrementally. Its first version stopped with ``[ERROR EST-0104] inconsistent
parasitics state``, because the placement estimate made before the port diodes went in was
stale. The constraints are now read after the estimate on the routes.

.. list-table::
   :header-rows: 1

   * - fast corner, global routes
     - hold WNS (ns)
     - hold TNS (ns)
   * - without hold repair on the routes
     - -0.413
     - -24.880
   * - with it (63 buffers, RSZ-0064 on setup-critical endpoints)
     - -0.172
     - -1.988

A run of ``make check-clock-slew`` started ``global_route`` again in the middle of sign-off,
because the check targets depend on the final database through every stamp and the stage
script had been edited. The run was stopped before it wrote anything, but a stage script must
not be edited while a build that others read is in use.

Results on the routed database
------------------------------

Extracted timing from ``flow/final.tcl`` (nominal extraction rules)::

   final: func  slow  setup WNS   -2.327 TNS   -472.915  hold WNS   -0.077 TNS     -0.207
   final: func  fast  setup WNS    1.995 TNS      0.000  hold WNS   -0.138 TNS     -0.598

The project's own checks on the final database (the make targets' commands; check-clock-slew and
scan-shift were run directly after the stamp fault described above):

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - check-final-cells
     - pass
     - 36 masters in the netlist and 39 cell definitions in the GDS, none banned
   * - check-outline
     - fail
     - utilization 60.74%, 54.0 to 58.0% allowed
   * - check-hold-buffers
     - pass
     - 5,826 buf_2, 52,853 um2, 2.80% of cell area
   * - check-skew
     - fail
     - clk_core 0.580 ns at slow and 0.384 ns at fast, clk_pix 0.390 ns at slow, clk_scan 0.580 ns
   * - check-clock-slew
     - fail
     - 0.629 ns at typical, 42 clk_core and 21 clk_pix pins over 0.150 ns
   * - scan-shift
     - pass
     - 8 chains of 1,768 or 1,769 flops, 2,025 cycles

SRAM clock pins stay ahead of their registers at both corners, by 0.35 to 0.47 ns at slow and
0.17 to 0.22 ns at fast.

Sign-off
--------

``signoff run signoff/harmonium.toml`` on this database:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - design, bench, coverage, gatesim, equiv, rtl
     - pass
     - bench_tree_cycles 4.74
   * - mutants
     - fail
     - 80% of the first 30 caught, 85% wanted
   * - size
     - fail
     - 64,423 cells, at most 64,000
   * - structure
     - fail
     - lockup latch scan_lockup_7_0 and the unread inputs pix_data[26] and pix_data[27] are not listed
   * - crossings
     - fail
     - 497 crossings without an entry (reset synchronizers, FIFO pointers and words, and chain 7's last flop to scan_out[7])
   * - slack
     - fail
     - setup -2.350 ns (970 endpoints), recovery -0.394 ns (290), hold -0.085 ns at fast in both modes (4)
   * - clocks
     - fail
     - clock pin slew 629 ps at typical, 63 pins over 150 ps; port registers within limits
   * - electrical
     - fail
     - at slow 278 pins over the slew limit (worst 6.84 ns) and 126 over the capacitance limit (worst 688 fF)
   * - placement, macros, grid, routing, antenna
     - pass
     - wire length 8.03 m
   * - power, ir
     - pass
     - 121.4 mW, static drop within 2.5%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - drc, lvs
     - pass
     - density not checked, SRAMs as black boxes
   * - goals
     - pass
     - tree cycles 4.74, at most 5.0
   * - record
     - error
     - runs/signoff.csv has no row yet

The run took 84 minutes, most of them in the DRC deck with the extra rules. The raw deck output
holds 2,576 M2.b and 516 NW.b1 markers, all on the abutment of the two back-to-back SRAM pairs,
which sign-off leaves out as the macros' own shapes. Two macros abutted in the same way outside
the design give 56 M2.b markers, and 1.92 um between them gives none, so the pairs need a gap
before the outline is frozen.

Causes
------

The clock tree is balanced on placement estimates, which give clock wires the platform's
single resistance, that of Metal2. The routed clock nets lie 20% on Metal2, 45% on Metal3, 22% on
Metal4 and 13% on Metal5, whose mean resistance is 0.57 of that figure. Long branches therefore
came out up to 0.4 ns earlier than balanced (the detection queue at the east edge), while the
short branches that had been padded to meet them kept their latency. At global route the
registers of clk_core spread from 2.870 to 3.540 ns at the slow corner, against 3.247 to 3.553
ns after the tree. The tree must be balanced with the wire resistance that the router gives, or
balanced again on the global routes.

The clock slew misses lie on gated clocks whose few registers are far apart. The gate of
bank[5] in the tree engine clocks registers beside bank_ram5 and others in the crossbar band,
900 um away, and one tree buffer drives both groups over a routed wire of 420 fF. The tree step
splits nets by fanout but not by distance, and it needs to.

The electrical misses come from ``repair_design``, which ran only on placement estimates.
Nets that cross a tree memory are routed around it: the output of ``_176700_`` (inv_1) reaches
its loads 700 um north over 3.08 mm of wire, three times its Steiner length, and carries 616 fF
at the typical corner. The reset tree of the core domain is built of buf_2 fanout buffers, and
one of them drives 633 fF with a 2.0 ns slew, which is also the cause of the recovery miss of
-0.394 ns. ``flow/global_route.tcl`` now runs ``repair_design`` on the global routes as well.
The database that was signed off was routed before that step was added. The same database from
repair onward was routed again with it (45 more buffers on 53 nets, detailed routing in 56
minutes with one antenna round, 0 DRC markers). The flow's own electrical report on the
extracted result:

.. list-table::
   :header-rows: 1

   * - pins over the limit
     - without repair on the routes
     - with it
   * - slew (worst)
     - 148 (6.13 ns)
     - 69 (3.09 ns)
   * - capacitance
     - 75
     - 52
   * - setup WNS at slow
     - -2.327 ns
     - -2.369 ns
   * - hold WNS at fast
     - -0.138 ns
     - -0.185 ns

Half of the misses remain, because the detailed routes detour further than the global ones.
Wider margins on the global routes are the next trial. Sign-off has not been run on this
second database.

The outline was sized for 1.63 mm2 of cells, and the routed design has 1.89 mm2 (60.7%
utilization). The tree and its 3,286 balancing buffers added 0.20 mm2 and repair 0.09 mm2 to the
placed area. The outline for RTL freeze follows from the routed area, which at this RTL gives a
core of (1.89 + 1.50) / 0.56 = 6.05 mm2.

The four hold misses at the fast corner (worst -0.085 ns) are scan paths into endpoints that
also miss setup, where ``repair_timing`` does not trade setup for hold (RSZ-0064). Setup at the
slow corner (-2.350 ns over 970 endpoints) is the RTL's.

What remains
------------

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - next step
   * - clock skew at the registers
     - 0.580 ns at slow
     - balance with the routed wire resistance
   * - clock pin slew
     - 0.629 ns at typical, 63 pins
     - split far sinks in the tree step
   * - slew and capacitance
     - 278 and 126 pins at slow
     - repair on the global routes (in place), with wider margins
   * - SRAM pairs abutted
     - 2,576 M2.b markers, not counted by sign-off
     - a gap of at least 1.92 um between each pair
   * - recovery
     - -0.394 ns, 290 endpoints
     - the same repair on the reset tree
   * - utilization
     - 60.7%
     - outline from the routed area at RTL freeze
   * - setup
     - -2.350 ns, 970 endpoints
     - RTL
   * - hold
     - -0.085 ns, 4 endpoints
     - follows setup
