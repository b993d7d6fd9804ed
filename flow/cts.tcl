source flow/common.tcl
source flow/config/floorplan.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
source flow/extraction.tcl
read_stage $build/04_detail_place.odb
set_estimate_rc
set_routing_layers -signal $routing_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The builder would balance the macros with the registers, and they must be
# clocked ahead of them. They are hung on an earlier tap once the tree is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    dict set srams [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts: [dict size $srams] SRAM clock pins held back"

# trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_buffer $clock_leaf_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Latencies are measured on legal places throughout, since legalizing moves
# some tree buffers far enough to undo a balance.
detailed_placement
estimate_parasitics -placement

# Latencies are balanced without derates, as the tree is built, and at the slow
# corner, which has the largest spread.
unset_timing_derate

source flow/clock_tree.tcl
set pad_overshoot $clock_pad_overshoot

# fanout limit
# The builder gives some small gated nets a single buffer for 16 registers.
# Their loads are split by place under buffers of at most clock_cluster_size.
set split_serial 0
foreach clock {clk_core clk_pix} {
    read_tree $clock
    foreach node [array names input] {
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $node] -filter "direction == output"]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] <= $clock_cluster_size} {
            continue
        }
        set placed {}
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
            lappend placed [list $x $y $load]
        }
        set placed [lsort -integer -index 0 $placed]
        set groups [expr {([llength $placed] + $clock_cluster_size - 1) / $clock_cluster_size}]
        set size [expr {([llength $placed] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $placed]} {incr first $size} {
            set group [lrange $placed $first [expr {$first + $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
            incr split_serial
            insert_buffer -buffer_cell $clock_split_buffer -load_pins [lmap entry $group {lindex $entry 2}] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name clock_split_$split_serial -net_name clock_split_net_$split_serial
        }
    }
}
puts "cts: $split_serial buffers added under nets wider than $clock_cluster_size"
detailed_placement
estimate_parasitics -placement

# far sink groups
# The builder's upper levels stand on a geometric grid, so some of its nets end
# on registers far from their buffer, and the long wire slows the edge at those
# pins and collects antenna diodes. Sinks are grouped by place. A net whose
# sinks form one far group gets its buffer moved to them, and each far group of
# a net that also serves nearer loads gets a buffer of its own.
proc sink_groups {sinks} {
    set groups {}
    foreach sink $sinks {
        lassign $sink x y
        set joined {}
        set rest {}
        foreach group $groups {
            set near 0
            foreach member $group {
                if {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y) <= $::clock_group_distance} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [linsert $rest end [linsert $joined end $sink]]
    }
    return $groups
}

set moved 0
set far_serial 0
set far_buffer [[ord::get_db] findMaster $clock_split_buffer]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set net_sinks {}
    set others 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[[$inst getMaster] getName] in $clock_buffers || [[$inst getMaster] isBlock]} {
            incr others
        } else {
            lassign [$iterm getAvgXY] found x y
            lappend net_sinks [list [microns $x] [microns $y] $iterm]
        }
    }
    if {$driver eq "" || ![regexp {^(clkbuf_|clock_split_|max_length|wire|delaybuf_)} [$driver getName]] || ![llength $net_sinks]} {
        continue
    }
    lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
    set driver_x [microns $driver_x]
    set driver_y [microns $driver_y]
    set groups [sink_groups $net_sinks]
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $clock_leaf_reach} {
            continue
        }
        if {[llength $groups] == 1 && $others == 0} {
            $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            incr moved
            continue
        }
        incr far_serial
        set buffer [odb::dbInst_create $block $far_buffer clock_far_$far_serial]
        set leaf [odb::dbNet_create $block clock_far_net_$far_serial]
        $leaf setSigType CLOCK
        $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $buffer setPlacementStatus PLACED
        foreach member $group {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
    }
}
puts "cts: $moved tree buffers moved to their far sinks, $far_serial far sink groups given a buffer"
detailed_placement
estimate_parasitics -placement

# nets across macros
# A clock net whose driver and one of its loads lie on opposite sides of a
# macro is routed round the macro, and such nets extract up to three times the
# estimated capacitance. The load is moved to a node on its own side that
# takes the clock within clock_level_tolerance of the old driver, behind the
# same clock gate, and has room under the fanout limit.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc across_macro {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$low_y < $bottom && $high_y > $top && $high_x > $left && $low_x < $right} {
            return 1
        }
        if {$low_x < $left && $high_x > $right && $high_y > $bottom && $low_y < $top} {
            return 1
        }
    }
    return 0
}

proc gate_above {node} {
    for {set above $::parent($node)} {[info exists ::input($above)]} {set above $::parent($above)} {
        if {![string match sg13g2_buf_* [get_property [get_cells $above] ref_name]]} {
            return $above
        }
    }
    return $above
}

proc is_below {node ancestor} {
    for {} {[info exists ::parent($node)]} {set node $::parent($node)} {
        if {$::parent($node) eq $ancestor} {
            return 1
        }
    }
    return 0
}

set rehung 0
set stayed 0
foreach clock {clk_core clk_pix} {
    read_tree $clock
    set place [dict create]
    set arrival [dict create]
    set domain [dict create]
    set output_net [dict create]
    foreach node [array names input] {
        set inst [sta::sta_to_db_inst [get_cells $node]]
        dict set place $node [$inst getLocation]
        dict set arrival $node [get_property $input($node) arrival_max_rise]
        dict set domain $node [gate_above $node]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set output_net $node [$iterm getNet]
            }
        }
    }
    foreach node [dict keys $output_net] {
        if {![info exists children($node)]} {
            continue
        }
        foreach child $children($node) {
            if {![across_macro [dict get $place $node] [dict get $place $child]]} {
                continue
            }
            set best ""
            set best_distance 1e12
            lassign [dict get $place $child] child_x child_y
            foreach other [dict keys $output_net] {
                if {$other eq $node || [dict get $domain $other] ne [dict get $domain $node]
                        || abs([dict get $arrival $other] - [dict get $arrival $node]) > $clock_level_tolerance
                        || ![string match sg13g2_buf_* [get_property [get_cells $other] ref_name]]
                        || [llength [[dict get $output_net $other] getITerms]] > $clock_cluster_size
                        || [across_macro [dict get $place $other] [dict get $place $child]]
                        || [is_below $other $child]} {
                    continue
                }
                lassign [dict get $place $other] x y
                set distance [expr {abs($x - $child_x) + abs($y - $child_y)}]
                if {$distance < $best_distance} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                incr stayed
                continue
            }
            set iterm [sta::sta_to_db_pin $input($child)]
            $iterm disconnect
            $iterm connect [dict get $output_net $best]
            incr rehung
        }
    }
}
puts "cts: $rehung loads moved off nets across a macro, $stayed left on them"
estimate_parasitics -placement

# registers on branch nodes
# The builder hangs some registers straight on a node that also drives other
# buffers, and they arrive a level early. The balancing below can only delay
# whole nodes, so each such register moves to the nearest leaf behind the
# same gate that has room under the fanout limit.
set moved_registers 0
set kept_registers 0
foreach clock {clk_core clk_pix} {
    read_tree $clock
    set leaves [dict create]
    foreach node [array names sinks] {
        if {![info exists children($node)] && [info exists input($node)]
                && [string match sg13g2_buf_* [get_property [get_cells $node] ref_name]]} {
            set inst [sta::sta_to_db_inst [get_cells $node]]
            set net [[$inst findITerm X] getNet]
            dict lappend leaves [gate_above $node] [list $net {*}[$inst getLocation]]
        }
    }
    foreach node [array names sinks] {
        if {![info exists children($node)] || ![info exists input($node)]} {
            continue
        }
        set domain [gate_above $node]
        foreach pin $sinks($node) {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance [ord::microns_to_dbu $clock_rehang_reach]
            foreach leaf [expr {[dict exists $leaves $domain] ? [dict get $leaves $domain] : {}}] {
                lassign $leaf net leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$distance < $best_distance && [llength [$net getITerms]] <= $clock_cluster_size} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                incr kept_registers
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved_registers
        }
    }
}
puts "cts: $moved_registers registers moved from branch nodes to leaves, $kept_registers kept"
estimate_parasitics -placement

# balancing
foreach clock {clk_core clk_pix} {
    report_spread built $clock
    set target [lindex [register_spread $clock] 2]
    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        read_tree $clock
        plan_pads $clock $target
        set added [apply_pads]
        detailed_placement
        estimate_parasitics -placement
        report_spread "pass $pass" $clock
        puts "cts: $clock pass $pass added $added pads"
    }
}

# trees against each other
# In shift mode one tester clock drives both ports, so the pixel tree is
# padded at its top until its registers meet the core tree's.
for {set round 1} {$round <= 3} {incr round} {
    lassign [register_spread clk_core] core_low core_mean core_high
    lassign [register_spread clk_pix] pixel_low pixel_mean pixel_high
    set offset [expr {($core_low + $core_high - $pixel_low - $pixel_high) / 2}]
    set count [expr {int(floor(abs($offset) / $pad_delay + 0.5))}]
    set later [expr {$offset > 0 ? "clk_pix" : "clk_core"}]
    puts [format "cts: trees %.3f ns apart, %d pads at the top of %s" $offset $count $later]
    if {$count == 0} {
        break
    }
    read_tree $later
    if {[llength $children($later)] != 1} {
        error "cts: $later has [llength $children($later)] branches at its port"
    }
    insert_pads $input([lindex $children($later) 0]) $count
    detailed_placement
    estimate_parasitics -placement
}
report_spread balanced clk_core
report_spread balanced clk_pix

# SRAM clock taps
# Each macro is fed from the ungated part of the core tree at the point that
# brings its clock pin sram_clock_lead ahead of the register mean. One buffer
# sits at the tap, so the tap net gains only a short stub, and drives the wire
# to a second buffer beside the clock pin. A tap that lands late is given up
# for an earlier one, and one that lands early is padded.
read_tree clk_core
set taps {}
foreach node [array names input] {
    set cell [get_cells $node]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
        continue
    }
    set gated 0
    for {set above $node} {[info exists input($above)]} {set above $parent($above)} {
        if {[get_property [get_cells $above] ref_name] eq "sg13g2_slgcp_1"} {
            set gated 1
        }
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -of_objects $output]
    if {$gated || [llength [get_pins -of_objects $net -filter "direction == input"]] >= $clock_cluster_size} {
        continue
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] tap_x tap_y
    lappend taps [list [get_property $output arrival_max_rise] [sta::sta_to_db_net $net] $tap_x $tap_y]
}
lassign [register_spread clk_core] core_low core_mean core_high
set target [expr {$core_mean - $sram_clock_lead}]

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach name [dict keys $srams] {
    set macro [$block findInst $name]
    set role [lindex [split [string map {\\ ""} $name] .] end-1]
    set pin [$macro findITerm A_CLK]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    set facing [expr {2 * $pin_y < [$box yMin] + [$box yMax] ? -1 : 1}]
    set x $pin_x
    set y [expr {$pin_y + $facing * [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]}]

    set driver [odb::dbInst_create $block $buffer_master sram_clock_tap_$role]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_$role]
    set wire [odb::dbNet_create $block sram_clock_wire_$role]
    set net [odb::dbNet_create $block sram_clock_net_$role]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $driver setPlacementStatus PLACED
    [$driver findITerm X] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm X] connect $net
    $pin connect $net

    # The tap is the latest one within reach whose estimate (two buffers and
    # 0.2 ns a millimetre of wire) is not after the target, and the rest is
    # padded. The reach keeps the wire short, because its delay grows with the
    # square of its length and a far tap was found 1.2 ns later than estimated.
    set ceiling 1e9
    for {set try 1} {$try <= 4} {incr try} {
        set best ""
        for {set reach $sram_tap_reach} {$best eq "" && $reach < 8 * $sram_tap_reach} {set reach [expr {2 * $reach}]} {
            foreach tap $taps {
                lassign $tap arrival tap_net tap_x tap_y
                set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
                set estimate [expr {$arrival + 0.25 + 0.0002 * $distance}]
                if {$arrival >= $ceiling || $distance > $reach || $estimate > $target + $sram_clock_tolerance} {
                    continue
                }
                set cost [expr {$target - $estimate + 0.0001 * $distance}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $arrival $tap_net $tap_x $tap_y]
                }
            }
        }
        if {$best eq ""} {
            error "cts: no clock tap for $name"
        }
        lassign $best cost arrival tap_net tap_x tap_y
        set input_term [$driver findITerm A]
        if {[$input_term getNet] ne "NULL"} {
            $input_term disconnect
        }
        $driver setLocation $tap_x $tap_y
        $input_term connect $tap_net
        estimate_parasitics -placement
        set arrival_at_pin [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
        if {$arrival_at_pin <= $target + $sram_clock_tolerance} {
            break
        }
        set ceiling [expr {$arrival - ($arrival_at_pin - $target)}]
    }
    if {$arrival_at_pin > $target + $sram_clock_tolerance} {
        puts [format "cts: %s clocked at %.3f ns, late for %.3f" $role $arrival_at_pin $target]
    }
    set count [expr {max(0, int(floor(($target - $arrival_at_pin) / $pad_delay + 0.5)))}]
    if {$count > 0} {
        insert_pads [get_pins -of_objects [get_cells [$buffer getName]] -filter "name == A"] $count
        estimate_parasitics -placement
        set arrival_at_pin [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    }
    puts [format "cts: %-9s A_CLK at %.3f ns from %s, %.3f ahead of the register mean, %d pads" \
        $role $arrival_at_pin [$tap_net getName] [expr {$core_mean - $arrival_at_pin}] $count]
}

# fanout on the trees
foreach clock {clk_core clk_pix} {
    read_tree $clock
    set widest 0
    foreach node [lsort -unique [concat [array names children] [array names sinks]]] {
        if {[info exists input($node)]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells $node] -filter "direction == output"]]]
            set fanout [expr {[llength [$net getITerms]] - 1}]
        } else {
            set fanout [llength [[[$block findBTerm $node] getNet] getITerms]]
        }
        set widest [expr {max($widest, $fanout)}]
    }
    puts "cts: $clock widest fanout $widest"
}

# legal places
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_spread final clk_core
report_spread final clk_pix

# port budgets after the tree
# Input and output delays now count from the mean register arrival.
set clock_tree_built 1
read_constraints $sdc_func

set reports $build/reports
report_clock_latency -digits 3 > $reports/05_clock_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/05_timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/05_timing_hold.rpt
report_clock_slack $reports/05_timing_summary.rpt

report_area cts
save_stage 05_cts
