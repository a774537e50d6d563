# OPEN NETS
# A detailed route in a session that already routed can rip up a net that has no guide and leave it unrouted
# without a message (104 nets after the ECO round of run third_pass). Each net with pins but no wire gets a guide
# from a global route of the whole block, the nets over its cells are routed again with it (with only the open
# nets, 23 Metal2 shorts stayed), every other net keeps its wires and loses its guide, until no net is open.
proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend open $net
    }
    return $open
}

proc route_open_nets {drc_report} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set open [open_nets]
        puts "Open nets before pass $pass: [llength $open]"
        if {[llength $open] == 0} {
            return 0
        }
        global_route -congestion_iterations 30
        set ::eco_changed_cells {}
        foreach net $open {
            foreach iterm [$net getITerms] {
                lappend ::eco_changed_cells [[$iterm getInst] getName]
            }
        }
        set ::eco_changed_cells [lsort -unique $::eco_changed_cells]
        keep_routed_wires
        detailed_route -droute_end_iter 15 -output_drc $drc_report -verbose 1
    }
    set left [llength [open_nets]]
    puts "Open nets left: $left"
    return $left
}
