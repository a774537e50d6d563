source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
apply_layer_rc {slow fast}

# FILL
# Plain fill only, because the kit's decap cells break M1.b next to routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches
set final [file dirname $::env(STAGE_DB)]
file mkdir $final
write_db $::env(STAGE_DB)
write_def $final/ufa.def
write_verilog -remove_cells {sg13g2_fill_*} $final/ufa.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $final/ufa_power.v

# ABSTRACT AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $final/ufa.lef
write_sdc -no_timestamp $final/ufa_func.sdc

# PARASITICS
# ufa.spef is nominal; ufa_slow.spef and ufa_fast.spef carry the corners' capacitance scale
extract_corners $final/ufa.spef {slow fast}
