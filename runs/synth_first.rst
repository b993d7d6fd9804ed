First synthesis of the full RTL
===============================

The first complete RTL (LANES = 8) was synthesized flat with ``make synth`` on the automotive cell
list, with the ABC delay script at 8,695 ps, and once more with the units kept whole
(``make synth-units``) to count cells by unit. Both runs read every file in ``rtl/``.

::

   build/flow/reports/synth_stat.txt:       157374 3.66E+06 cells
   build/flow/reports/synth_stat_logic.txt:  72346 2.82E+06 cells
      14482 7.09E+05   sg13g2_dfrbpq_1
        192 5.92E+03   sg13g2_slgcp_1
       8458 6.14E+04   sg13g2_tiehi

The flat netlist holds 157,374 cells, of which 75,140 are buffers that ABC inserts and the
floorplan removes again (``[INFO RSZ-0026] Removed 75140 buffers.``). Without buffers and tie
cells it holds 72,346 cells in 1.32 mm2 beside the 1.50 mm2 of macros. Every flop without a reset
gets its own ``sg13g2_tiehi`` on RESET_B, which accounts for 8,458 of the cells. ``check_cells.py``
passes the netlist (``check_cells: PASS build/flow/synth.v``).

Cells by unit
-------------

Counts leave out buffers and tie cells. The hierarchical run keeps each unit's boundary, so its
total lies about 5% above the flat netlist's.

.. list-table::
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - pixel FIFO and stream parser
     - 2,000
     - 2,700
   * - channel unit
     - 8,000
     - 13,632
   * - filter bank
     - 9,000
     - 12,013
   * - feature store
     - 2,000
     - 1,939
   * - tree engine, shared part
     - 5,000
     - 15,089
   * - tree engine, per lane
     - 1,200
     - 3,510 to 3,621
   * - detection queue
     - 800
     - 2,204
   * - total at LANES = 8
     - 36,000
     - 76,123

Lane count
----------

The tree engine alone was also synthesized flat at LANES = 6, 8 and 10 to measure the cost of a
lane.

.. list-table::
   :header-rows: 1

   * - LANES
     - tree engine cells
     - flops
   * - 6
     - 30,786
     - 5,178
   * - 8
     - 38,432
     - 5,948
   * - 10
     - 47,056
     - 6,757

A lane costs about 4,070 cells, so the flat design comes to about 64,200 cells at LANES = 6 and
80,500 at LANES = 10. No lane count within 6 to 10 brings the design near the planned 32,000
cells. LANES = 6 comes nearest.

What was not checked
--------------------

Yosys warns of an asynchronous load value missing for loop variables in ``tree_engine.v`` and
``cu_window.v``, and of conflicting drivers on the tree engine's loop variable ``i``. The
warnings concern unused variables and the netlist passes ``check -assert -mapped``, but
equivalence with the RTL has not been run.
