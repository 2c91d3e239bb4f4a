# last global route, with critical nets kept off the thin layers
# The fresh routes of the repair rounds assign layers without timing: on build 8 the long nets of
# the worst paths lay on M2 and M3 for most of their length, while M7 carried 1.7% of its capacity,
# and a repair that met its own estimate by 50 ps ended at -186.8 ps after its route. A
# resistance-aware route of the same placement, with slack taken from the placement estimate, met
# setup (+6.1 ps, and 70 slew misses against 154) in a scratch session (runs/top_final_3.rst).
estimate_parasitics -placement
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M5-M7 $::env(TOP_GRT_FINAL_UPPER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -resistance_aware -critical_nets_percentage $::env(TOP_GRT_CRITICAL_NETS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

top_estimate_global_route
puts [format "global route final: %d slew and %d capacitance violations, setup %.1f ps (TNS %.0f ps), hold %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
