source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# a trial of the placed cells, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
log_cmd global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_trial_congestion.rpt
