set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match *BTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# synchronizer flops by instance path
set channel [open $build/synchronizers.txt]
set synchronizer_paths {}
foreach line [split [string trim [read $channel]] \n] {
    lappend synchronizer_paths [lindex $line 0]
}
close $channel
proc is_synchronizer {inst} {
    set name [string map {\\ {}} [$inst getName]]
    foreach path $::synchronizer_paths {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# scan flops by clock tree, in a serpentine over 100 um bands
set domains {}
set bin [expr {100 * $units}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        error "scan: no clock port behind [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $bin}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $root [list $row $key $inst]
}
if {![dict size $domains]} {
    error "scan: no scan flop found"
}

# the largest clock tree first, so that the trees meet in one chain only
set sizes {}
dict for {root entries} $domains {
    lappend sizes [list [llength $entries] $root]
}
set ordered {}
foreach pair [lsort -integer -decreasing -index 0 $sizes] {
    set root [lindex $pair 1]
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] {
        lappend ordered [list $root [lindex $entry 2]]
    }
}

set total [llength $ordered]

# every scan enable from the port
set enable [port_net scan_en]
foreach item $ordered {
    [[lindex $item 1] findITerm SCE] connect $enable
}

set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set latch_master [[ord::get_db] findMaster $lockup_latch]
set report {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    if {![llength $members]} {
        error "scan: chain $chain is empty"
    }

    # A synchronizer stage ending a chain would drive scan_out beside its next
    # stage, so the last plain flop of the chain moves to its end.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0 && [is_synchronizer [lindex $members $index 1]]} {incr index -1} {}
    if {$index < 0} {
        error "scan: chain $chain holds only synchronizer flops"
    }
    if {$index != $last} {
        set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    set previous [port_net scan_in\[$chain\]]
    set previous_root ""
    set previous_inst ""
    foreach item $members {
        lassign $item root inst
        if {$previous_root ne "" && $root ne $previous_root} {
            # The latch opens while the launching clock is low, so the bit
            # crosses to the later tree half a cycle after it was launched.
            set name scan_lockup_${chain}_$lockups
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [output_net $tie [lindex $tie_high 1]]
            set previous [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
        set previous_root $root
        set previous_inst $inst
    }

    # the scan output port leaves its tie-off for the chain's last flop
    set bterm [$block findBTerm scan_out\[$chain\]]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set driver [driver_of $old]
        if {$driver ne "" && ![string match *BTerm* $driver] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous

    set first [lindex $members 0 1]
    set end [lindex $members end 1]
    lappend report [format "chain %d: %d flops, %s .. %s" $chain [llength $members] [$first getName] [$end getName]]
}

lappend report "scan: $total flops in $scan_chains chains, $lockups lockup latches"
set channel [open $build/reports/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
