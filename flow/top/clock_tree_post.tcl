set block [ord::get_db_block]

# register clock pins of the local trees, by column
set column_registers {}
for {set column 0} {$column < 8} {incr column} {
  dict set column_registers $column {}
}
foreach {column names} $::tap_registers {
  foreach name $names {
    dict lappend column_registers $column [[$block findInst $name] findITerm CLK]
  }
}

# SRAM clock pins
# Each one joins the net of the nearest register clock pin of its column's local tree, so
# the SRAM is clocked with the capture registers at its pin edge.
foreach entry $::sram_clock_pins {
  lassign $entry name pin column
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach register [dict get $column_registers $column] {
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$register getNet]]
    }
  }
  $iterm connect [lindex $best 1]
  puts "clock tree: $name/$pin on [[lindex $best 1] getName]"
}

# tile insertion delay
# The top's registers are clocked later than the tile clock pins by the tile's own
# insertion delay, so that the boundary paths are balanced for hold. The delay is the
# clock tree path of the tile's slow view.
set view [open $::env(TILE_SLOW_LIB)]
set text [read $view]
close $view
set start [string first max_clock_tree_path $text]
if {$start < 0} {
  error "clock tree: no max_clock_tree_path on the tile clock pin in $::env(TILE_SLOW_LIB)"
}
set end [string length $text]
if {[regexp -start $start -indices {timing\s*\(} $text next]} {
  set end [lindex $next 0]
}
set arc [string range $text $start $end]
set insertion 0.0
foreach {match values} [regexp -all -inline {values\s*\(([^)]*)\)} $arc] {
  foreach value [regexp -all -inline {[0-9.eE+-]+} $values] {
    set insertion [expr {max($insertion, $value)}]
  }
}
if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
  set insertion [expr {$insertion * 1000.0}]
}
puts [format "clock tree: tile insertion delay %.1f ps" $insertion]

# column latencies
# Arrivals are the mean of each column's tap registers and of its two tile clock pins, at
# the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_column {}
foreach {column names} $::tap_registers {
  foreach name $names {
    dict set register_column $name $column
  }
}
set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $register_column $name]} {
    dict lappend clock_pins [dict get $register_column $name] $pin
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The local trees differ in depth, so the taps are first delayed to the latest column,
# which keeps the top's registers within a buffer of each other. Then each column's tiles,
# or its tap, are delayed until the registers come the insertion delay after the tile
# clock pins. A BUFx4 stage is about 30 ps here, so the tolerance is 20 ps.
set columns {}
for {set column 0} {$column < 8} {incr column} {
  if {[dict exists $clock_pins $column]} {
    lappend columns $column
  }
}
proc delay_tap {block column added} {
  set tap [$block findInst clock_tap_$column]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$tap findITerm A] getNet] getName] \
    -load_pins [list clock_tap_$column/A] -buffer_name clock_tap_delay_${column}_$added \
    -net_name clock_tap_delay_${column}_$added
}
proc delay_tiles {block column added} {
  set south [[$block findInst u_tile$column] findITerm clk]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$south getNet] getName] \
    -load_pins [list u_tile$column/clk u_tile[expr {$column + 8}]/clk] \
    -buffer_name clock_tile_delay_${column}_$added -net_name clock_tile_delay_${column}_$added
}

set latest 0.0
foreach column $columns {
  set latest [expr {max($latest, [mean_arrival [dict get $clock_pins $column]])}]
}
foreach column $columns {
  set registers [dict get $clock_pins $column]
  set tiles_pins [list [get_pins u_tile$column/clk] [get_pins u_tile[expr {$column + 8}]/clk]]
  set taps 0
  while {$taps < 6 && $latest - [mean_arrival $registers] > 20.0} {
    delay_tap $block $column $taps
    incr taps
  }
  set tiles 0
  while {$tiles < 6 && [mean_arrival $registers] - [mean_arrival $tiles_pins] - $insertion > 20.0} {
    delay_tiles $block $column $tiles
    incr tiles
  }
  while {$taps < 6 && $insertion - ([mean_arrival $registers] - [mean_arrival $tiles_pins]) > 20.0} {
    delay_tap $block $column $taps
    incr taps
  }
  puts [format "clock tree: column %d, %d tap and %d tile delay buffers, registers at %.1f ps, %.1f ps after the tiles" \
    $column $taps $tiles [mean_arrival $registers] [expr {[mean_arrival $registers] - [mean_arrival $tiles_pins]}]]
}

# timing repair on the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
