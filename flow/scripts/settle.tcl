# SETTLED ROUTE
# Antennas, open nets and router markers left by the earlier passes are routed out together. The database is
# written before any extraction.
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(FLOW_SCRIPTS)/eco_round.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
source $::env(FLOW_SCRIPTS)/router_markers.tcl
source $::env(FLOW_SCRIPTS)/settle_routing.tcl

file copy -force $::env(START_DRC_REPORT) $::env(ROUTE_DRC_REPORT)
lassign [settle_routing $::env(ROUTE_DRC_REPORT) $::env(ANTENNA_REPORT)] antennas open markers
if {$antennas > 0} {
    puts "ANTENNA NETS LEFT: $antennas"
}
if {$open > 0} {
    puts "OPEN NETS LEFT: $open"
}
if {$markers > 0} {
    puts "ROUTER MARKERS LEFT: $markers"
}
write_db $::env(STAGE_DB)
