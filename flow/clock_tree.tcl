proc clock_input {cell} {
    foreach name {A CLK} {
        set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
        if {$pin ne ""} {
            return $pin
        }
    }
    error "clock_tree: no clock input on [get_full_name $cell]"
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
# The leaf's registers keep what is left, at most a pad.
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

# The first pad in front of a tree buffer or gate costs more than the rest,
# because that cell then sees a slower edge.
# A register may end up to pad_overshoot after the target.
proc pad_count {need} {
    set first $::pad_delay_buffer
    set need [expr {$need + $::pad_overshoot}]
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
            lassign [pad_count [expr {$need($child) - $applied}]] count delay
            if {$count > 0} {
                lappend pads [list $child $count]
            }
            distribute_pads $child [expr {$applied + $delay}] $target
        }
    }
    if {$::pad_single_registers && [info exists sinks($node)]} {
        foreach pin $sinks($node) {
            lassign [pad_count [expr {$target - $latency($pin) - $applied}]] count delay
            if {$count > 0} {
                lappend pads [list $pin $count]
            }
        }
    }
}

# A node falls short for one of its registers when it also drives a later tree
# buffer, far group or SRAM, or when its registers spread by more than a pad.
# Where pad_single_registers is set, a register that still lacks a pad after
# its nodes' pads gets its own.
set pad_single_registers 0

# A chain of count pads in front of one pin, placed at its cell so that each
# small buffer drives only a short wire.
set pad_serial 0
set log_prefix cts
set pad_prefix clock_pad
set pad_overshoot 0.0
proc insert_pads {pin count} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set place [list [microns [$box xMin]] [microns [$box yMin]]]
    for {set i 0} {$i < $count} {incr i} {
        incr ::pad_serial
        insert_buffer -buffer_cell $::pad_buffer -load_pins $pin -location $place \
            -buffer_name ${::pad_prefix}_$::pad_serial -net_name ${::pad_prefix}_net_$::pad_serial
    }
}

proc apply_pads {} {
    set total 0
    foreach entry $::pads {
        lassign $entry name count
        if {[info exists ::input($name)]} {
            insert_pads $::input($name) $count
        } else {
            insert_pads [get_pins $name] $count
        }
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
    puts [format "%s: %-9s %-8s registers %.3f to %.3f ns, mean %.3f, spread %.3f" \
        $::log_prefix $label $clock $low $high $mean [expr {$high - $low}]]
}

# Pads on the routed tree
# The registers under a pad that all arrive at or after the target can lose the
# pad, with the delay that extraction gives it (pad_measured). offset holds the
# delay that the removals take from each register.
proc lowest_below {node} {
    global children sinks latency lowest
    if {[info exists lowest($node)]} {
        return $lowest($node)
    }
    set value 1e9
    if {[info exists children($node)]} {
        foreach child $children($node) {
            set value [expr {min($value, [lowest_below $child])}]
        }
    }
    if {[info exists sinks($node)]} {
        foreach pin $sinks($node) {
            set value [expr {min($value, $latency($pin))}]
        }
    }
    set lowest($node) $value
    return $value
}

proc plan_trims {node removed target} {
    global children sinks offset trims
    if {[info exists ::pad_measured($node)] && [lowest_below $node] - $removed >= $target} {
        lappend trims $node
        set removed [expr {$removed + $::pad_measured($node)}]
    }
    if {[info exists children($node)]} {
        foreach child $children($node) {
            plan_trims $child $removed $target
        }
    }
    if {[info exists sinks($node)]} {
        foreach pin $sinks($node) {
            set offset($pin) $removed
        }
    }
}

proc remove_pad {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set source [[$inst findITerm A] getNet]
    set drain [[$inst findITerm X] getNet]
    foreach iterm [$drain getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $source
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $drain
}

# Reads one tree and plans its removals for a target. SRAM clock pins are held
# just ahead of it, so that they take no pad and keep every pad above them.
# Returns the latest register once the planned removals are taken off.
proc plan_clock {clock target} {
    global sinks latency offset trims lowest
    read_tree $clock
    foreach node [array names sinks] {
        foreach pin $sinks($node) {
            if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] eq $::sram_master} {
                set latency($pin) [expr {$target - 0.001}]
            }
        }
    }
    array unset lowest
    array unset offset
    set trims {}
    plan_trims $clock 0.0 $target
    set late -1e9
    foreach pin [array names offset] {
        set latency($pin) [expr {$latency($pin) - $offset($pin)}]
        set late [expr {max($late, $latency($pin))}]
    }
    return $late
}

# Delay of every pad from its extracted wires. New pads are planned with the
# median of those that drive another pad and of those in front of a tree
# buffer or gate. Where a tree has too few of either, the configured delay
# stays.
proc measure_pads {} {
    global pad_measured
    array unset pad_measured
    set chain_delays {}
    set node_delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^clock_(trim_)?pad_[0-9]+$} $name]} {
            continue
        }
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        set pad_measured($name) $delay
        set load [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] \
            {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {[regexp {^clock_(trim_)?pad_[0-9]+$} [[$load getInst] getName]]} {
            lappend chain_delays $delay
        } else {
            lappend node_delays $delay
        }
    }
    if {[llength $chain_delays] >= 10} {
        set ::pad_delay [lindex [lsort -real $chain_delays] [expr {[llength $chain_delays] / 2}]]
    }
    if {[llength $node_delays] >= 10} {
        set ::pad_delay_buffer [lindex [lsort -real $node_delays] [expr {[llength $node_delays] / 2}]]
    }
    puts [format "%s: %d pads measured, %d in chains, %.3f ns in a chain and %.3f ns before a tree buffer or gate" \
        $::log_prefix [array size pad_measured] [llength $chain_delays] $::pad_delay $::pad_delay_buffer]
}
