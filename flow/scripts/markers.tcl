# ROUTER MARKERS
# The nets of the markers that the last detailed route left (its report) are routed again with their
# neighbours; then any net that this left open. The database is written before any extraction.
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(FLOW_SCRIPTS)/eco_round.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
source $::env(FLOW_SCRIPTS)/router_markers.tcl

file copy -force $::env(START_DRC_REPORT) $::env(ROUTE_DRC_REPORT)
set markers [route_marker_nets $::env(ROUTE_DRC_REPORT)]
set open [route_open_nets $::env(ROUTE_DRC_REPORT)]
if {$markers > 0} {
    puts "ROUTER MARKERS LEFT: $markers"
}
if {$open > 0} {
    puts "OPEN NETS LEFT: $open"
}
write_db $::env(STAGE_DB)
