source $::env(TILE_FLOW_DIR)/clock_gates.tcl

# Leaves of up to 50 flops left 43 clock pins over the 60 ps limit at TT on the first routed
# tile, and BUFx24 there still left 15. Large leaves are split in two at the same depth.
source $::env(TILE_FLOW_DIR)/clock_leaves.tcl
puts "clock leaves: [split_large_clock_leaves $::env(TILE_CLOCK_LEAF_BUFFER) $::env(TILE_CLOCK_LEAF_SINKS)] split"
if {$::env(TILE_CLOCK_BRANCH_SINKS) > 0} {
  puts "clock branches: [split_wide_clock_branches $::env(TILE_CLOCK_LEAF_BUFFER) $::env(TILE_CLOCK_BRANCH_SINKS)] split"
}
global_connect
detailed_placement
estimate_parasitics -placement

set ::clock_tree_built 1
log_cmd source $::env(TILE_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
