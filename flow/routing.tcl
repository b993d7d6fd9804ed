# Detailed routing with rounds of antenna repair, for the routing and ECO
# stages. Each round places diodes on the nets still over the ratio and routes
# again. Returns the router's DRC marker count.
proc route_with_antennas {label report} {
    set options [list -droute_end_iter $::route_iterations -output_drc ${report}_drc.rpt -verbose 1]
    detailed_route {*}$options

    set round 0
    while {[set violations [check_antennas]] > 0 && $round < $::antenna_rounds} {
        incr round
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        global_connect
        detailed_route {*}$options
    }
    check_antennas -report_file ${report}_antennas.rpt
    puts "$label: $violations nets over the antenna ratio after $round repair rounds"

    set markers 0
    if {[file exists ${report}_drc.rpt]} {
        set channel [open ${report}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "$label: $markers DRC markers"
    return $markers
}

# Diodes at the macros
# The SRAMs' own wiring is not all in their abstract, so check_antennas can
# pass a net into an SRAM that breaks the rule in the GDS. Each macro input
# and each gate that a macro output drives gets a diode of its own, named
# after the pin that it guards. A repair that puts a buffer in front of such a
# pin leaves the pin on a new net, so each call adds a diode to every guarded
# pin whose net has none of its own, and returns the count added. Input diodes
# stand just outside the macro's halo, facing the pin; load diodes stand at
# their gate. The caller legalizes them.
proc diode_name {inst pin} {
    return [regsub -all {[^A-Za-z0-9_]} [string map {\\ ""} "[$inst getName]_$pin"] _]
}

proc guard_pin {net base x y} {
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {[regexp "^${base}(_\\d+)?\$" [[$iterm getInst] getName]]} {
            return 0
        }
    }
    set name $base
    set serial 0
    while {[$block findInst $name] ne "NULL"} {
        set name ${base}_[incr serial]
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_diode] $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    return 1
}

proc macro_diodes {label} {
    set block [ord::get_db_block]
    set offset [ord::microns_to_dbu [expr {$::macro_halo + $::row_height}]]
    set inputs 0
    set loads 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lassign [$iterm getAvgXY] found x y
                set facing [expr {2 * $y < [$box yMin] + [$box yMax] ? -1 : 1}]
                set y [expr {$y + $facing * $offset}]
                incr inputs [guard_pin $net macro_diode_[diode_name $macro [[$iterm getMTerm] getName]] $x $y]
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {$inst eq $macro || ![$load isInputSignal] \
                        || [[$inst getMaster] getName] eq $::antenna_diode || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    lassign [$inst getLocation] x y
                    incr loads [guard_pin $net load_diode_[diode_name $inst [[$load getMTerm] getName]] $x $y]
                }
            }
        }
    }
    puts "$label: $inputs diodes added at macro inputs, $loads at gates driven by macros"
    return [expr {$inputs + $loads}]
}
