source flow/common.tcl
source flow/extraction.tcl

# An ECO round's database, timed on its own extraction at both corners in one
# mode.
set mode $::env(CHECK_MODE)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "08_eco"}]
read_db $build/$stage.odb
read_libraries
read_corner_spefs $build/$stage
set clock_tree_built 1
read_constraints [dict get [list func $sdc_func shift $sdc_shift] $mode]

set misses 0
foreach line [report_corner_slack eco_check $mode] {
    if {![regexp {setup WNS +(\S+) .* hold WNS +(\S+) } $line -> setup hold]} {
        puts "eco_check: FAIL unparsed line: $line"
        exit 1
    }
    foreach slack [list $setup $hold] {
        if {![string is double -strict $slack] || $slack < 0} {
            incr misses
        }
    }
}
if {$misses} {
    puts "eco_check: FAIL $mode misses setup or hold on $stage"
    exit 1
}
puts "eco_check: PASS $mode on $stage"
