set block [ord::get_db_block]
source $::env(TILE_FLOW_DIR)/parasitics.tcl
set_propagated_clock [all_clocks]
read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_before.spef

proc violation_counts {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco %s: %d slew and %d capacitance violations, setup %.2f ps, hold %.2f ps" \
    $label $slew $capacitance [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}
violation_counts before

# cells as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Leaf buffers whose flops see a slow clock edge are upsized. The limit is 60 ps at TT, and
# 62 ps at SS left every pin of the first routed tile under it at TT.
set upsized 0
set leaf_master [[ord::get_db] findMaster $::env(TILE_ECO_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getMaster] eq $leaf_master} {
    continue
  }
  set worst 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  if {$worst > $::env(TILE_ECO_CLOCK_SLEW)} {
    $inst swapMaster $leaf_master
    incr upsized
  }
}
puts "eco: $upsized clock buffers upsized"

# repairs
remove_fillers
log_cmd repair_design -verbose
log_cmd repair_timing -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -hold_margin $::env(TILE_ECO_HOLD_MARGIN) \
  -verbose

# Cells that kept their master and place are locked, so that legalization moves only the new
# and resized ones.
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

# The incremental global and detailed routers left broken nets on this routed database, so
# every signal wire is removed and the tile is routed again from fresh guides, with the
# placement unchanged but for the new and resized cells.
set destroyed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed cells new or resized, $destroyed wires removed"

source $::env(FASTROUTE_TCL)
log_cmd global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
log_cmd filler_placement $::env(TILE_ECO_FILL_CELLS)
global_connect
check_placement -verbose

read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_after.spef
violation_counts after
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
