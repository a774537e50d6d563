source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {slow fast}
set_propagated_clock [all_clocks]

proc slack_ns {scene min_max} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e9}]
}

proc tns_ns {scene min_max} {
    return [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
}

# Every core_clk sink, SRAM clock pins included, on the current parasitics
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

proc report_stage {label} {
    puts [format "TIMING %-12s setup slow %7.3f tns %9.2f  setup fast %7.3f  hold slow %7.3f  hold fast %7.3f" \
        $label [slack_ns slow max] [tns_ns slow max] [slack_ns fast max] [slack_ns slow min] [slack_ns fast min]]
}

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access and get most of their capacity held back, which halves detailed routing
# Clock nets stay on Metal4 and Metal5, as the tree was built for. On every layer they changed the overflow little
# (4,944 edges against 5,254) and moved fast-corner hold to -1.27 ns.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
apply_clock_wire_rc {slow fast}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# The tree builder gives its clock nets a non-default rule, with which global routing took over 35 minutes
# here against about 2 without. The rules are taken off, and the clock nets keep Metal4 and Metal5.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(CONGESTION_REPORT) -verbose
estimate_parasitics -global_routing
report_stage global_route
report_tree global_route

# REPAIR ON ROUTED PARASITICS
# Each repair is legalised and its nets routed again incrementally
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
estimate_parasitics -global_routing
report_stage repaired

# Rebuffer chains that the repair strung are taken out and the repair run again (rebuffer_chains.tcl). The removal
# runs inside an incremental route, which reroutes the merged nets: outside it, the first parasitic update after
# the removal stopped on a merged net's old segments (GRT-0267) with the clock tree of commit baebbaf.
source $::env(FLOW_SCRIPTS)/rebuffer_chains.tcl
global_route -start_incremental
set chain_cells [remove_rebuffer_chains]
global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
estimate_parasitics -global_routing
if {$chain_cells > 0} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
    estimate_parasitics -global_routing
    report_stage chains
}

# A second setup pass where the first leaves more than the limit, its changes routed incrementally
if {-[slack_ns slow max] > $::env(ROUTE_SETUP_MISS_LIMIT)} {
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(CONGESTION_REPORT)
    estimate_parasitics -global_routing
    report_stage repaired_again
}

# Detailed routing starts only from a global route that is close to timing. The globally routed database is
# kept either way for diagnosis.
write_db $::env(GLOBAL_ROUTE_DB)
set setup_miss [expr {-[slack_ns slow max]}]
set hold_miss [expr {-min([slack_ns slow min], [slack_ns fast min])}]
if {$setup_miss > $::env(ROUTE_SETUP_MISS_LIMIT) || $hold_miss > $::env(ROUTE_HOLD_MISS_LIMIT)} {
    error [format "global route misses setup by %.3f ns and hold by %.3f ns, so detailed routing is not started" $setup_miss $hold_miss]
}

# ANTENNAS
# Diodes load their nets and move cells (hold -0.28 ns after them in run gate_sinks_24). A repair on the routed
# estimate after them stops with EST-0104, so the routed ECO mends what they cost.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
estimate_parasitics -global_routing
report_stage antennas

# DETAILED ROUTE
detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1

# Antennas left by the detailed router get diodes and another routing pass, up to three times
set rounds 0
while {[check_antennas -report_file $::env(ANTENNA_REPORT)] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(ROUTE_DRC_REPORT) -verbose 1
    incr rounds
}
puts "Antenna rounds after detailed routing: $rounds"

write_db $::env(STAGE_DB)
