# One round of the routed ECO a session (TILE_ECO_ROUND, from 1). The round's result goes to
# 6_eco_status.txt, "clean" or "misses", and tile.mk starts the next round in a new session
# while misses are left. Rounds share no session because the extraction at the end of a
# round leaves the timer in a state that the next round's repair_design refused
# (EST-0104, inconsistent parasitics state) on a trial copy of the tile (runs/tile_final_5.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set block [ord::get_db_block]
source $::env(TILE_FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
set eco_round_number [expr {[info exists ::env(TILE_ECO_ROUND)] ? $::env(TILE_ECO_ROUND) : 1}]
set eco_status_file $::env(RESULTS_DIR)/6_eco_status.txt
file delete -force $eco_status_file
if {$eco_round_number == 1} {
  read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_before.spef
} else {
  read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_before_$eco_round_number.spef
}

proc eco_status {status} {
  set channel [open $::eco_status_file w]
  puts $channel $status
  close $channel
}

proc violation_counts {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: %d slew and %d capacitance violations, setup %.2f ps, hold %.2f ps" \
    $label $slew $capacitance $setup $hold]
  return [expr {$slew + $capacitance + ($setup < 0) + ($hold < 0)}]
}

# Clock slews are settled at the tree (post_cts.tcl) and judged at TT by sign-off, which
# the flow does not load, so they are no cause for a repair here.
if {[violation_counts "before round $eco_round_number"] == 0} {
  puts "eco: nothing to repair, the routed tile is left as it is"
  eco_status clean
  exit
}

# One round repairs with margins, legalizes the new and resized cells, removes every signal
# wire and routes the tile again on the kept placement. The incremental global and detailed
# routers broke hundreds of nets on this routed database (checkConnectivity), hence the full
# route. A full route moves slack by up to about 12 ps on this tile (setup in one round; hold
# from +6.8 to -4.1 ps at scan inputs in another), so the result is measured after each round
# and the rounds repeat, up to TILE_ECO_ROUNDS (tile.mk), until nothing misses.
proc eco_round {round} {
  set block [ord::get_db_block]

  # cells as routed
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repairs
  # The global router follows every resize and new buffer through its database callbacks,
  # and with no route loaded in the session the first resize crashed it (Signal 11 in
  # GlobalRouter::addDirtyNet under swapMaster). Incremental mode gives it the routes first.
  remove_fillers
  log_cmd global_route -start_incremental
  log_cmd repair_design -verbose
  log_cmd repair_timing -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -hold_margin $::env(TILE_ECO_HOLD_MARGIN) \
    -skip_buffer_removal -verbose

  # Cells that kept their master and place are locked, so that legalization moves only the
  # new and resized ones.
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  log_cmd global_route -end_incremental

  set destroyed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco round $round: $changed cells new or resized, $destroyed wires removed"

  source $::env(FASTROUTE_TCL)
  log_cmd global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_$round.rpt -verbose 1
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # The database goes out before the extraction, which drops the router's patches. The
  # repaired tile replaces 6_1_fill, which the final report reads; the routed tile from
  # before the first round is kept beside it.
  orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
  if {$round == 1} {
    file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill_routed.odb
  }
  file copy -force $::env(RESULTS_DIR)/6_eco.odb $::env(RESULTS_DIR)/6_1_fill.odb
  read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_after.spef
  return [violation_counts "after round $round"]
}

if {[eco_round $eco_round_number] == 0} {
  puts "eco: clean after round $eco_round_number"
  eco_status clean
} else {
  puts "eco: misses left after round $eco_round_number"
  eco_status misses
}
