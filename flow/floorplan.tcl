source flow/common.tcl
source flow/config/floorplan.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }
proc dbu {value} { return [expr {round($value * $::units)}] }

# ABC's buffers go before placement, the resizer buffers the placed netlist again
set before [llength [$block getInsts]]
remove_buffers
puts "floorplan: removed [expr {$before - [llength [$block getInsts]]}] synthesis buffers"

# macros, by master and instance name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(line_ram|row_ram|bank_ram[0-5]|tree_ram[01])\\?[./]u_macro$} $name -> role]} {
        error "floorplan: macro $name has no place in the floorplan"
    }
    if {[dict exists $macros $role]} {
        error "floorplan: two macros for $role"
    }
    dict set macros $role $inst
}
if {[dict size $macros] != 10} {
    error "floorplan: found [dict size $macros] of the ten macros: [dict keys $macros]"
}
set sram [[dict get $macros line_ram] getMaster]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
set macro_area [expr {10 * $macro_width * $macro_height}]

# outline
# Core area A = (cell area + macro area) / utilization. The die is 1.5 times as
# wide as it is high and the core lies about core_margin inside it, so
# (1.5 h - 2 m)(h - 2 m) = A gives h = (5 m + sqrt(m^2 + 6 A)) / 3. The core
# corner then moves onto the site and row grid.
set core_area [expr {($cell_area_um2 + $macro_area) / $utilization}]
set margin $core_margin
set die_height [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_area)) / 3}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(100 * $aspect_ratio * $die_height) / 100.0}]
set core_width [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, for %.0f um2 of cells" \
    $die_width $die_height $core_width $core_height $cell_area_um2]

set row_width [expr {3 * $macro_width + 2 * $macro_channel_min}]
if {$core_width < $row_width} {
    error [format "floorplan: a core %.1f um wide can't hold three banks with %.0f um channels (%.1f um)" \
        $core_width $macro_channel_min $row_width]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The kit's own pitches: 0.48 um across and 0.42 um up on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macro places
# Pins lie on the lower long edge in R0, so MX turns them north.
set core [$block getCoreArea]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set middle [expr {($bottom + $top) / 2}]
set step [expr {($right - $left - $macro_width) / 2}]
proc on_site {x} {
    set origin [microns [[[ord::get_db_block] getCoreArea] xMin]]
    return [expr {$origin + floor(($x - $origin) / $::site_width) * $::site_width}]
}
proc on_row {y} {
    set origin [microns [[[ord::get_db_block] getCoreArea] yMin]]
    return [expr {$origin + round(($y - $origin) / $::row_height) * $::row_height}]
}
set east [expr {$right - $queue_channel - $macro_width}]
set places [dict create \
    bank_ram0 [list $left [expr {$top - $macro_height}] R0] \
    bank_ram1 [list [expr {$left + $step}] [expr {$top - $macro_height}] R0] \
    bank_ram2 [list [expr {$right - $macro_width}] [expr {$top - $macro_height}] R0] \
    bank_ram3 [list $left $bottom MX] \
    bank_ram4 [list [expr {$left + $step}] $bottom MX] \
    bank_ram5 [list [expr {$right - $macro_width}] $bottom MX] \
    line_ram [list $left $middle MX] \
    row_ram [list $left [expr {$middle - $macro_height}] R0] \
    tree_ram0 [list $east $middle MX] \
    tree_ram1 [list $east [expr {$middle - $macro_height}] R0]]

# The lower macro of a back-to-back pair hangs macro_pair_gap below the upper
# one, whatever the macro height is in rows.
set partners {row_ram line_ram tree_ram1 tree_ram0}
dict for {role place} $places {
    lassign $place x y orient
    set inst [dict get $macros $role]
    set x [on_site $x]
    if {[dict exists $partners $role]} {
        set y [expr {[microns [[[dict get $macros [dict get $partners $role]] getBBox] yMin]] - $macro_pair_gap - $macro_height}]
    } else {
        set y [on_row $y]
    }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    set box [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation [expr {$origin_x + [dbu $x] - [$box xMin]}] [expr {$origin_y + [dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-9s %-28s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
}

# keep-outs
# No cell within macro_halo of a macro. A gap between two macros that would
# leave less than narrow_channel of rows is closed whole, so it carries only
# wires and no stranded rails.
proc block_area {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x1 [expr {max($x1, [$core xMin])}]
    set y1 [expr {max($y1, [$core yMin])}]
    set x2 [expr {min($x2, [$core xMax])}]
    set y2 [expr {min($y2, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set pieces [list [list [$box xMin] [expr {min($x1, [$box xMax])}]] [list [expr {max($x2, [$box xMin])}] [$box xMax]]]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece start end
            set sites [expr {($end - $start) / $width}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_[incr index] $site $start [$box yMin] $orient HORIZONTAL $sites $width
            }
        }
    }
}

set halo [dbu $macro_halo]
set narrow [dbu [expr {2 * $macro_halo + $narrow_channel}]]
set boxes {}
dict for {role inst} $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    block_area [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first ax1 ay1 ax2 ay2
        lassign $second bx1 by1 bx2 by2
        if {$bx1 > $ax2 && $bx1 - $ax2 < $narrow && $by1 < $ay2 && $by2 > $ay1} {
            block_area $ax2 [expr {max($ay1, $by1) - $halo}] $bx1 [expr {min($ay2, $by2) + $halo}]
        }
        if {$by1 > $ay2 && $by1 - $ay2 < $narrow && $bx1 < $ax2 && $bx2 > $ax1} {
            block_area [expr {max($ax1, $bx1) - $halo}] $ay2 [expr {min($ax2, $bx2) + $halo}] $by1
        }
    }
}

# pins
# Pixel pins face the channel unit above line_ram, detection pins the queue
# east of the tree memories, and the south pins the channel between banks 3 and 4.
proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
set pixel_low [expr {$middle + $macro_height + $macro_halo}]
set pixel_high [expr {$top - $macro_height - $macro_halo}]
set detection_low [expr {$middle - $macro_height}]
set detection_high [expr {$middle + $macro_height}]
set south_low [expr {$left + $macro_width + $pin_pitch}]
set south_high [expr {$left + $step - $pin_pitch}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $pixel_low $pixel_high] \
    -pin_names [concat [port_names pix_data*] [port_names pix_valid] [port_names pix_ready]]
set_io_pin_constraint -region [format "right:%.2f-%.2f" $detection_low $detection_high] \
    -pin_names [concat [port_names det_data*] [port_names det_valid] [port_names det_ready]]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $south_low $south_high] \
    -pin_names [concat [port_names clk_*] [port_names rst_*] [port_names scan_*] [port_names test_mode]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch

# scan flops
# scan_replace crashes once the power grid exists, so it runs here. Chains are
# stitched after global placement.
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

report_area floorplan
save_stage 01_floorplan
