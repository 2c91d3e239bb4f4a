# Pins of one group on the south edge, spread evenly over an x range (um) on M7 in their
# present order. The pin placer packed the 256 fill data pins into 40 um and the AHB-Lite
# read data into 7 um, and their wires over the south tiles, where only M7 is free,
# overflowed in global routing. A pin is kept out of the columns of the M7 straps, where
# global routing has no vertical track over the tiles.
proc strap_spans {layer_name clearance} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  return [lsort -integer -index 0 -unique $spans]
}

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

  # free x positions, one for each pin, evenly over the range less the strap columns
  set straps [strap_spans M7 [expr {round(0.6 * $dbu)}]]
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set free_length [expr {$high - $low}]
  foreach span $straps {
    lassign $span left right
    set free_length [expr {$free_length - max(0, min($right, $high) - max($left, $low))}]
  }
  set step [expr {$free_length / [llength $pins]}]
  set x [expr {$low + $step / 2}]
  foreach pin $pins {
    foreach span $straps {
      lassign $span left right
      if {$x >= $left && $x <= $right} {
        set x [expr {$right + $step / 2}]
      }
    }
    lassign $pin old name width height bottom
    place_pin -pin_name $name -layer M7 \
      -location [list [expr {double($x) / $dbu}] [expr {double($bottom + $height / 2) / $dbu}]] \
      -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return [llength $pins]
}
