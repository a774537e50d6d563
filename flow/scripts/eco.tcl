source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

proc tns_ns {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
}

proc hold_misses {} {
    set count 0
    foreach scene {slow fast} {
        foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0.0 -corner [sta::find_scene $scene]] {
            incr count
        }
    }
    return $count
}

proc report_stage {label} {
    puts [format "TIMING %-12s setup slow %7.3f tns %9.2f  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f  hold misses %d" \
        $label [slack_ns slow max] [tns_ns slow max] [slack_ns fast max] [slack_ns slow min] [slack_ns fast min] [hold_misses]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extract {} {
    extract_corners [file rootname $::env(STAGE_DB)].spef {slow fast}
}

# ROUTING AGAIN
# A detailed route over existing wires routes every net from its guide again and reads the old wires as
# obstacles: 582,891 violations in its first pass here, against 17,380 from bare guides. Incremental global
# routing stops with GRT-0703 once a clock buffer is removed. So every signal wire is removed, and the whole
# block is routed again, globally and in detail.
proc remove_signal_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# Legalisation moves new and resized cells, and the fewest neighbours it can; nets of moved cells are routed again
proc place_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "UNPLACED"} {
            error "[$inst getName] is not placed"
        }
    }
    detailed_placement
    check_placement
}

# CLOCK SINKS
proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc clock_sinks {} {
    set result {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend result [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend result [list $name [arrival $name]]
            }
        }
    }
    return [lsort -real -index 1 $result]
}

proc report_tree {label} {
    set sinks [clock_sinks]
    set sum 0.0
    foreach entry $sinks {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    puts [format "TREE %-12s sinks %d min %.3f (%s) mean %.3f max %.3f (%s) skew %.3f ns" $label [llength $sinks] \
        [lindex $sinks 0 1] [lindex $sinks 0 0] [expr {$sum / [llength $sinks]}] [lindex $sinks end 1] [lindex $sinks end 0] \
        [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
    return $sinks
}

proc upstream_delay_buffer {term} {
    while {1} {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[$net getFirstOutput] getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            return $inst
        }
        set term [$inst findITerm A]
        if {$term eq "NULL"} {
            set term [$inst findITerm CLK]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
}

# Earliest clock pin below a buffer, through buffers and gates
proc earliest_below {inst} {
    set nets [list [[$inst findITerm X] getNet]]
    set earliest 1e9
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_slgcp_1"} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                set earliest [expr {min($earliest, [arrival "[$load getName]/[[$iterm getMTerm] getName]"])}]
            }
        }
    }
    return $earliest
}

# CLOCK SKEW
# Padding is taken off above the branch of the latest registers until every sink lies within the skew budget of
# the earliest sink, while no register below a removed buffer falls under the earliest register
proc trim_clock_padding {} {
    set sinks [clock_sinks]
    set ceiling [expr {[lindex $sinks 0 1] + $::env(CLOCK_SKEW_BUDGET)}]
    set floor 1e9
    foreach entry $sinks {
        if {![[[[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getInst] getMaster] isBlock]} {
            set floor [expr {min($floor, [lindex $entry 1])}]
        }
    }
    puts [format "Skew trim: ceiling %.3f ns, register floor %.3f ns" $ceiling $floor]
    set removed 0
    while {1} {
        set candidates {}
        foreach entry [lreverse [clock_sinks]] {
            if {[lindex $entry 1] <= $ceiling} break
            set buffer [upstream_delay_buffer [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]]
            if {$buffer ne "" && [lsearch -exact $candidates $buffer] < 0} {
                lappend candidates $buffer
            }
        }
        set names {}
        foreach buffer $candidates {
            set step [expr {[arrival "[$buffer getName]/X"] - [arrival "[$buffer getName]/A"]}]
            if {[earliest_below $buffer] - $step >= $floor} {
                lappend names [$buffer getName]
            }
        }
        # remove_buffers with no name strips every buffer, the tree included
        if {[llength $names] == 0} break
        remove_buffers {*}$names
        incr removed [llength $names]
    }
    puts "Clock delay buffers removed: $removed"
}

# SRAM INPUT DELAY CELLS
# A delay cell ahead of each SRAM input that misses hold by more than one cell's worth of the resizer's repair
proc sram_delay_cells {round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^[AB]_(ADDR|DIN|BM|WEN|MEN|REN)} [[$iterm getMTerm] getName]]} continue
            if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_min]
            if {$slack eq "INF" || $slack >= -$::env(SRAM_DELAY_CELL_NS)} continue
            lassign [pin_center $iterm] x y
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name "eco${round}_sram_hold_delay_$count" \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr count
        }
    }
    puts "SRAM input delay cells added: $count"
}

# START
# The placement estimate first, so that nets the resizer changes are estimated; every other net keeps its extraction
estimate_parasitics -placement
extract
report_stage routed
report_tree routed

# ROUNDS
# Each round repairs on the last extraction, legalises only its own cells, routes what changed and extracts again
set round 0
while {$round < $::env(ECO_ROUNDS)} {
    incr round
    puts "Signal wires removed: [remove_signal_wires]"
    if {$round == 1} {
        trim_clock_padding
        report_tree trimmed
    }
    repair_design
    repair_timing -setup -repair_tns 100
    report_stage "setup_$round"
    sram_delay_cells $round
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    report_stage "hold_$round"
    place_new_cells
    pin_access
    global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT)
    detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
    set antenna_rounds 0
    while {[check_antennas -report_file $::env(ANTENNA_REPORT)] > 0 && $antenna_rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
        detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
        incr antenna_rounds
    }
    puts "Antenna rounds after ECO round $round: $antenna_rounds"

    # Written before extraction, which drops the router's patches
    write_db $::env(STAGE_DB)
    estimate_parasitics -placement
    extract
    report_stage "eco_$round"
    report_tree "eco_$round"
    if {[slack_ns slow max] >= 0 && [slack_ns slow min] >= 0 && [slack_ns fast min] >= 0} break
}

# RESULT
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
