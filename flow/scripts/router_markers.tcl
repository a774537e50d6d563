# ROUTER MARKERS
# The open-net pass of run release_pass ended with 23 Metal2 shorts that fifteen iterations did not move, each
# between a net routed again and a kept net; a kept net has no guide, so the router cannot move it. A marker pass
# routes again both nets of every marker in the router's last report and every net whose lower-layer guide
# (Metal1 or Metal2) lies within a gcell of a marker, with guides from a global route of the whole block; every
# other net keeps its wires and loses its guide. Needs eco_round.tcl and open_nets.tcl.

proc router_markers {drc_report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    set nets {}
    if {![file exists $drc_report]} {
        error "no router report $drc_report"
    }
    set stream [open $drc_report]
    while {[gets $stream line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        }
    }
    close $stream
    return [list $boxes [lsort -unique $nets]]
}

proc find_net_by_report_name {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Wires of nets over the boxes are removed (their guides stay); every other routed net loses its guide
proc keep_wires_outside {boxes} {
    set block [ord::get_db_block]
    set gcell [expr {7.2 * [$block getDbUnitsPerMicron]}]
    set covered [dict create]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        for {set x [expr {int($x_min / $gcell) - 1}]} {$x <= int($x_max / $gcell) + 1} {incr x} {
            for {set y [expr {int($y_min / $gcell) - 1}]} {$y <= int($y_max / $gcell) + 1} {incr y} {
                dict set covered "$x,$y" 1
            }
        }
    }
    set kept 0
    set reopened 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set over 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] > 2} continue
            set box [$guide getBox]
            for {set x [expr {int([$box xMin] / $gcell)}]} {!$over && $x <= int(([$box xMax] - 1) / $gcell)} {incr x} {
                for {set y [expr {int([$box yMin] / $gcell)}]} {$y <= int(([$box yMax] - 1) / $gcell)} {incr y} {
                    if {[dict exists $covered "$x,$y"]} {
                        set over 1
                        break
                    }
                }
            }
            if {$over} break
        }
        if {$over} {
            odb::dbWire_destroy [$net getWire]
            incr reopened
        } else {
            $net clearGuides
            incr kept
        }
    }
    puts "Nets kept as routed: $kept, routed again over markers: $reopened"
}

proc route_marker_nets {drc_report} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        lassign [router_markers $drc_report] boxes names
        puts "Router markers before marker pass $pass: [llength $boxes], nets named: [llength $names]"
        if {[llength $boxes] == 0} {
            return 0
        }
        global_route -congestion_iterations 30
        set named 0
        foreach name $names {
            set net [find_net_by_report_name $name]
            if {$net eq "NULL"} {
                error "router report names net $name, which the database does not hold"
            }
            if {[$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr named
        }
        puts "Nets named by markers, routed again: $named"
        keep_wires_outside $boxes
        detailed_route -droute_end_iter 15 -output_drc $drc_report -verbose 1
    }
    set left [llength [lindex [router_markers $drc_report] 0]]
    puts "Router markers left: $left"
    return $left
}
