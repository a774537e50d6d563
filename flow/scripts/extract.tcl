source $::env(FLOW_SCRIPTS)/libraries.tcl
read_db $::env(EXTRACT_DB)
source $::env(FLOW_SCRIPTS)/parasitics.tcl
extract_corners $::env(EXTRACT_SPEF) $::env(EXTRACT_CORNERS)
