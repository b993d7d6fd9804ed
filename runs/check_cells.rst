Cell-list check on known bad inputs
===================================

``scripts/check_cells.py`` must reject any master outside the automotive list, so it was run on
two inputs that break the list on purpose: a three-instance netlist with a delay cell and a
four-input NAND (``tests/cases/banned_cell.v``), and a two-cell layout that references a delay
cell (``tests/cases/banned_cell.gds``). ``make check-cells-bad`` runs it and passes only when the
check exits non-zero with a ``FAIL`` line for each.

::

   check_cells: FAIL tests/cases/banned_cell.v: sg13g2_dlygate4sd1_1 (banned), 1 used: hold_fix
   check_cells: FAIL tests/cases/banned_cell.v: sg13g2_nand4_1 (banned), 1 used: wide_nand
   check_cells: FAIL tests/cases/banned_cell.gds: sg13g2_dlygate4sd1_1 (banned), 1 used: harmonium
   check-cells-bad: rejected as expected

The allowed ``sg13g2_dfrbp_1`` in the netlist and ``sg13g2_inv_2`` in the layout were passed, and
the check named the instance or parent cell of each banned master.

In a layout the check reads every cell definition and skips the hierarchy below the SRAM macro,
whose bit-cell structures are not standard cells. Via and fill cells pass unless their names
start with ``sg13g2_``. The final GDS has not been checked yet, because the flow does not reach
it.
