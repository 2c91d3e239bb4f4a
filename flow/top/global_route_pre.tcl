# The tree builder gives its nets a double-spacing rule. With every clock sink of the band
# on it, global routing spent half an hour in overflow iterations and then dropped the rule
# net by net (GRT-0273), so only the trunk and H-tree keep theirs.
# The delay buffers that clock_tree_post.tcl puts ahead of the taps inherit the trunk's rule.
# With it, the first global route of build 5 did not converge in 30 iterations and dropped the
# rule from two of them (GRT-0273) before it ended with no overflow, after about an hour; with
# it taken off all 57 of them, the same route ended with no overflow in 12 minutes.
set cleared 0
set delays 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  } elseif {[string match clock_tap_delay* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr delays
  }
}
puts "global route: non-default rule taken off $cleared tree builder nets and $delays tap delay nets"

source $::env(TOP_FLOW_DIR)/global_route_estimate.tcl

# AHB-Lite pins
# Only M7 crosses the south tiles, and the pin placer packed this group tightly, so it is
# spread over the range that pins.tcl gives it. The fill pins lie in a channel (pins.tcl).
source $::env(TOP_FLOW_DIR)/spread_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [[$block findInst u_tile1] getBBox]
set ahb [spread_south_pins h* \
  [expr {([$column xMin] + 5 * $dbu) / double($dbu)}] \
  [expr {(([$column xMin] + [$column xMax]) / 2 - 8 * $dbu) / double($dbu)}]]
puts "global route: $ahb AHB-Lite pins spread"

# upper layers
# M5 to M7 carry the band's long wires and the paths over the tiles, with few pin
# accesses, so they keep more of their tracks than the platform's 0.25.
set_global_routing_layer_adjustment M5-M7 0.10

# The layer ranges were stored at the floorplan. The clock range is set again here, so that a
# database floorplanned with the platform's range is routed with the top's.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "global route: clock nets above the leaves on $::env(MIN_CLK_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# first route
# With the repair rounds on, the first route only gives the first round its parasitics, and the
# last route (global_route_final.tcl) starts again from a cleared router and must end without
# overflow. Build 13's first route ended with 179 (M6 146, M7 33, most of it in one gcell column
# at an H-tree buffer beside 30 inverters of the gather stage) and stopped the stage before any
# repair, so the first route may end with overflow here; global_route_post.tcl takes the option
# off again.
# The flow follows the first route with an incremental route around its power recovery, which
# checks the overflow again (build 15 stopped there with GRT-0116), so until global_route_post.tcl
# the command adds the option to that route too.
if {$::env(TOP_GRT_REPAIR)} {
  set ::env(GLOBAL_ROUTE_ARGS) [concat $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
  rename ::global_route ::top_stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::top_stock_global_route {*}$args]
  }
  puts "global route: the first route may end with overflow (repair rounds follow)"
}
