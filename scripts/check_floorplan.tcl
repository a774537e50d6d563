# TARGETS
set utilization_band {42.0 52.0}
set pin_sides {
    mac_*        left
    sch_*        left
    mod_*        right
    ring_*       bottom
    core_clk     bottom
    core_rst_n   bottom
    scan_*       bottom
    test_mode    bottom
}
set clock_pin core_clk
set clock_pin_tolerance_pct 2.0
set macro_orients {R0 MX}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set top_supply_layer TopMetal1
set logic_reach 30.0
set chains 8
if {[info exists ::env(CHECK_TARGETS)]} {
    source $::env(CHECK_TARGETS)
}

# DESIGN
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/ufa/place.odb"}]
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set open_items 0

proc result {verdict item message} {
    puts [format "%-5s %-12s %s" $verdict $item $message]
    if {$verdict eq "FAIL"} {
        incr ::failures
    } elseif {$verdict eq "OPEN"} {
        incr ::open_items
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# SETTINGS
foreach {name wanted} [list MIN_ROUTING_LAYER [lindex $signal_layers 0] MAX_ROUTING_LAYER [lindex $signal_layers end]] {
    if {![info exists ::env($name)]} {
        result FAIL settings "$name is not set"
    } elseif {$::env($name) ne $wanted} {
        result FAIL settings "$name is $::env($name), expected $wanted"
    } else {
        result PASS settings "$name = $wanted"
    }
}

# UTILIZATION
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used / $core_area}]
lassign $utilization_band low high
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
result $verdict utilization [format "%.1f%% of %.0f um2 (band %.0f to %.0f%%)" $utilization $core_area $low $high]

# MACROS: ORIENTATION, HALO, PIN EDGE
set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 10.0}]
set halo_dbu [expr {round($halo * $dbu)}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 8} {
    result FAIL macros "[llength $macros] macros placed, expected 8"
}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni $macro_orients} {
        result FAIL orientation "$name is $orient"
        continue
    }
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo_dbu + 1}] [expr {[$box yMin] - $halo_dbu + 1}] \
                      [expr {[$box xMax] + $halo_dbu - 1}] [expr {[$box yMax] + $halo_dbu - 1}]]
    set intruders 0
    foreach row $rows {
        if {[overlaps $row $keepout]} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        result FAIL halo "$name: $intruders rows inside its [format %.0f $halo] um halo"
    }

    # Pin edge from the signal pins' shapes as placed
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set pin_y [lsort -integer $pin_y]
    set south [expr {[lindex $pin_y end] - [$box yMin] < [$box getDY] / 10}]
    set north [expr {[$box yMax] - [lindex $pin_y 0] < [$box getDY] / 10}]
    if {$south == $north} {
        result FAIL pin_edge "$name: signal pins are not along one horizontal edge"
        continue
    }
    set edge [expr {$south ? "south" : "north"}]

    # Logic must be placeable just beyond the halo on the pin edge
    set reach [expr {round($logic_reach * $dbu)}]
    if {$south} {
        set strip [list [$box xMin] [expr {[$box yMin] - $halo_dbu - $reach}] [$box xMax] [expr {[$box yMin] - $halo_dbu}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMax] + $halo_dbu}] [$box xMax] [expr {[$box yMax] + $halo_dbu + $reach}]]
    }
    set covered 0
    foreach row $rows {
        if {[overlaps $row $strip]} {
            lassign $row rx0 ry0 rx1 ry1
            lassign $strip sx0 sy0 sx1 sy1
            set covered [expr {$covered + (min($rx1, $sx1) - max($rx0, $sx0)) * (min($ry1, $sy1) - max($ry0, $sy0))}]
        }
    }
    set coverage [expr {100.0 * $covered / ([$box getDX] * $reach)}]
    if {$coverage < 50.0} {
        result FAIL pin_edge [format "%s: %s pin edge faces %.0f%% rows within %.0f um" $name $edge $coverage $logic_reach]
    } else {
        result PASS macro [format "%s %s, pins %s facing rows (%.0f%%), halo %.0f um clear" $name $orient $edge $coverage $halo]
    }
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        result FAIL placement "[$inst getName] is not placed"
        break
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach macro $macros {
        set mbox [$macro getBBox]
        set keepout [list [expr {[$mbox xMin] - $halo_dbu + 1}] [expr {[$mbox yMin] - $halo_dbu + 1}] \
                          [expr {[$mbox xMax] + $halo_dbu - 1}] [expr {[$mbox yMax] + $halo_dbu - 1}]]
        if {[overlaps $cell_box $keepout]} {
            result FAIL halo "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}

# PINS
set die [$block getDieArea]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        result FAIL pins "$name has no side in the targets"
        incr misplaced
        continue
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $signal_layers} {
                result FAIL pins "$name is on $layer"
                incr misplaced
            }
            if {[$shape xMin] <= [$die xMin]} {
                lappend sides left
            } elseif {[$shape xMax] >= [$die xMax]} {
                lappend sides right
            } elseif {[$shape yMin] <= [$die yMin]} {
                lappend sides bottom
            } elseif {[$shape yMax] >= [$die yMax]} {
                lappend sides top
            } else {
                lappend sides inside
            }
        }
    }
    incr checked
    if {[llength $sides] == 0} {
        result FAIL pins "$name is not placed"
        incr misplaced
    } elseif {[lsort -unique $sides] ne $wanted} {
        result FAIL pins "$name is on [lsort -unique $sides], expected $wanted"
        incr misplaced
    }
    if {$name eq $clock_pin && [llength $sides] > 0} {
        set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set offset [expr {100.0 * abs(([$shape xMin] + [$shape xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
        set verdict [expr {$offset <= $clock_pin_tolerance_pct ? "PASS" : "FAIL"}]
        result $verdict clock_pin [format "%s %.1f%% of the die width from the centre of the south edge" $name $offset]
    }
}
if {$misplaced == 0} {
    result PASS pins "$checked signal pins on their sides and on [lindex $signal_layers 0] to [lindex $signal_layers end]"
}

# SCAN FLOPS
set scan_flops {}
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
        incr plain_flops
        if {$plain_flops <= 10} {
            result FAIL scan "[$inst getName] ($master) is not a scan flop"
        }
    }
}
if {$plain_flops == 0 && [llength $scan_flops] > 0} {
    result PASS scan "every one of [llength $scan_flops] flops is a scan flop"
} elseif {[llength $scan_flops] == 0} {
    result FAIL scan "no scan flops"
} else {
    result FAIL scan "$plain_flops flops without scan"
}

# LAYERS
set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_shapes 0
set routed_nets 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
# Signal wiring is judged after routing by the sign-off routing check, not here
if {$routed_nets > 0} {
    result FAIL layers "$routed_nets signal nets are routed, and this script does not read wire layers"
}
set verdict [expr {$high_shapes == 0 ? "PASS" : "FAIL"}]
result $verdict layers "$high_shapes supply shapes above $top_supply_layer"

# SCAN CHAINS
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}
# The placeholder loop from Q to SCD may have gained buffers during repair
proc unbuffered {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc scan_source {inst} {
    return [unbuffered [[$inst findITerm SCD] getNet]]
}
set free [list]
foreach inst $scan_flops {
    set scan_data [scan_source $inst]
    if {$scan_data eq "NULL" || $scan_data eq [[$inst findITerm Q] getNet]} {
        lappend free $inst
    }
}
if {[llength $free] > 0} {
    set message "chains are not stitched yet: [llength $free] of [llength $scan_flops] scan inputs are free or looped to their own output"
    if {[info exists ::env(CHAINS_REQUIRED)] && $::env(CHAINS_REQUIRED)} {
        result FAIL chains $message
    } else {
        result OPEN chains $message
    }
} else {
    set seen [dict create]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set out [$block findBTerm "scan_out\[$chain\]"]
        set length 0
        set domains {}
        set net [expr {$out eq "NULL" ? "NULL" : [unbuffered [$out getNet]]}]
        set reached ""
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            if {[llength [$net getBTerms]] > 0 && [string match scan_in* [[lindex [$net getBTerms] 0] getName]] && [llength [$net getBTerms]] == 1} {
                set reached [[lindex [$net getBTerms] 0] getName]
                break
            }
            set flop ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                    set flop [$iterm getInst]
                }
            }
            if {$flop eq ""} {
                break
            }
            dict set seen [$flop getName] $chain
            lappend domains [clock_root [$flop findITerm CLK]]
            incr length
            set net [scan_source $flop]
        }
        if {$reached ne "scan_in\[$chain\]"} {
            result FAIL chains "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
            continue
        }
        set domains [lsort -unique $domains]
        set wanted [expr {$chain == 7 ? "ring_clk" : "core_clk"}]
        if {$domains ne $wanted} {
            result FAIL chains "chain $chain holds flops of $domains, expected $wanted only"
        } else {
            result PASS chains "chain $chain: $length flops on $wanted"
        }
    }
    set unchained [expr {[llength $scan_flops] - [dict size $seen]}]
    set verdict [expr {$unchained == 0 ? "PASS" : "FAIL"}]
    result $verdict chains "$unchained scan flops on no chain"
}

# VERDICT
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAIL: $failures failed, $open_items open"
    exit 1
}
puts "FLOORPLAN CHECK PASS: $open_items open"
exit 0
