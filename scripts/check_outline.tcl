source flow/config/design.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set failures 0
proc fail {message} {
    incr ::failures
    puts "check_outline: FAIL $message"
}

if {![file exists $database]} {
    fail "no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / $::units}]
}

# utilization
# The outline is fixed at RTL freeze from the routed cell area, so afterwards
# only timing repair, hold buffers and ECOs move this figure. The band is two
# points either way, about the whole hold-buffer budget (8% of 1.0 mm2 of cells
# over a 4.46 mm2 core is 1.8 points). A larger change means that the outline
# no longer fits the design and must be sized again.
set target 56.0
set band 2.0
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master isFiller] || [string match sg13g2_decap* [$master getName]]
            || [string match *WELLTAP [$master getType]] || [string match ENDCAP* [$master getType]]} {
        continue
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0 || $count == 0} {
    fail "$database has no core area or no standard cell"
    exit 1
}
set utilization [expr {100 * ($cells + $macros) / $core_area}]
set figure [format "utilization %.2f%% (%d cells of %.0f um2, macros %.0f um2, core %.0f um2), %.1f to %.1f%% allowed" \
    $utilization $count $cells $macros $core_area [expr {$target - $band}] [expr {$target + $band}]]
if {abs($utilization - $target) > $band} {
    fail $figure
} else {
    puts "check_outline: $figure"
}

# aspect ratio
# Width is 1.5 times height, within 1%, for the die and for the core.
set aspect_ratio 1.5
set die [$block getDieArea]
foreach {name box} [list die $die core $core] {
    set width [microns [$box dx]]
    set height [microns [$box dy]]
    set ratio [expr {$width / $height}]
    set figure [format "%s %.2f x %.2f um, width %.4f times height, %.1f wanted" $name $width $height $ratio $aspect_ratio]
    if {abs($ratio - $aspect_ratio) > 0.01 * $aspect_ratio} {
        fail $figure
    } else {
        puts "check_outline: $figure"
    }
}

if {$failures} {
    puts "check_outline: $failures failures in $database"
    exit 1
}
puts "check_outline: PASS $database"
