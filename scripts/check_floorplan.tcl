source flow/config/design.tcl
source flow/config/floorplan.tcl
source flow/config/place.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/03_global_place.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "global"}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_floorplan: FAIL $message"
}
proc pass {message} {
    puts "check_floorplan: ok   $message"
}

if {![file exists $database]} {
    fail "no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::units}] }
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# The outline is sized for the target with the layout's cell area. After global
# placement the design lacks the clock tree and the repair and hold buffers,
# which added 26% of cell area in the second full pass, so it must lie where its
# cells grown by 15 to 27% meet the target, within a point. After detailed placement
# the repair buffers are in, and it may lie anywhere from there up to the
# target. A final layout must lie within a point of the target.
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
        set cells [expr {$cells + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set measured [expr {100 * ($cells + $macros) / $core_area}]
set target [expr {100 * $utilization}]
set macro_share [expr {100 * $macros / $core_area}]
set cell_share [expr {$target - $macro_share}]
set low [expr {$macro_share + $cell_share / 1.27 - 1.0}]
set high [expr {$macro_share + $cell_share / 1.15 + 1.0}]
if {$stage eq "placed"} {
    set high $target
} elseif {$stage eq "final"} {
    set low [expr {$target - 1.0}]
    set high [expr {$target + 1.0}]
}
set figure [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), %s band %.1f to %.1f%%" \
    $measured $cells $macros $core_area $stage $low $high]
if {$measured < $low || $measured > $high} {
    fail $figure
} else {
    pass $figure
}

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.002 * $aspect_ratio} {
    fail [format "die %.2f x %.2f um has aspect ratio %.4f, %.1f wanted" [microns [$die dx]] [microns [$die dy]] $ratio $aspect_ratio]
} else {
    pass [format "die %.2f x %.2f um, aspect ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# macros: orientation by role
# Banks 0 to 2 face south from the north edge, banks 3 to 5 north from the
# south edge, line_ram and tree_ram0 north, row_ram and tree_ram1 south.
set facing {bank_ram0 R0 bank_ram1 R0 bank_ram2 R0 bank_ram3 MX bank_ram4 MX bank_ram5 MX
    line_ram MX row_ram R0 tree_ram0 MX tree_ram1 R0}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {(line_ram|row_ram|bank_ram[0-5]|tree_ram[01])[./]u_macro$} $name -> role]} {
        fail "macro $name has no role in the floorplan"
        continue
    }
    set orient [$inst getOrient]
    if {$orient ne [dict get $facing $role]} {
        fail "macro $name is $orient, [dict get $facing $role] wanted"
    }
    set box [$inst getBBox]
    dict set boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient]
}
if {[dict size $boxes] != 10} {
    fail "[dict size $boxes] of ten macros found"
} else {
    pass "ten macros, each R0 or MX and facing the central band"
}

# macro channels
# Two macros face each other across at least macro_channel_min, or stand back
# to back with their pin edges turned away, macro_pair_gap apart to within a
# database unit.
set narrowest 1e9
dict for {first a} $boxes {
    dict for {second b} $boxes {
        if {[string compare $first $second] >= 0} {
            continue
        }
        lassign $a ax1 ay1 ax2 ay2 ao
        lassign $b bx1 by1 bx2 by2 bo
        set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            fail "macros $first and $second overlap"
            continue
        }
        if {$overlap_y > 0} {
            set gap [microns [expr {max($bx1 - $ax2, $ax1 - $bx2)}]]
        } elseif {$overlap_x > 0} {
            set gap [microns [expr {max($by1 - $ay2, $ay1 - $by2)}]]
            if {$gap < $macro_channel_min} {
                set lower [expr {$ay1 < $by1 ? $ao : $bo}]
                set upper [expr {$ay1 < $by1 ? $bo : $ao}]
                if {$lower ne "R0" || $upper ne "MX"} {
                    fail [format "macros %s and %s stand %.3f um apart on a pin edge" $first $second $gap]
                } elseif {abs($gap - $macro_pair_gap) > 1.0 / $units} {
                    fail [format "back-to-back macros %s and %s stand %.3f um apart, %.3f wanted" $first $second $gap $macro_pair_gap]
                } else {
                    pass [format "back-to-back macros %s and %s stand %.3f um apart" $first $second $gap]
                }
                continue
            }
        } else {
            continue
        }
        set narrowest [expr {min($narrowest, $gap)}]
        if {$gap < $macro_channel_min} {
            fail [format "channel between %s and %s is %.1f um, at least %.0f wanted" $first $second $gap $macro_channel_min]
        }
    }
}
pass [format "narrowest macro channel %.1f um" $narrowest]

# keep-outs
# Rows and placement blockages keep cells macro_halo away from every macro.
# Cells themselves are held to it once they are legal, after detailed placement.
set halo [expr {round($macro_halo * $units)}]
set rows_inside 0
set unguarded {}
dict for {role b} $boxes {
    lassign $b x1 y1 x2 y2
    set gx1 [expr {max($x1 - $halo, [$core xMin])}]
    set gy1 [expr {max($y1 - $halo, [$core yMin])}]
    set gx2 [expr {min($x2 + $halo, [$core xMax])}]
    set gy2 [expr {min($y2 + $halo, [$core yMax])}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $gx2 && [$area xMax] > $gx1 && [$area yMin] < $gy2 && [$area yMax] > $gy1} {
            if {[incr rows_inside] <= 5} {
                fail "row [$row getName] lies within $macro_halo um of $role"
            }
        }
    }
    set guarded 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $gx1 && [$area yMin] <= $gy1 && [$area xMax] >= $gx2 && [$area yMax] >= $gy2} {
            set guarded 1
        }
    }
    if {!$guarded} {
        lappend unguarded $role
    }
}
if {[llength $unguarded]} {
    fail "no placement blockage covers the halo of [join $unguarded {, }]"
}
set intruders 0
if {$stage ne "global"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict for {role b} $boxes {
            lassign $b x1 y1 x2 y2
            if {[$box xMin] < $x2 + $halo && [$box xMax] > $x1 - $halo && [$box yMin] < $y2 + $halo && [$box yMax] > $y1 - $halo} {
                if {[incr intruders] <= 5} {
                    fail "cell [$inst getName] lies within $macro_halo um of $role"
                }
            }
        }
    }
}
if {$rows_inside || $intruders} {
    fail "$rows_inside rows and $intruders cells within a macro halo"
} else {
    pass "no row[expr {$stage eq {global} ? {} : { and no cell}}] within $macro_halo um of a macro, each halo blocked"
}

# pin sides
set sides {pix_* left det_* right clk_* bottom rst_* bottom scan_* bottom test_mode bottom}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set found [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
            [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : "inside"}]
        incr pins
        if {$found ne $side} {
            if {[incr misplaced] <= 5} {
                fail "pin $name is on the $found edge, $side wanted"
            }
        }
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                fail "pin $name is on TopMetal2"
            }
        }
    }
}
if {$misplaced || !$pins} {
    fail "$misplaced of $pins pins on the wrong edge"
} else {
    pass "$pins pins: pixel stream west, detection stream east, clocks, resets and scan south"
}

# routing layers
# The flow routes signals no higher than its setting, and no special wire or
# pin may use TopMetal2.
regexp {^(\w+)-(\w+)$} $routing_layers -> bottom_layer top_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set limit [[$tech findLayer TopMetal1] getRoutingLevel]
if {$top_level > $limit} {
    fail "signal routing reaches $top_layer, above TopMetal1"
}
set forbidden 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr forbidden
            }
        }
    }
}
if {$forbidden} {
    fail "$forbidden shapes on TopMetal2"
} else {
    pass "signals set to $routing_layers, no supply or pin shape on TopMetal2"
}

# scan flops
set plain 0
set scan {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_df* $name]} {
        if {[incr plain] <= 5} {
            fail "flop [$inst getName] ($name) is not a scan flop"
        }
    } elseif {[string match sg13g2_sdf* $name]} {
        dict set scan [$inst getName] 0
    }
}
if {$plain} {
    fail "$plain flops not replaced by scan flops"
} else {
    pass "[dict size $scan] flops, every one a scan flop"
}

# scan chains
# Each chain runs from scan_in[i] through flops, lockup latches and buffers to
# scan_out[i]. Before stitching there is nothing to follow.
proc scan_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master eq $::lockup_latch)} {
            lappend found $iterm
        } elseif {$pin eq "A" && [string match sg13g2_buf_* $master] && $depth < 8} {
            set next [output_of [$iterm getInst]]
            if {$next ne "NULL"} {
                lappend found {*}[scan_loads $next [expr {$depth + 1}]]
            }
        }
    }
    return $found
}
proc reaches {net port {depth 0}} {
    if {[$port getNet] eq $net} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && $depth < 8} {
            set next [output_of [$iterm getInst]]
            if {$next ne "NULL" && [reaches $next $port [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
set chains 0
set lengths {}
set stitched 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        set out [$block findBTerm scan_out\[$chain\]]
        if {$length > 0 && [reaches $net $out]} {
            set ended 1
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[dict exists $scan [$inst getName]]} {
            if {[dict get $scan [$inst getName]]} {
                fail "flop [$inst getName] is in two chains"
                break
            }
            dict set scan [$inst getName] 1
            incr length
            set last $inst
        }
        set net [output_of $inst]
    }
    if {$ended} {
        incr chains
        lappend lengths $length
        set stitched [expr {$stitched + $length}]
        set end [string map {\\ {}} [$last getName]]
        set channel [open $build/synchronizers.txt]
        foreach line [split [string trim [read $channel]] \n] {
            if {[string first "[lindex $line 0]." $end] == 0} {
                fail "chain $chain ends on synchronizer flop $end"
            }
        }
        close $channel
    } elseif {$length > 0} {
        fail "chain $chain breaks after $length flops"
    }
}
if {$chains != $scan_chains} {
    fail "$chains scan chains stitched, $scan_chains wanted"
} elseif {$stitched != [dict size $scan]} {
    fail "chains hold $stitched of [dict size $scan] scan flops"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths differ: $lengths"
} else {
    pass "$chains scan chains of [join [lsort -integer -unique $lengths] { or }] flops hold all [dict size $scan] scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: PASS $database"
