# last global route on its own, from the repaired placement of global_route_post.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_repaired.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/global_route_estimate.tcl

log_cmd pin_access
source $::env(TOP_FLOW_DIR)/global_route_final.tcl

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
