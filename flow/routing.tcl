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
