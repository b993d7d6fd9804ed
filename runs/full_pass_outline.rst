Third full pass, on the outline fixed at RTL freeze
===================================================

The frozen RTL (commit 03f5c3a) was built from synthesis to GDS and views with
``make THREADS=8 views`` on the outline derived at freeze (die 3073.14 x 2048.76 um), with the
stage scripts of commit 1f43e92. Against the second pass (full_pass_freeze.rst) the flow changed
in five places, each for a cause found in that pass or in this one:

- Setup is repaired on the placed netlist with ideal clocks, after the electrical repair.
- Clock nets are routed on Metal4 and Metal5 and estimated as Metal4, and the tree is balanced
  in two passes. The second pass's routed clock on Metal3 had slowed the edge at far leaves to
  0.30 ns and had left the balance made with Metal2 resistance 0.57 ns apart.
- An SRAM clock tap is looked for within 400 um of the macro's clock pin. In the first try of this
  pass a tap 3 mm away clocked bank_ram0 0.8 ns after the register mean, because the wire delay
  grows with the square of its length and was estimated at 0.2 ns a millimetre.
- The routed database goes through two ECO rounds (flow/eco.tcl), each on its own extraction:
  electrical repair, a strong buffer at the driver of every net still over the slew or
  capacitance limit, setup and hold repair, legalization of the new and resized cells only, and
  detailed routing of the nets whose pins changed.
- Extraction follows sign-off: the kit's OpenRCX rules, the technology LEF's via resistance (the
  platform's RC script leaves a tenth of it in the database), and 12% more or less capacitance at
  the slow and fast corners. The second pass read -1.138 ns at its final stage and -1.619 ns at
  sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 58,378 logic cells, unchanged from the second pass
   * - detailed placement
     - 72,716 cells, 51.6%; clk_core -0.887 ns, TNS -5.89 ns, 14 endpoints before the setup repair, +0.179 ns after it (6 buffers, 4 cells resized); clk_pix +5.22 ns
   * - clock tree
     - spread of clk_core 0.668, 0.387 and 0.161 ns as built and after each balancing pass, with 6,558 balancing buffers; clk_pix 0.214 to 0.100 ns; SRAM clock pins 0.345 to 0.442 ns ahead of the register mean
   * - repair, func then shift
     - slow setup -0.069 to +0.068 ns, hold met at both corners in both modes, 889 hold buffers
   * - global route
     - no overflow (Metal2 51.7%, Metal3 45.9%, Metal4 24.6%, Metal5 18.5%); slow setup -0.147 ns on the global routes
   * - detailed route
     - 0 DRC markers after three antenna rounds, 87,694 cells, 56.1%
   * - ECO, first round
     - before it, on the extraction: slow setup -0.588 ns (TNS -6.02 ns), fast hold -0.078 ns; 40 detoured nets buffered, 911 cells added, 1,849 nets routed again, 0 DRC markers
   * - ECO, second round
     - before it: slow setup -0.158 ns (TNS -0.92 ns), fast hold +0.006 ns; 54 cells added, 113 nets routed again, 0 DRC markers
   * - final extraction
     - slow setup +0.084 ns, slow hold +0.075 ns, fast hold -0.009 ns (one scan data pin); 88,712 cells, 1,981,229 um2, 56.3%
   * - GDS and views
     - GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both modes

Placed timing
-------------

Before the setup repair at placement the worst clk_core path runs from close_pending through the
tree engine's slot logic into entry_slot[1]. One ``nand3_1`` on it drives 145 fF with a 1.96 ns
slew (1.57 ns of delay), and an ``o21ai_1`` after it takes 1.15 ns more. Synthesis leaves these
long nets to gates of the smallest drive, and the repair sizes and buffers them. On the outline
of the second pass the same paths read -2.113 ns, because its crowded core pulled the tree engine
apart.

The tool's lines::

   detail_place: 72716 cells, cell area 1692030 um2, macro area 1501024 um2, core 6185217 um2, utilization 51.6%
   cts: final     clk_core registers 2.954 to 3.129 ns, mean 3.037, spread 0.175
   repair: func  slow  setup WNS    0.068 TNS      0.000  hold WNS    0.032 TNS      0.000
   global_route: func  slow  setup WNS   -0.147 TNS     -0.313  hold WNS    0.034 TNS      0.000
   detail_route: 0 DRC markers
   eco: 08_detail_route: func  slow  setup WNS   -0.588 TNS     -6.023  hold WNS    0.036 TNS      0.000
   eco: 08_eco_1: func  slow  setup WNS   -0.158 TNS     -0.918  hold WNS    0.092 TNS      0.000
   final: func  slow  setup WNS    0.084 TNS      0.000  hold WNS    0.075 TNS      0.000
   final: func  fast  setup WNS     2.28 TNS      0.000  hold WNS   -0.009 TNS     -0.009

Sign-off
--------

``signoff run signoff/harmonium.toml -j 10 --record`` on this database (84 minutes, drc 71 of
them) ends in SIGNOFF FAIL with 25 checks passed. Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, goals
     - pass
     - bench_tree_cycles 4.74; lines 99.8%, branches 99.8%; mutants 27 of 30 and 19 of 20
   * - placement, macros, grid, routing, antenna, power, ir, drc, lvs
     - pass
     - power 129.3 mW at typical on the workload; IR drop 0.106% (VSS) and 0.054% (VDD); drc and lvs take the SRAMs as black boxes, and drc checked no density
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - open
     - setup met at every corner, +0.240 ns at slow (read_data[1] to lane 1's decision0); hold -0.007 ns in shift mode at fast on one endpoint (write_gray[2] to its synchronizer)
   * - electrical
     - open
     - one SRAM output (tree_ram0 A_DOUT[2]) at 64.59 fF against 64 fF at slow; no slew over its limit
   * - clocks
     - open
     - clock pin slew 298.43 ps at typical on 10 clk_pix pins; port skew 0.077 ns (clk_core) and 0.183 ns (clk_pix) at slow against 0.5 ns
   * - crossings
     - fail, then pass
     - scan chain 7 now ends on write_gray[0], not on a FIFO word; with the entry changed to match, crossings passes on this netlist (``--only crossings``)
   * - record
     - fail
     - the pending row of the record, left from the second pass, covered nothing once the run wrote runs/signoff.csv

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
   * - check-outline
     - pass
     - utilization 56.30%, die width 1.5000 times its height
   * - check-hold-buffers
     - pass
     - 1,896 hold buffers, 17,201 um2, 0.87% of cell area
   * - check-skew
     - fail
     - clk_core 0.576 ns at slow and 0.319 ns at fast, clk_pix 0.271 ns, clk_scan 0.636 ns at slow, limit 0.300 ns
   * - check-clock-slew
     - fail
     - clk_pix 0.308 ns at typical, 10 pins; clk_core 0.122 ns
   * - scan-shift
     - pass
     - 8 chains, shifted through the final netlist in 2,145 cycles

Causes of the open items
------------------------

The hold miss lies on a path that only shift mode times as synchronous, and the ECO rounds of
this pass repaired func mode only. A third, shift-mode round was added after it. That round must
repair hold alone: in a first try it also ran the electrical repair, which buffered a functional
net with a ``buf_2`` that it could not time in shift mode, and func setup fell to -0.836 ns.

The SRAM output is 1% over its limit at sign-off and under it in the flow's extraction. The ECO
now holds SRAM outputs to nine tenths of the limit.

The ten slow clock pins hang on two clk_pix leaf nets that reach across the FIFO's synchronizers.
The global-route stage put 16 and 13 antenna diodes on them (43 on nine clock nets in all),
because their long Metal4 and Metal5 wires end on small clock pins. The latest clk_core registers
(first_row of the tree engine) sit at the end of a 0.33 pF leaf wire, which the tree was balanced
against with the estimate's via resistance, a tenth of the LEF's. A trial at global route that
gave every load group beyond 150 um of its driver a buffer of its own added 526 buffers and
0.58 ns of insertion delay, doubled the hold buffers (1,966), and still left 16 diodes on one
clk_pix leaf, whose loads form a single group far from its driver. It was not adopted.

Shift-mode ECO round
--------------------

The third ECO round (flow/eco.tcl with ``ECO_MODE=shift``, hold alone) was run on the same
second-round database, and fill, final stage, GDS and views were made again (``make THREADS=8
views``). Rounds one and two are those above.

The tool's lines::

   eco: 08_eco_2: shift fast  setup WNS   18.488 TNS      0.000  hold WNS   -0.052 TNS     -0.110
   eco: 7 cells added, 12 nets to route again
   eco: 0 DRC markers
   final: func  slow  setup WNS    0.024 TNS      0.000  hold WNS    0.093 TNS      0.000
   final: func  fast  setup WNS    2.279 TNS      0.000  hold WNS     0.03 TNS      0.000

A second ``signoff run signoff/harmonium.toml -j 10 --record`` on the new database (80 minutes,
drc 70 of them) passes 26 checks. Setup is met at every corner, +0.178 ns at slow (det_queue
out_valid to the tree engine's skid register), hold in both modes, +0.053 ns at fast, and no pin
is over its slew or capacitance limit (the worst SRAM output at 57.02 fF). IR drop is 0.106%
(VSS) and 0.054% (VDD), power 129.28 mW. The only sign-off item still open is the clock pin slew
of 299.23 ps on the same ten clk_pix pins. Slack and electrical were reported failed only because
their pending rows covered nothing any more, and the rows are removed. runs/signoff.csv holds this
run's figures.

.. list-table::
   :header-rows: 1

   * - own check
     - result
     - figure
   * - check-final-cells, check-outline, scan-shift
     - pass
     - none banned; utilization 56.31%; 8 chains shifted in 2,145 cycles
   * - check-hold-buffers
     - pass
     - 1,893 hold buffers, 17,173 um2, 0.87% of cell area
   * - check-skew
     - fail
     - clk_core 0.579 ns at slow and 0.321 ns at fast, clk_scan 0.642 ns at slow, limit 0.300 ns
   * - check-clock-slew
     - fail
     - clk_pix 0.309 ns at typical on 10 pins; clk_core 0.123 ns
