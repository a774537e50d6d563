# KEPT WIRES OVER CHANGED CELLS, DECIDED FROM THE WIRES
# The nets of a final database carry no guides (every routing pass clears the guides of the nets that keep their
# wires, and global_route gives guides only to nets without a wire), so the guide test of keep_routed_wires finds no
# net over new cells there (run release_eco1: 0 nets, and routing stood at 621 markers). These procedures decide
# from the nets' Metal1 and Metal2 wire shapes instead, remove the wires to be routed again before the global
# route, so that those nets get guides, and take the guides off every net that keeps its wires after it. They
# replace keep_routed_wires and route_marker_nets in the revisions' ECO stage. Needs open_nets.tcl and
# router_markers.tcl.

# The gcells under the boxes, and margin gcells round them
proc covered_gcells {boxes {margin 1}} {
    set gcell [expr {7.2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set covered [dict create]
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        for {set x [expr {int($x_min / $gcell) - $margin}]} {$x <= int($x_max / $gcell) + $margin} {incr x} {
            for {set y [expr {int($y_min / $gcell) - $margin}]} {$y <= int($y_max / $gcell) + $margin} {incr y} {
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

# Removes the wires of nets whose lower-layer shapes lie within margin gcells of the boxes (database units).
# Clock nets keep theirs: routed again over the new cells of run release_eco1 (attempt 8), the net of
# delaybuf_159_core_clk went from 137 to 336 fF at fast and reached the queue writer's gate 0.22 ns later, which
# cost 35 hold endpoints at fast. A clock net whose own pins change loses its wires in destroy_changed_wires.
# Marker passes give clock_nets 1: a clock net's kept wire has no guide, so the router cannot move it off a marker
# (round 1 of run polish_margin ended with 40 markers that its marker passes, clock wires kept, did not clear).
proc reopen_wires_over {boxes label {margin 1} {clock_nets 0}} {
    set covered [covered_gcells $boxes $margin]
    set reopened 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || (!$clock_nets && [$net getSigType] eq "CLOCK")} continue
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
        reopen_wires_over $boxes markers 1 1
        global_route -congestion_iterations 30
        clear_kept_guides
        detailed_route -droute_end_iter 15 -output_drc $drc_report -verbose 1
    }
    set left [llength [lindex [router_markers $drc_report] 0]]
    puts "Router markers left: $left"
    return $left
}

# Open-net pass from the wires. A detailed route in a session that already routed can rip up a kept net, which has
# no guide, and leave it without a wire (run release_eco1: 115 nets after the antenna passes). Every net with a
# Metal1 or Metal2 wire over the cells of the open nets loses its wire as well, the global route gives them all
# guides, and every net that keeps its wires loses its guide. With the guide test in its place, the same pass stood
# at 25 to 32 violations in run release_eco1.
proc route_open_nets {drc_report} {
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= 3} {incr pass} {
        set open [open_nets]
        puts "Open nets before pass $pass: [llength $open]"
        if {[llength $open] == 0} {
            return 0
        }
        set cells [dict create]
        foreach net $open {
            foreach iterm [$net getITerms] {
                dict set cells [[$iterm getInst] getName] 1
            }
        }
        reopen_wires_over [cell_boxes [dict keys $cells]] "cells of open nets"
        global_route -congestion_iterations 30
        clear_kept_guides
        detailed_route -droute_end_iter 30 -output_drc $drc_report -verbose 1
    }
    set left [llength [open_nets]]
    puts "Open nets left: $left"
    return $left
}

# Antenna passes from the wires: the nets that new diodes join and every net with a Metal1 or Metal2 wire in the
# gcell of a new diode lose their wires, the global route gives them guides, and every net that keeps its wires
# loses its guide. The guide version of eco_round.tcl routes every guided net again where a diode joins a net
# without a guide, which is every kept net of a final database. About one net in a hundred routed again breaks an
# antenna rule anew (first run of the polish stage: 1,505, 966 and 608 nets routed again over the diodes left 19,
# 15 and 8 nets over the limit, and the passes did not converge), so only the diodes' own gcells are cleared,
# not the gcell round them as for new logic.
proc antenna_passes {drc_report antenna_report} {
    set block [ord::get_db_block]
    set passes 0
    while {[check_antennas -report_file $antenna_report] > 0 && $passes < 3} {
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        set diodes {}
        set diode_nets [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            lappend diodes [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set diode_nets [$net getName] 1
                }
            }
        }
        foreach name [dict keys $diode_nets] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "Antenna pass [expr {$passes + 1}]: [llength $diodes] diodes on [dict size $diode_nets] nets"
        reopen_wires_over [cell_boxes $diodes] "new diodes" 0
        global_route -congestion_iterations 30
        clear_kept_guides
        detailed_route -droute_end_iter 30 -output_drc $drc_report -verbose 1
        incr passes
    }
    return $passes
}
