source flow/common.tcl
source flow/config/grid.tcl
read_stage $build/01_floorplan.odb

# supplies
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# TopMetal1 stripes are the block's supply pins, fed from the SoC's TopMetal2
# where they cross. Nothing is drawn on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Metal5 runs along the rails. Each stripe lies midway between two rails,
# because a stripe right over a rail blocks that rail's via stack to TopMetal1.
set metal5_offset [expr {7.5 * $row_height}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 stripes cross them and
# carry the supply up to the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

report_area grid
save_stage 02_grid
