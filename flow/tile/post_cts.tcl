source $::env(TILE_FLOW_DIR)/clock_gates.tcl
estimate_parasitics -placement

set ::clock_tree_built 1
log_cmd source $::env(TILE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
