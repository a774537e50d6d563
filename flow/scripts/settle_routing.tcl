# SETTLING THE ROUTE
# A pass that routes nets again can break an antenna rule (the marker stage of run release_pass left net _01514_
# at ratio 437 on Metal2, which sign-off's antenna check failed), and an antenna pass can leave nets open or new
# markers. Rounds of antenna passes, open-net passes and marker passes follow each other until a round finds none
# of the three, three rounds at most. Needs eco_round.tcl, open_nets.tcl and router_markers.tcl.
proc settle_routing {drc_report antenna_report} {
    set antennas [check_antennas -report_file $antenna_report]
    set open [llength [open_nets]]
    set markers [llength [lindex [router_markers $drc_report] 0]]
    for {set round 1} {$round <= 3} {incr round} {
        puts "Settling round $round: antenna nets $antennas, open nets $open, router markers $markers"
        if {$antennas == 0 && $open == 0 && $markers == 0} {
            break
        }
        if {$antennas > 0} {
            global_route -congestion_iterations 30
            antenna_passes $drc_report $antenna_report
        }
        set open [route_open_nets $drc_report]
        set markers [route_marker_nets $drc_report]
        set open [route_open_nets $drc_report]
        set antennas [check_antennas -report_file $antenna_report]
    }
    puts "Settled: antenna nets $antennas, open nets $open, router markers $markers"
    return [list $antennas $open $markers]
}
