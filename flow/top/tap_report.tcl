source $::env(SCRIPTS_DIR)/load.tcl

# one corner, from CORNERS on the command line
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(TOP_FLOW_DIR)/parasitics.tcl
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_DIR)/flow/top/mhv_top.func.sdc
set_propagated_clock [all_clocks]

# The tap of a register is the clock_tap_* buffer that its clock passes last; the delay
# buffers ahead of a tap share its prefix and are skipped.
proc tap_of {clock_pin} {
  set pin [get_pins $clock_pin]
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return "none"
    }
    set inst [get_full_name [get_cells -of_objects $driver]]
    if {[string match clock_tap_* $inst] && ![string match clock_tap_delay* $inst]} {
      return $inst
    }
    set pin [get_pins -quiet $inst/A]
    if {$pin eq ""} {
      set pin [get_pins -quiet $inst/CLK]
    }
    if {$pin eq ""} {
      return "none"
    }
  }
}

# register clock pins under a tap, through buffers, inverters and clock gates
proc tap_sinks {tap} {
  set sinks {}
  set queue [list [get_pins $tap/Y]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue out]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      set ref [get_property $inst ref_name]
      if {[string match BUF* $ref] || [string match INV* $ref]} {
        lappend queue [get_pins [get_full_name $inst]/Y]
      } elseif {[string match ICG* $ref]} {
        lappend queue [get_pins [get_full_name $inst]/GCLK]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# failing setup endpoints and their capture taps
set capture_taps [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    break
  }
  set end [get_property $path endpoint]
  set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
  set tap [expr {$clock_pin eq "" ? "none" : [tap_of [get_full_name $clock_pin]]}]
  puts [format "tap report: setup %.1f ps at %s, captured under %s" $slack [get_full_name $end] $tap]
  dict incr capture_taps $tap
}
puts "tap report: failing endpoints by capture tap: [expr {[dict size $capture_taps] ? $capture_taps : "none"}]"

# margins of the named tap against the others
set tap $::env(TOP_TAP)
set own_clocks [tap_sinks $tap]
set own [dict create]
set own_data {}
foreach clock_pin $own_clocks {
  dict set own [get_full_name $clock_pin] 1
  set inst [get_full_name [get_cells -of_objects $clock_pin]]
  lappend own_data {*}[get_pins -quiet $inst/D] {*}[get_pins -quiet $inst/SI] {*}[get_pins -quiet $inst/SE]
}
set own_data_names [dict create]
foreach pin $own_data {
  dict set own_data_names [get_full_name $pin] 1
}
set other_clocks {}
foreach clock_pin [all_registers -clock_pins] {
  if {![dict exists $own [get_full_name $clock_pin]]} {
    lappend other_clocks $clock_pin
  }
}
set other_data {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $own_data_names [get_full_name $pin]]} {
    lappend other_data $pin
  }
}
set arrivals [lsort -real [lmap clock_pin $own_clocks {get_property $clock_pin arrival_max_rise}]]
puts [format "tap report: %s drives %d register clock pins, late arrival %.1f to %.1f ps" \
  $tap [llength $own_clocks] [lindex $arrivals 0] [lindex $arrivals end]]

set limit $::env(TOP_TAP_SLACK)
foreach {label delay from to} [list \
    "setup into it from other taps" max $other_clocks $own_data \
    "setup out of it to other taps" max $own_clocks $other_data \
    "hold into it from other taps" min $other_clocks $own_data \
    "hold out of it to other taps" min $own_clocks $other_data] {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "tap report: $label: no endpoint under $limit ps"
    continue
  }
  set worst [lindex $paths 0]
  puts [format "tap report: %s: %d endpoints under %s ps, worst %.1f ps from %s to %s" \
    $label [llength $paths] $limit [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
