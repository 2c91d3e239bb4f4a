# routed ECO, in the detailed route's own session
#
# The detailed router keeps its routes between calls in one session, and routes again only the
# nets whose wires were taken away. In a new session it reads the routed wires without that mark
# and routes every net over them: on build 8b the first pass stood at 1.5 million violations a
# third of the way through. So the ECO runs here, ahead of fill, where the flow's antenna loop
# also reroutes.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc top_eco_counts {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "top eco %s: %d slew and %d capacitance violations, setup %.1f ps (TNS %.0f ps), hold %.1f ps" \
    $label $slew $capacitance $setup $tns $hold]
  return [expr {$slew + $capacitance + ($setup < 0) + ($hold < 0)}]
}

# The extraction runs in a process of its own on a written copy, because extract_parasitics
# drops the router's patches from the database that it works on, and this session's database
# is the one the flow writes. Build 17's routed top held 94,289 patch shapes before its in-session
# extraction and none after it, and sign-off then counted 39,761 M2 minimum-area violations.
proc top_eco_extract {odb spef} {
  orfs_write_db $odb
  set ::env(TOP_EXTRACT_ODB) $odb
  set ::env(TOP_EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -exit $::env(TOP_FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

if {!$::env(TOP_ECO)} {
  puts "top eco: skipped (TOP_ECO = 0)"
  return
}

# routed top as it stands
top_eco_extract $::env(RESULTS_DIR)/5_2_route_unrepaired.odb $::env(RESULTS_DIR)/5_2_route_before_eco.spef
if {[top_eco_counts before] == 0} {
  puts "top eco: nothing to repair"
  return
}

# cells and pins before the repairs
set placed {}
set pin_nets {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pin_nets [$net getName] [lsort $pins]
}

# repairs
# The global router marks each net that the repairs change, and routes only those at the end.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M5-M7 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
log_cmd global_route -start_incremental
log_cmd repair_design -verbose
top_eco_counts "after repair_design"
log_cmd repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) \
  -max_passes $::env(TOP_ECO_SETUP_PASSES) -skip_buffer_removal -verbose
top_eco_counts "after setup repair"
log_cmd repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
top_eco_counts "after hold repair"

# legalization of new and resized cells only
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

# wires of changed nets
# A net loses its wires when its pins changed or one of its cells moved or changed master.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} {
      set moved 1
    }
  }
  if {$moved || ![dict exists $pin_nets $name] || [dict get $pin_nets $name] ne [lsort $pins]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
puts "top eco: $changed cells new, resized or moved, $destroyed wires removed"

log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if {![info exists ::all_args]} {
  error "top eco: the detailed route arguments (all_args) are not set"
}
log_cmd detailed_route {*}$::all_args

top_eco_extract $::env(RESULTS_DIR)/5_2_route_eco.odb $::env(RESULTS_DIR)/5_2_route_after_eco.spef
top_eco_counts after
