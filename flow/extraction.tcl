# The platform's RC script writes one tenth of the technology LEF's resistance
# into every via layer of the database. Extraction takes the LEF's values, in
# ohms a cut.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The slow corner is timed with 12% more wire capacitance and the fast corner
# with 12% less, the spread of the kit's extraction rules.
set capacitance_scale {slow 1.12 fast 0.88}

# Writes NAME.spef at nominal capacitance and NAME_CORNER.spef for each corner.
proc extract_corners {name} {
    dict for {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $name.spef
    dict for {corner scale} $::capacitance_scale {
        exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $name.spef > ${name}_$corner.spef
    }
}

proc read_corner_spefs {name} {
    foreach corner [dict keys $::capacitance_scale] {
        read_spef -corner $corner ${name}_$corner.spef
    }
}

# Estimates take the platform's wire values and the LEF's via resistance, in
# place of the platform's tenth of it, so that the tree is balanced and repair
# is done on the resistance that extraction will find.
proc set_estimate_rc {} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    dict for {layer ohms} $::cut_resistance {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set_wire_rc -clock -layer $::clock_wire_layer
}
