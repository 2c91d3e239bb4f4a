# Pins of one group on the south edge, spread evenly over an x range (um) on M7 in their
# present order. The pin placer packed the 256 fill data pins into 40 um and the AHB-Lite
# read data into 7 um, and their wires over the south tiles, where only M7 is free,
# overflowed in global routing.
proc spread_south_pins {pattern low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [list [$box xMin] [$bterm getName] [$box dx] [$box dy] [$box yMin]]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set step [expr {($high - $low) / [llength $pins]}]
  set x [expr {$low + $step / 2}]
  foreach pin $pins {
    lassign $pin old name width height bottom
    place_pin -pin_name $name -layer M7 \
      -location [list $x [expr {double($bottom + $height / 2) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return [llength $pins]
}
