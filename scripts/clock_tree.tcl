set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set name ${top}_clock_tree_[string tolower $corner]

# insertion delay and skew by clock
# Both use the late arrival, so the skew carries one derate only.
foreach clock $clocks {
  set arrivals [clock_arrivals $clock]
  if {[llength $arrivals] == 0} {
    give_up ${name}_$clock "$clock reaches no register"
  }
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set figures [dict create insertion $latest skew [expr {$latest - $earliest}]]
  set details [dict create \
    insertion "$clock insertion delay, latest of [llength $arrivals] registers at $latest_pin" \
    skew "$clock skew, earliest $earliest_pin, latest $latest_pin"]

  foreach figure {insertion skew} {
    set value [dict get $figures $figure]
    if {![dict exists $limits $clock $figure]} {
      puts [format "FIGURE %s_%s_%s %.1f" $name $figure $clock $value]
      continue
    }
    set limit [dict get $limits $clock $figure]
    judge ${name}_${figure}_$clock [expr {$value <= $limit}] [format "%.1f ps" $value] \
      "[dict get $details $figure], limit $limit ps"
  }
}
exit $failed
