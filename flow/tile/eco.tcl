set block [ord::get_db_block]
source $::env(TILE_FLOW_DIR)/parasitics.tcl
source $::env(TILE_FLOW_DIR)/clock_leaves.tcl
set_propagated_clock [all_clocks]
read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_before.spef

proc violation_counts {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco %s: %d slew and %d capacitance violations, setup %.2f ps, hold %.2f ps" \
    $label $slew $capacitance $setup $hold]
  return [expr {$slew + $capacitance + ($setup < 0) + ($hold < 0)}]
}

# The limit on clock pins is 60 ps at TT, which the flow does not load. The worst clock pins
# of the routed tiles read 0.82 to 0.88 of their SS slew at TT, so clock buffers whose flops
# see more than TILE_ECO_CLOCK_SLEW (68 ps) at SS are upsized.
set misses [violation_counts before]
set slow_clocks [slow_clock_buffers $::env(TILE_ECO_CLOCK_SLEW)]
puts "eco: [llength $slow_clocks] clock buffers with a slow edge"
if {$misses == 0 && [llength $slow_clocks] == 0} {
  puts "eco: nothing to repair, the routed tile is left as it is"
  return
}

# cells as routed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repairs
# The router's own guides are read back for the incremental global route. The detailed
# router still takes guides for every net, so a repair costs a full detailed route.
set clock_master [[ord::get_db] findMaster $::env(TILE_ECO_CLOCK_BUFFER)]
foreach inst $slow_clocks {
  $inst swapMaster $clock_master
}
remove_fillers
source $::env(FASTROUTE_TCL)
log_cmd read_guides $::env(RESULTS_DIR)/route.guide
log_cmd global_route -start_incremental
log_cmd repair_design -verbose
log_cmd repair_timing -setup_margin $::env(TILE_ECO_SETUP_MARGIN) -hold_margin $::env(TILE_ECO_HOLD_MARGIN) \
  -skip_buffer_removal -verbose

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

# wires of the nets whose pins changed, moved or were resized
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]
      || [dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new or resized, [dict size $touched] nets to route again"

log_cmd global_route -end_incremental
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
log_cmd filler_placement $::env(TILE_ECO_FILL_CELLS)
global_connect
check_placement -verbose

read_extracted_parasitics $::env(RESULTS_DIR)/6_eco_after.spef
violation_counts after
orfs_write_db $::env(RESULTS_DIR)/6_eco.odb
