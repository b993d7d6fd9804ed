source flow/common.tcl
source flow/config/route.tcl

read_db $build/08_eco.odb
read_libraries

filler_placement $fill_cells
check_placement -verbose
global_connect

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fillers
    }
}
puts "fill: $fillers fill cells"

report_area fill
save_stage 09_fill
