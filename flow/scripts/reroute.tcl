source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(FLOW_SCRIPTS)/eco_round.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl

# Nets still open are left to sign-off's parasitics and LVS checks, which fail on them
set left [route_open_nets $::env(ROUTE_DRC_REPORT)]
if {$left > 0} {
    puts "OPEN NETS LEFT: $left"
}
write_db $::env(STAGE_DB)
