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

proc setup_misses {} {
    return [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 -corner [sta::find_scene slow]]]
}

proc report_stage {label} {
    puts [format "TIMING %-12s setup slow %7.3f tns %9.2f misses %d  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f  hold misses %d  slew %d  cap %d" \
        $label [slack_ns slow max] [tns_ns slow max] [setup_misses] [slack_ns fast max] [slack_ns slow min] \
        [slack_ns fast min] [hold_misses] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Every core_clk sink, SRAM clock pins included
proc report_tree {label} {
    set sinks {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -cells] -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend sinks [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                lappend sinks [list $name [get_property [get_pins $name] arrival_max_rise]]
            }
        }
    }
    set sinks [lsort -real -index 1 $sinks]
    puts [format "TREE %-12s sinks %d min %.3f (%s) max %.3f (%s) skew %.3f ns" $label [llength $sinks] \
        [lindex $sinks 0 1] [lindex $sinks 0 0] [lindex $sinks end 1] [lindex $sinks end 0] \
        [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc extract {db} {
    extract_in_child $db [file rootname $::env(STAGE_DB)].spef {slow fast}
}

source $::env(FLOW_SCRIPTS)/eco_round.tcl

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
extract $::env(INPUT_DB)
report_stage routed
report_tree routed

# ROUNDS
# Each round repairs on the last extraction, legalises only its own cells, routes the nets that it changed and
# extracts again. The clock tree is left as built, since incremental global routing stops (GRT-0703) once a
# clock buffer is removed.
set round 0
set last [list [tns_ns slow max] [hold_misses] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
while {$round < $::env(ECO_ROUNDS)} {
    incr round
    set cells_before [cell_snapshot]
    set nets_before [net_snapshot]
    global_route -start_incremental
    repair_design
    report_stage "design_$round"
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    report_stage "setup_$round"
    sram_delay_cells $round
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    report_stage "hold_$round"
    place_changed_cells $cells_before
    destroy_changed_wires $cells_before $nets_before
    global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
    keep_routed_wires
    detailed_route -droute_end_iter 30 -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
    set antenna_rounds [antenna_passes $::env(ROUTE_DRC_REPORT) $::env(ANTENNA_REPORT)]
    puts "Antenna rounds after ECO round $round: $antenna_rounds"

    # The child process extracts from the written database
    write_db $::env(STAGE_DB)
    estimate_parasitics -placement
    extract $::env(STAGE_DB)
    report_stage "eco_$round"
    report_tree "eco_$round"
    lassign $last last_tns last_hold last_slew last_capacitance
    set last [list [tns_ns slow max] [hold_misses] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    lassign $last tns hold slew capacitance
    if {[slack_ns slow max] >= 0 && $hold == 0 && $slew == 0 && $capacitance == 0} break
    if {$tns <= $last_tns + 0.01 && $hold >= $last_hold && $slew >= $last_slew && $capacitance >= $last_capacitance} {
        puts "ECO round $round gained nothing"
        break
    }
}

# RESULT
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
