# Writes the top's power feed points into the [power] table of the sign-off configuration, between
# its two bump marker lines. Run by 'make top-bumps' on a top database with its grid.

foreach name {BUMPS_ODB BUMPS_CONFIG} {
  if {![info exists env($name)]} {
    puts "bumps: $name is not set"
    exit 1
  }
}
read_db $env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# bump array of the GPU over the macro
# VDD and VSS bumps interleave on a 50 um grid, so each rail's bumps are 50 um apart in x and y,
# and each bump has a 16 um pad.
set pitch 50.0
set pad 16.0
set offsets {VDD 25.0 VSS 50.0}

# M9 straps of each rail, as x ranges
set straps {}
foreach net {VDD VSS} {
  dict set straps $net {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        dict lappend straps $net [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  if {[llength [dict get $straps $net]] == 0} {
    puts "bumps: $net has no M9 straps in $env(BUMPS_ODB)"
    exit 1
  }
}

# feed points
# A bump feeds each strap of its rail that its pad covers, along the pad's length: one point
# every 4 um from one edge of the pad to the other, on the strap. Where the pad falls between
# two straps of its rail, it feeds the nearest one at a single point, as the pad's landing does.
# With a single point for each covered strap as well, the thin M9 spread the current of every
# bump from one node, and the top's static drop read 2.7% at the tiles (first routed top).
set lines {}
foreach net {VDD VSS} {
  set points {}
  set bumps 0
  for {set y [dict get $offsets $net]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [dict get $offsets $net]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      incr bumps
      set covered {}
      set nearest {}
      set distance inf
      foreach strap [dict get $straps $net] {
        lassign $strap low high bottom top
        if {$y < $bottom || $y > $top} {
          continue
        }
        set center [expr {($low + $high) / 2}]
        if {$high > $x - $pad / 2 && $low < $x + $pad / 2} {
          lappend covered [list $center $bottom $top]
        }
        if {abs($center - $x) < $distance} {
          set distance [expr {abs($center - $x)}]
          set nearest $center
        }
      }
      if {[llength $covered] == 0} {
        if {$nearest ne ""} {
          lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
        }
        continue
      }
      # Points past the strap's ends, where the pad overhangs them, are left out.
      foreach strap $covered {
        lassign $strap center bottom top
        for {set step -2} {$step <= 2} {incr step} {
          set point_y [expr {$y + $step * $pad / 4.0}]
          if {$point_y >= $bottom && $point_y <= $top} {
            lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
          }
        }
      }
    }
  }
  puts "bumps: $net $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net = \["
  foreach point $points {
    lappend lines "  $point,"
  }
  lappend lines "\]"
}

# rewrite the block between the markers
set begin "# bump feed points, written by scripts/bumps.tcl"
set end "# end of bump feed points"
set file [open $env(BUMPS_CONFIG)]
set text [read $file]
close $file
set first [string first $begin $text]
set last [string first $end $text]
if {$first < 0 || $last < $first} {
  puts "bumps: $env(BUMPS_CONFIG) lacks the marker lines"
  exit 1
}
set text "[string range $text 0 [expr {$first + [string length $begin]}]][join $lines "\n"]\n[string range $text $last end]"
set file [open $env(BUMPS_CONFIG) w]
puts -nonewline $file $text
close $file
