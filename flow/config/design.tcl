# design
set design harmonium
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set rtl_files [lsort [glob -nocomplain [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]/*.v]]
set build [expr {[info exists ::env(FLOW)] ? $::env(FLOW) : "build/flow"}]

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set site_width 0.48
set row_height 3.78

# Standard cells come from the automotive views written by scripts/cell_list.py,
# so no tool can pick a removed cell.
set cell_views build/cells
set corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}
proc cell_liberty {corner} {
    return $::cell_views/sg13g2_stdcell_[dict get $::corners $corner cells].lib
}
proc sram_liberty {corner} {
    return $::kit/sg13g2_sram/lib/${::sram_master}_[dict get $::corners $corner sram].lib
}

# modes
set sdc_func constraints/harmonium_func.sdc
set sdc_shift constraints/harmonium_shift.sdc

# scan
set scan_chains 8

# cells the flow adds
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set lockup_latch sg13g2_dllrq_1
