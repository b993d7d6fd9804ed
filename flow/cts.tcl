source flow/common.tcl
source flow/config/floorplan.tcl
source flow/config/place.tcl
source flow/config/cts.tcl
read_stage $build/04_detail_place.odb
set_routing_layers -signal $routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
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

proc clock_input {cell} {
    foreach name {A CLK} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {$pin ne ""} {
            return $pin
        }
    }
    error "cts: no clock input on [get_full_name $cell]"
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# The tree of one clock, read upward from its register clock pins: each node
# (the port or a buffer or gate) with its child nodes, its own sinks and the
# pin where it takes the clock.
proc read_tree {clock} {
    global parent children sinks input latency
    foreach table {parent children sinks input latency} {
        array unset $table
    }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        set latency($name) [get_property $pin arrival_max_rise]
        set net [get_nets -of_objects $pin]
        set below $name
        set first 1
        while {1} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            set node [expr {$driver eq "" ? $clock : [get_full_name [get_cells -of_objects $driver]]}]
            if {$first} {
                lappend sinks($node) $name
                set first 0
            } else {
                lappend children($node) $below
                set parent($below) $node
            }
            if {$driver eq "" || [info exists input($node)]} {
                break
            }
            set input($node) [clock_input [get_cells -of_objects $driver]]
            set below $node
            set net [get_nets -of_objects $input($node)]
        }
    }
    foreach node [array names children] {
        set children($node) [lsort -unique $children($node)]
    }
}

proc node_depth {node} {
    set depth 0
    while {[info exists ::parent($node)]} {
        set node $::parent($node)
        incr depth
    }
    return $depth
}

# Every register should reach the latest one (target). Each node takes, in
# whole pads, the delay that every register below it still lacks, so a common
# shift is paid once at the highest node and no register passes the target.
proc plan_pads {clock target} {
    global children sinks latency need pads
    array unset need
    set pads {}
    set nodes [lsort -unique [concat [array names children] [array names sinks]]]
    set nodes [lsort -integer -decreasing -index 0 [lmap node $nodes {list [node_depth $node] $node}]]
    foreach entry $nodes {
        set node [lindex $entry 1]
        set lowest 1e9
        if {[info exists children($node)]} {
            foreach child $children($node) {
                set lowest [expr {min($lowest, $need($child))}]
            }
        }
        if {[info exists sinks($node)]} {
            foreach pin $sinks($node) {
                set lowest [expr {min($lowest, $target - $latency($pin))}]
            }
        }
        set need($node) $lowest
    }
    distribute_pads $clock 0.0 $target
    return [llength $pads]
}

# The first pad in front of a tree buffer costs more than the rest, because
# the buffer then sees a slower edge.
proc pad_count {need load} {
    set first [expr {[string match sg13g2_buf_* [get_property [get_cells -of_objects $load] ref_name]] ? \
        $::pad_delay_buffer : $::pad_delay}]
    if {$need < $first} {
        return [list 0 0.0]
    }
    set count [expr {1 + int(floor(($need - $first) / $::pad_delay))}]
    return [list $count [expr {$first + ($count - 1) * $::pad_delay}]]
}

proc distribute_pads {node applied target} {
    global children sinks latency need pads input
    if {[info exists children($node)]} {
        foreach child $children($node) {
            lassign [pad_count [expr {$need($child) - $applied}] $input($child)] count delay
            if {$count > 0} {
                lappend pads [list node $child $count]
            }
            distribute_pads $child [expr {$applied + $delay}] $target
        }
    }
    if {[info exists sinks($node)]} {
        foreach pin $sinks($node) {
            lassign [pad_count [expr {$target - $latency($pin) - $applied}] [get_pins $pin]] count delay
            if {$count > 0} {
                lappend pads [list sink $pin $count]
            }
        }
    }
}

# A chain of count pads in front of one pin, placed at its cell so that each
# small buffer drives only a short wire.
set pad_serial 0
proc insert_pads {pin count} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set place [list [microns [$box xMin]] [microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
        incr ::pad_serial
        insert_buffer -buffer_cell $::pad_buffer -load_pins $pin -location $place \
            -buffer_name clock_pad_$::pad_serial -net_name clock_pad_net_$::pad_serial
    }
}

proc apply_pads {} {
    set total 0
    foreach entry $::pads {
        lassign $entry kind name count
        insert_pads [expr {$kind eq "node" ? $::input($name) : [get_pins $name]}] $count
        incr total $count
    }
    return $total
}

proc register_spread {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $::sram_master} {
            lappend values [get_property $pin arrival_max_rise]
        }
    }
    set values [lsort -real $values]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $low $mean $high]
}

proc report_spread {label clock} {
    lassign [register_spread $clock] low mean high
    puts [format "cts: %-9s %-8s registers %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $label $clock $low $high $mean [expr {$high - $low}]]
}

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

# balancing
foreach clock {clk_core clk_pix} {
    report_spread built $clock
    for {set pass 1} {$pass <= $balance_passes} {incr pass} {
        read_tree $clock
        plan_pads $clock [lindex [register_spread $clock] 2]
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
