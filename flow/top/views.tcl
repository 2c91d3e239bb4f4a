source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(TOP_VIEW_CORNER)

# one corner, from CORNERS on the command line
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics
# They come before the constraints, since the port budgets are measured from the clock
# arrivals when the file is read.
source $::env(TOP_FLOW_DIR)/parasitics.tcl
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::clock_tree_built 1
log_cmd read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# The source latency is the chip's, and write_timing_model would add it to every arc.
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

log_cmd write_timing_model -library_name mhv_top_$view_corner -cell_name mhv_top \
  $::env(TOP_VIEWS_DIR)/mhv_top_$view_corner.lib
if {$view_corner eq "SS"} {
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mhv_top.lef
}
