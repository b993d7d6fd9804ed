Floorplan and flow checks on damaged layouts
============================================

The CI flow stops after global placement and must fail on an unconstrained endpoint, a
constraint that names nothing, an illegal macro and an unconnected supply. The floorplan check
must fail on a layout that breaks the floorplan or scan targets. Each was run on a copy of the
globally placed design of the first full RTL, damaged by a script in ``tests/cases``, and each
exited non-zero.

Flow check
----------

``tests/cases/bad_flow.tcl`` renames the port ``det_ready``, takes the clock and the supply off
one flop and moves ``bank_ram1`` onto ``bank_ram0``. ``make check-flow-bad``::

   check_flow: FAIL func: constraints: constraints/harmonium_func.sdc gave 2 warnings, first: [WARNING STA-0366] port 'det_ready' not found.
   check_flow: FAIL func: check_setup reports:
   Warning: There is 1 unclocked register/latch pin.
     u_channel_unit.capture[0]$_DFF_PN0_/CLK
   Warning: There are 4 unconstrained endpoints.
   check_flow: FAIL supply pin u_channel_unit.capture\[0\]$_DFF_PN0_/VDD is not on VDD
   check_flow: FAIL macros u_channel_unit.line_ram.u_macro and u_feature_store.bank_ram0.u_macro overlap
   check_flow: 4 failures in build/flow-bad/03_flow.odb (func)
   check-flow-bad: rejected as expected

The SDC warning is turned into a failure by ``read_constraints`` in ``flow/common.tcl``, which
every stage uses, so a stale name also stops the flow itself.

The supply check has found two real faults. The scan stitcher's lockup latch and its tie cell had
no supply until ``global_connect`` ran after stitching, and the 13,358 buffers of
``repair_design`` had none in the first detailed placement::

   check_flow: FAIL supply pin fanout13460/VDD is not on VDD
   check_flow: FAIL supply pin fanout13460/VSS is not on VSS

Both stages now run ``global_connect`` after adding cells, and ``make check-placed`` runs the flow
check on the detailed placement as well.

Floorplan check
---------------

``tests/cases/bad_floorplan.tcl`` turns ``bank_ram1`` to R180, moves ``pix_valid`` to the east
edge and cuts one scan chain. ``make check-floorplan-bad``::

   check_floorplan: FAIL macro u_feature_store.bank_ram1.u_macro is R180, R0 wanted
   check_floorplan: FAIL no placement blockage covers the halo of bank_ram1
   check_floorplan: FAIL 73 rows and 0 cells within a macro halo
   check_floorplan: FAIL pin pix_valid is on the inside edge, left wanted
   check_floorplan: FAIL chain 5 breaks after 1464 flops
   check_floorplan: FAIL 7 scan chains stitched, 8 wanted
   check-floorplan-bad: rejected as expected

The turned macro moved off its place, so the rows and blockage cut for it no longer match, and
the check reports that as well.

What was not checked
--------------------

The check holds cells to the macro halos only after detailed placement (``CHECK_STAGE=placed``),
since global placement leaves cells unlegalized at the halo edges. Signal wires on TopMetal2 are
not looked for yet, because no stage routes.
