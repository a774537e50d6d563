# SETTLED ROUTE OF A REVISION
# Antennas of the routed ECO, and the open nets and router markers that their repair leaves, routed out together:
# the antenna passes decide from the wires (wire_reopen.tcl), since a final database's kept nets carry no guides.
# The diode numbering is closed first (diode_names.tcl). The diodes count as cells added. The database is written
# before any extraction.
source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
source $::env(FLOW_SCRIPTS)/eco_round.tcl
source $::env(FLOW_SCRIPTS)/open_nets.tcl
source $::env(FLOW_SCRIPTS)/router_markers.tcl
source $::env(FLOW_SCRIPTS)/wire_reopen.tcl
source $::env(FLOW_SCRIPTS)/settle_routing.tcl
source $::env(FLOW_SCRIPTS)/diode_names.tcl

set block [ord::get_db_block]
set before [llength [$block getInsts]]
close_diode_gaps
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
puts "ECO SETTLE cells added [expr {[llength [$block getInsts]] - $before}] (antenna diodes)"
write_db $::env(STAGE_DB)
