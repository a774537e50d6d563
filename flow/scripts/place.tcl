source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# Routing adjustments as set for global route, so that the placer's congestion estimate sees the same supply
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# PORT BUFFERS
# Each data port meets a buffer beside its pin, so that the block's boundary sees one known cell. The clock ports
# get theirs from the tree and the scan ports from stitching.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0

proc is_buffer {iterm} {
    return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {core_clk ring_clk} || [string match scan_in* $name] || [string match scan_out* $name]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} continue
    } else {
        set driver [$net getFirstOutput]
        if {[llength $iterms] == 1 && $driver ne "NULL" && [is_buffer $driver]} continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name "input_port_buffer_$port_buffers" \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
        # An output buffer drives the port alone, so that loads inside keep their own wire. The inner net gives up
        # the port's name, which the written netlist would otherwise read as the port itself.
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "output_port_buffer_$port_buffers"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $bterm disconnect
        $net rename "output_port_driver_$port_buffers"
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $port_net
    }
    incr port_buffers
}
puts "Port buffers: $port_buffers"

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew}

write_db $::env(STAGE_DB)
