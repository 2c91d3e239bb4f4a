# parasitics of the global route
# The extraction rules have one width a layer, so the trunk's 0.16 um wires are extracted with the
# resistance of the minimum width, while the estimate credits the rule's width: on build 8g it gave
# the 203 um net clock_h1_west_1_clk 745 ohm, against 2,845 ohm extracted. The estimate then put
# the H-tree's registers 139 ps early at FF on average, and 95 ps early against the clock gates'
# registers, so hold repair left -96.7 ps at sign-off. With the rule off during the estimate, the
# groups' registers came 28 to 75 ps late on average.
proc ::top_estimate_global_route {args} {
  set ruled {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend ruled $net $rule
      $net setNonDefaultRule NULL
    }
  }
  estimate_parasitics -global_routing {*}$args
  foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
  }
}
