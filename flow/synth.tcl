yosys -import
source flow/config/design.tcl
source flow/config/synth.tcl

set hierarchical [expr {[info exists ::env(HIERARCHICAL)] && $::env(HIERARCHICAL)}]
set reports $build/reports
file mkdir $build $reports
if {![llength $rtl_files]} {
    error "synth: no RTL found"
}

# sources
set liberty [cell_liberty slow]
read_liberty -lib $liberty
read_liberty -lib [sram_liberty slow]
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Synchronizer instances, for the scan stitcher. read_slang names each module
# copy after its instance path, so the paths survive flattening as name prefixes.
tee -q -o $build/modules.txt select -list-mod *
set channel [open $build/modules.txt]
set modules [split [string trim [read $channel]] \n]
close $channel
set synchronizers {}
foreach module $modules {
    if {[regexp "^(sync_\\w*|reset_sync\\w*)\\\$$design\\.(.+)\$" $module -> type path]} {
        lappend synchronizers "$path $type"
    }
}
if {![llength $synchronizers]} {
    error "synth: no synchronizer wrapper found"
}
set channel [open $build/synchronizers.txt w]
puts $channel [join [lsort $synchronizers] \n]
close $channel

# coarse
if {$hierarchical} {
    foreach module $modules {
        if {[lindex [split $module \$] 0] in $unit_modules} {
            setattr -mod -set keep_hierarchy 1 [string map {\[ \\[ \] \\]} $module]
        }
    }
}
synth -top $design -flatten -run :fine
synth -top $design -run fine:check
chformal -remove
delete t:\$print

# registers keep the names of their RTL signals
splitnets
yosys rename -wire t:*DFF*
opt -purge

# flops
dfflibmap -liberty $liberty
opt

# logic
setundef -zero
set constraints $build/abc[expr {$hierarchical ? "_units" : ""}].constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $liberty -constr $constraints -D $abc_period_ps
splitnets
opt_clean -purge

# constants and feed-throughs
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$feed_buffer

# checks and counts
tee -o $reports/synth_check.txt check -assert -mapped
if {$hierarchical} {
    tee -o $reports/synth_units.txt stat -liberty $liberty -liberty [sram_liberty slow]
    file delete $reports/synth_units_logic.txt
    foreach module $modules {
        if {[lindex [split $module \$] 0] in $unit_modules} {
            set name [string map {\[ \\[ \] \\]} $module]
            tee -q -a $reports/synth_units_logic.txt stat -liberty $liberty $name/t:* $name/t:sg13g2_buf_* %d $name/t:sg13g2_tie* %d
        }
    }
    write_verilog -noattr -noexpr -nohex -nodec $build/synth_units.v
} else {
    tee -o $reports/synth_stat.txt stat -liberty $liberty -liberty [sram_liberty slow]
    tee -o $reports/synth_stat_logic.txt stat -liberty $liberty -liberty [sram_liberty slow] t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
    write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
}
