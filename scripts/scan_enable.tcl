source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(SCAN_ENABLE_STAGE)
set name [string tolower $::env(DESIGN_NAME)]_$stage

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[catch {read_db $::env(RESULTS_DIR)/$stage.odb} message]} {
  puts "CHECK ${name}_scan_enable FAIL cannot read $stage.odb: $message"
  exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl
# The final stage is judged on the flow's extraction, every other stage on the placement estimate.
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    puts "CHECK ${name}_scan_enable FAIL no extraction of the final stage: $spef"
    exit 1
  }
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $spef
    }
  } else {
    log_cmd read_spef $spef
  }
} else {
  log_cmd estimate_parasitics -placement
}

if {$stage in {4_cts 5_1_grt 5_route 6_final}} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SCAN_ENABLE_SDC)} message]} {
  puts "CHECK ${name}_scan_enable FAIL cannot read $::env(SCAN_ENABLE_SDC): $message"
  exit 1
}

if {$stage in {4_cts 5_1_grt 5_route 6_final}} {
  set_propagated_clock [all_clocks]
}

# Before repair the enable net has no buffers, so global placement is judged on coverage alone.
source [file join [file dirname [info script]] scan_enable_pins.tcl]
set judge_slack [expr {$stage ni {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp}}]
exit [expr {[scan_enable_check $name $judge_slack] ? 0 : 1}]
