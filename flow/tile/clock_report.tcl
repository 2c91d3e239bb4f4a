source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TILE_CLOCK_STAGE)
load_design $stage.odb $stage.sdc
if {$stage in {5_route 6_final}} {
  source $::env(TILE_FLOW_DIR)/parasitics.tcl
  read_extracted_parasitics $::env(RESULTS_DIR)/$stage.spef 1
} else {
  log_cmd estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# late arrival of the rising edge at every register clock pin, and at the root buffers on
# the clock pin's net, whose arrival is the driving cell's share
proc clock_spread {label} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set root 0
  foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set root [expr {max($root, [get_property $pin arrival_max_rise])}]
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  puts [format "%s: %d registers, root input %.1f, earliest %.1f (%s), latest %.1f (%s)" \
    $label [llength $arrivals] $root $earliest $earliest_pin $latest $latest_pin]
  puts [format "%s: pin to flop %.1f to %.1f ps, skew %.1f ps" \
    $label [expr {$earliest - $root}] [expr {$latest - $root}] [expr {$latest - $earliest}]]
}

# Arrivals are worst over the loaded corners, so slow alone is reported here. The budget
# of 140 ps has no derate in it, and the 5% late derate is added on top in the sum.
clock_spread "slow, late derate"
unset_timing_derate
clock_spread "slow, no derate"
foreach corner $::env(CORNERS) {
  puts "corner $corner, no derate"
  report_clock_latency -scenes $corner -digits 1
}
