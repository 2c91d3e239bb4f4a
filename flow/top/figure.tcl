read_db $::env(FIGURE_ODB)
set block [ord::get_db_block]
write_def $::env(FIGURE_DEF)

# marked groups, one box a line: group x0 y0 x1 y1 in um
set groups {
  load_mux {u_dispatch.g_tile*}
  lane {u_caches.g_*_lane* u_dispatch.ray_lane_q* u_dispatch.ray_first_q*}
  clock_tree {clock_* clkbuf_* clkload*}
  hold {hold*}
}
set dbu [$block getDbUnitsPerMicron]
set marks [open $::env(FIGURE_MARKS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $marks [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    continue
  }
  set marked cell
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set marked $group
      }
    }
  }
  set box [$inst getBBox]
  puts $marks [format "%s %.3f %.3f %.3f %.3f" $marked [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $marks
