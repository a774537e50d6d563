# KEPT WIRES OVER CHANGED CELLS, DECIDED FROM THE WIRES
# The nets of a final database carry no guides (every routing pass clears the guides of the nets that keep their
# wires, and global_route gives guides only to nets without a wire), so the guide test of keep_routed_wires finds no
# net over new cells there (run release_eco1: 0 nets, and routing stood at 621 markers). These procedures decide
# from the nets' Metal1 and Metal2 wire shapes instead, remove the wires to be routed again before the global
# route, so that those nets get guides, and take the guides off every net that keeps its wires after it. They
# replace keep_routed_wires and route_marker_nets in the revisions' ECO stage. Needs open_nets.tcl and
# router_markers.tcl.

proc covered_gcells {boxes} {
    set gcell [expr {7.2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set covered [dict create]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        for {set x [expr {int($x_min / $gcell) - 1}]} {$x <= int($x_max / $gcell) + 1} {incr x} {
            for {set y [expr {int($y_min / $gcell) - 1}]} {$y <= int($y_max / $gcell) + 1} {incr y} {
                dict set covered "$x,$y" 1
            }
        }
    }
    return $covered
}

proc wire_over_gcells {net covered} {
    set gcell [expr {7.2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set layer [$path_shape cget -layer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] == 0 || [$layer getRoutingLevel] > 2} continue
            set shape [$path_shape cget -shape]
            for {set x [expr {int([$shape xMin] / $gcell)}]} {$x <= int(([$shape xMax] - 1) / $gcell)} {incr x} {
                for {set y [expr {int([$shape yMin] / $gcell)}]} {$y <= int(([$shape yMax] - 1) / $gcell)} {incr y} {
                    if {[dict exists $covered "$x,$y"]} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# Removes the wires of nets whose lower-layer shapes lie within a gcell of the boxes (database units)
proc reopen_wires_over {boxes label} {
    set covered [covered_gcells $boxes]
    set reopened 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {[wire_over_gcells $net $covered]} {
            odb::dbWire_destroy [$net getWire]
            incr reopened
        }
    }
    puts "Nets routed again over $label: $reopened"
    return $reopened
}

proc cell_boxes {names} {
    set block [ord::get_db_block]
    set boxes {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc clear_kept_guides {} {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $net clearGuides
        incr kept
    }
    puts "Nets kept as routed: $kept"
}

# Marker pass from the wires: both nets of every marker and every net over a marker lose their wires, then the
# global route gives them guides
proc route_marker_nets {drc_report} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        lassign [router_markers $drc_report] boxes names
        puts "Router markers before marker pass $pass: [llength $boxes], nets named: [llength $names]"
        if {[llength $boxes] == 0} {
            return 0
        }
        foreach name $names {
            set net [find_net_by_report_name $name]
            if {$net eq "NULL"} {
                error "router report names net $name, which the database does not hold"
            }
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        reopen_wires_over $boxes markers
        global_route -congestion_iterations 30
        clear_kept_guides
        detailed_route -droute_end_iter 15 -output_drc $drc_report -verbose 1
    }
    set left [llength [lindex [router_markers $drc_report] 0]]
    puts "Router markers left: $left"
    return $left
}
