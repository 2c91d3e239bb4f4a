source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(TILE_VIEW_STAGE)
set view_corner $::env(TILE_VIEW_CORNER)

# one corner, from CORNERS on the command line
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# They come before the constraints, since the port budgets are measured from the clock
# arrivals when the file is read.
if {$stage in {5_route 6_final}} {
  source $::env(TILE_FLOW_DIR)/parasitics.tcl
  read_extracted_parasitics $::env(RESULTS_DIR)/$stage.spef 1
} else {
  log_cmd estimate_parasitics -placement
}

if {$stage in {4_cts 5_route 6_final}} {
  set ::clock_tree_built 1
}
log_cmd read_sdc $::env(TILE_SDC)
if {$stage in {4_cts 5_route 6_final}} {
  set_propagated_clock [all_clocks]
}

# The source latency is the top's, and write_timing_model would add it to every arc.
set_clock_latency -source 0 [all_clocks]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

log_cmd write_timing_model -library_name mhv_tile_$view_corner -cell_name mhv_tile \
  $::env(TILE_VIEWS_DIR)/mhv_tile_$view_corner.lib
if {$view_corner eq "SS"} {
  log_cmd write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mhv_tile.lef
}
