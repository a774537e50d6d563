# SNAPSHOTS
# Cells by master and place, nets by their pins. A net is routed again only where a round changed its pins, or
# moved or resized one of its cells.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_snapshot {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Unchanged cells are locked while the new and resized ones are legalised, so that only those move
proc place_changed_cells {cells_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "UNPLACED"} {
            error "[$inst getName] is not placed"
        }
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# The detailed router misreads a stored path point with an explicit extension, which the router itself writes at
# off-grid macro and port pins: it pairs the point with the last point of the path before (DRT-1010, 34 nets of
# 2,606 here, the rest read silently wrong). Those nets are routed again in every round.
proc extension_point_nets {} {
    set nets {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}

proc destroy_changed_wires {cells_before nets_before} {
    set block [ord::get_db_block]
    set cells_after [cell_snapshot]
    set added 0
    set changed 0
    set touched [dict create]
    set ::eco_changed_cells {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            incr added
        } elseif {[dict get $cells_before $name] eq $state} {
            continue
        } else {
            incr changed
        }
        lappend ::eco_changed_cells $name
        foreach iterm [[$block findInst $name] getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                dict set touched [[$iterm getNet] getName] 1
            }
        }
    }
    set removed 0
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed
        }
    }
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set changed_nets [dict size $touched]
    set extension_nets [extension_point_nets]
    foreach name $extension_nets {
        dict set touched $name 1
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "ECO changes: cells added $added, moved or resized $changed, removed $removed, nets changed $changed_nets, nets with extension points [llength $extension_nets], wires removed $destroyed"
}

# A detailed route of a database read from disk routes every net that has a guide, over the stored wires: 556,132
# violations in its first pass here. With the guides taken off every net that keeps its wires, it routed the
# 2,656 changed nets of a test with 124 violations in its first pass and none in its second. A kept wire over a new
# or moved cell can block its pins (111 shorts that no pass removed), so a net whose lower-layer guide covers such
# a cell (Metal1 or Metal2) is routed again too.
proc keep_routed_wires {} {
    set block [ord::get_db_block]
    set gcell [expr {7.2 * [$block getDbUnitsPerMicron]}]
    set covered [dict create]
    foreach name $::eco_changed_cells {
        set box [[$block findInst $name] getBBox]
        for {set x [expr {int([$box xMin] / $gcell) - 1}]} {$x <= int([$box xMax] / $gcell) + 1} {incr x} {
            for {set y [expr {int([$box yMin] / $gcell) - 1}]} {$y <= int([$box yMax] / $gcell) + 1} {incr y} {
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
    puts "Nets kept as routed: $kept, routed again over changed cells: $reopened"
}

# Antenna passes route again the nets that the diodes join and the nets over the new diodes (the first version,
# with only the diodes' nets, stopped at two violations); every other net keeps its wires. Where a diode joins a
# net without a guide, the pass routes every net that has one, as before.
proc antenna_passes {drc_report antenna_report} {
    set block [ord::get_db_block]
    set passes 0
    while {[check_antennas -report_file $antenna_report] > 0 && $passes < 3} {
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        set ::eco_changed_cells {}
        set diode_nets [dict create]
        set unguided 0
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            lappend ::eco_changed_cells [$inst getName]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set diode_nets [$net getName] 1
                if {[llength [$net getGuides]] == 0} {
                    incr unguided
                }
            }
        }
        if {$unguided == 0} {
            foreach name [dict keys $diode_nets] {
                set net [$block findNet $name]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "Antenna pass [expr {$passes + 1}]: [dict size $diode_nets] nets with new diodes"
            keep_routed_wires
        } else {
            puts "Antenna pass [expr {$passes + 1}]: $unguided diode nets without a guide, every guided net routed again"
        }
        detailed_route -droute_end_iter 30 -output_drc $drc_report -verbose 1
        incr passes
    }
    return $passes
}
