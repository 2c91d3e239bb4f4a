set block [ord::get_db_block]

# free register clock pins of the local trees, by column, each with its tap
set column_registers {}
for {set column 0} {$column < 8} {incr column} {
  dict set column_registers $column {}
}
foreach group $::tap_groups {
  lassign $group tap column kind names
  if {$kind eq "free"} {
    foreach name $names {
      dict lappend column_registers $column [list [[$block findInst $name] findITerm CLK] $tap]
    }
  }
}

# SRAM clock pins
# Each one joins the root net of the local tree that holds the nearest register clock pin of its
# column, so the SRAM is clocked a local tree's depth before the registers around it. On the leaf
# net of that register (build 14, placement estimate after the tree), the fill entries' registers
# were clocked at 408.9 ps at FF and the vertex SRAM u_vert_ram0 at 566.1 ps, 44.0 ps after its
# leaf buffer, so a write-data path needed 187 ps for hold; the tree's hold repair put nine buffers
# on one such path, and the first repair round at global route started at -103.3 ps, mostly on
# u_xform_ram2's write data, and added 10,904 hold buffers. The write data had 161.9 ps of setup
# slack at SS, and the paths from the SRAMs' read data gain what the write paths give up.
foreach entry $::sram_clock_pins {
  lassign $entry name pin column
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach member [dict get $column_registers $column] {
    lassign $member register tap
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $tap]
    }
  }
  set root [[[$block findInst [lindex $best 1]] findITerm Y] getNet]
  $iterm connect $root
  puts "clock tree: $name/$pin on [$root getName]"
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

# tap latencies
# Arrivals are the mean over each tap's registers, and over each column's two tile clock
# pins, at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set group_pins {}
foreach group $::tap_groups {
  lassign $group tap column kind names
  set pins {}
  foreach name $names {
    set inst [$block findInst $name]
    foreach pin_name {CLK clk} {
      if {[$inst findITerm $pin_name] ne "NULL"} {
        lappend pins [get_pins $name/$pin_name]
      }
    }
  }
  if {[llength $pins] > 0} {
    dict set group_pins $tap $pins
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The local trees differ in depth, so every tap is first delayed to the latest one, which
# keeps the top's registers within a buffer of each other. Then each column's tiles, or
# its taps, are delayed until the registers come the insertion delay after the tile clock
# pins. A BUFx4 stage is about 30 ps here, so the tolerance is 20 ps.
# A tap takes at most max_tap_delays of them. At six (build 14), the taps of the fill entry,
# cache slot and dispatch gates, fed from the H-tree root, stopped 60 to 140 ps before the
# latest at SS; at FF the fill entries' registers were clocked 157 ps before the vertex SRAM
# that their write data reaches (placement estimate after the tree), and the tree's hold repair
# put hundreds of buffers on those paths at the SRAMs' write-data pins.
set max_tap_delays 12
set ::delays 0
proc delay_tap {tap} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[[ord::get_db_block] findInst $tap] findITerm A] getNet] getName] \
    -load_pins [list $tap/A] -buffer_name clock_tap_delay_$::delays -net_name clock_tap_delay_$::delays
  incr ::delays
}
proc delay_tiles {block column added} {
  set south [[$block findInst u_tile$column] findITerm clk]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$south getNet] getName] \
    -load_pins [list u_tile$column/clk u_tile[expr {$column + 8}]/clk] \
    -buffer_name clock_tile_delay_${column}_$added -net_name clock_tile_delay_${column}_$added
}

set latest 0.0
dict for {tap pins} $group_pins {
  set latest [expr {max($latest, [mean_arrival $pins])}]
}
dict for {tap pins} $group_pins {
  set added 0
  while {$added < $max_tap_delays && $latest - [mean_arrival $pins] > 20.0} {
    delay_tap $tap
    incr added
  }
  puts [format "clock tree: %s, %d delay buffers, registers at %.1f ps" $tap $added [mean_arrival $pins]]
}

for {set column 0} {$column < 8} {incr column} {
  set taps {}
  set registers {}
  foreach group $::tap_groups {
    set tap [lindex $group 0]
    if {[lindex $group 1] == $column && [dict exists $group_pins $tap]} {
      lappend taps $tap
      set registers [concat $registers [dict get $group_pins $tap]]
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set tiles_pins [list [get_pins u_tile$column/clk] [get_pins u_tile[expr {$column + 8}]/clk]]
  set tiles 0
  while {$tiles < 6 && [mean_arrival $registers] - [mean_arrival $tiles_pins] - $insertion > 20.0} {
    delay_tiles $block $column $tiles
    incr tiles
  }
  set added 0
  while {$added < 6 && $insertion - ([mean_arrival $registers] - [mean_arrival $tiles_pins]) > 20.0} {
    foreach tap $taps {
      delay_tap $tap
    }
    incr added
  }
  puts [format "clock tree: column %d, %d tap and %d tile delay buffers, registers at %.1f ps, %.1f ps after the tiles" \
    $column $added $tiles [mean_arrival $registers] [expr {[mean_arrival $registers] - [mean_arrival $tiles_pins]}]]
}

# spread of the register arrivals
set arrivals {}
dict for {tap pins} $group_pins {
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
puts [format "clock tree: %d top registers from %.1f to %.1f ps" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

# timing repair on the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
