# Repair with global-route parasitics, then a fresh global route.
#
# The flow's own repair at this stage (SKIP_INCREMENTAL_REPAIR = 0) repairs, legalizes and routes
# the changed nets incrementally. On this top its incremental route stopped with GRT-0229 (an edge
# usage of 65535). Here the same repairs run, and the whole design is then routed globally again
# from scratch on the legalized placement, which is what the detailed router then reads.
#
# Without any repair, global-route parasitics gave a worst setup slack of -565 ps, from long
# wires at the fill pins, the reset synchronizer and the dispatch phase register.

# The first route may have ended with overflow (global_route_pre.tcl); the routes below must not.
set ::env(GLOBAL_ROUTE_ARGS) [lsearch -all -inline -not -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion]
if {[info commands ::top_stock_global_route] ne ""} {
  rename ::global_route {}
  rename ::top_stock_global_route ::global_route
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
top_estimate_global_route

proc top_grt_counts {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "global route repair %s: %d slew and %d capacitance violations, setup %.1f ps (TNS %.0f ps), hold %.1f ps" \
    $label $slew $capacitance $setup $tns $hold]
}

top_grt_counts before

# TOP_GRT_REPAIR = 0 keeps the first global route as it is.
if {!$::env(TOP_GRT_REPAIR)} {
  puts "global route repair: skipped (TOP_GRT_REPAIR = 0)"
  return
}

# Each round repairs the design on the global route's parasitics, written out and read back as
# SPEF over a placement estimate, legalizes it and routes it globally again from scratch. With
# the global route's estimate as the source, each change reroutes its nets incrementally, which
# took build 5 about 25 minutes of repair_design and then a hold repair that did not end, and
# build 7 about a minute for each thousand nets. With the placement estimate as the source, a
# net that a repair makes or changes is estimated from its placement, and every other net keeps
# the global route's parasitics; the repairs take under a minute. The new nets' detours show
# only in the next route, so the rounds repeat (TOP_GRT_ROUNDS): on build 7 the first round took
# setup from -344.9 to -190.2 ps after its new route (runs/top_final_2.rst).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# Clock nets of the first route
# On build 16 the first route's estimate put the trunk and H-tree stages at about 80 ps each at FF,
# against 41 to 52 ps on the placement estimate after the tree and on the last route's estimate; the
# first route's H-tree nets carried about 45% more capacitance and resistance than the last route's
# (their SPEF totals), and at SS it put the cache registers' clocks 115 ps later on average, spread
# over 121 ps from the 10th to the 90th percentile against 33 ps on the placement estimate. The round's
# hold repair then added about 10,000 buffers (runs/top_final_7.rst). With
# TOP_GRT_CLOCK_FROM_PLACEMENT = 1 the rounds read the route's parasitics for every net but the clock
# nets, which keep the placement estimate.
proc top_spef_without_clock_nets {from to} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  foreach port {clk hclk} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] 1
    }
  }
  set in [open $from]
  set out [open $to w]
  set skip 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set skip [dict exists $clock_nets [lindex [split $line " "] 1]]
      incr dropped $skip
    }
    if {!$skip} {
      puts $out $line
    }
    if {$skip && [string match {\*END*} $line]} {
      set skip 0
    }
  }
  close $in
  close $out
  if {$dropped == 0} {
    error "global route: no clock net found in $from"
  }
  puts "global route: $dropped clock nets of [dict size $clock_nets] left on the placement estimate"
}

for {set round 1} {$round <= $::env(TOP_GRT_ROUNDS)} {incr round} {
  top_estimate_global_route -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/5_1_grt_estimate_$corner.spef
    if {$::env(TOP_GRT_CLOCK_FROM_PLACEMENT)} {
      top_spef_without_clock_nets $spef $::env(RESULTS_DIR)/5_1_grt_estimate_signals_$corner.spef
      set spef $::env(RESULTS_DIR)/5_1_grt_estimate_signals_$corner.spef
    }
    read_spef -corner $corner $spef
  }
  top_grt_counts "round $round on the parasitics read back"
  repair_design_helper
  top_grt_counts "round $round after repair_design"

  # Setup repair is bounded: on this floorplan the flow's repair went 1,100 iterations without
  # moving the worst slack, so the passes of each round are capped. It repairs to a margin
  # (TOP_GRT_SETUP_MARGIN): on build 7r each round met setup on its own estimate (+2.0 and
  # -0.4 ps) and its new route took back 190 and 165 ps, since a new buffer's nets are timed
  # from placement until they are routed.
  repair_timing_helper -setup -max_passes $::env(TOP_GRT_SETUP_PASSES) \
    -setup_margin $::env(TOP_GRT_SETUP_MARGIN)
  top_grt_counts "round $round after setup repair"
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
  repair_timing_helper -hold
  top_grt_counts "round $round after hold repair"

  detailed_placement
  check_placement -verbose

  # The last round's repairs go straight to the last route (global_route_final.tcl). That route
  # starts from a cleared router and takes its slack from the placement estimate, so a route of
  # the last round's own would be read by nothing but this log (47 minutes on build 12).
  if {$round == $::env(TOP_GRT_ROUNDS)} {
    break
  }

  # a fresh global route of every net on the legalized placement
  # A global_route without -start_incremental starts from a cleared router, so the layer
  # adjustments of the first route are set again. A round's route only gives the next repair
  # its parasitics, so it may end with overflow: on build 9 the first round's route ended with
  # 205 (M6 and M7) and stopped the stage. The last route (global_route_final.tcl) must end
  # without overflow.
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M5-M7 0.10
  global_route -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  top_estimate_global_route
  top_grt_counts "round $round after its global route"
}

# The repaired placement is kept, so that the last route can be run again on its own
# (make top-grt-final).
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
source $::env(TOP_FLOW_DIR)/global_route_final.tcl
write_guides $::env(RESULTS_DIR)/route.guide
