set block [ord::get_db_block]

proc is_register {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc instances_named {block prefix} {
  set named {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach entry [lsort -dictionary -index 0 $named] {
    lappend found [lindex $entry 1]
  }
  return $found
}

# the cells that drive only the given nets, searched back to registers and shared nets
proc exclusive_cone {nets owners} {
  set members [dict create]
  foreach owner $owners {
    dict set members $owner 1
  }
  set pending $nets
  while {[llength $pending] > 0} {
    set next {}
    foreach net $pending {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set exclusive 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {![dict exists $members [[$iterm getInst] getName]]} {
          set exclusive 0
        }
      }
      if {$driver eq "" || !$exclusive || [dict exists $members [$driver getName]]
          || [is_register $driver] || [[$driver getMaster] isBlock]} {
        continue
      }
      dict set members [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set pending $next
  }
  foreach owner $owners {
    dict unset members $owner
  }
  return [dict values $members]
}

# row heights whose pieces cover x from low to high, nearest to y first
proc rows_near {block low high y side count} {
  set distances {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $low || [$box xMax] < $high} {
      continue
    }
    if {($side eq "above" && [$box yMin] < $y) || ($side eq "below" && [$box yMax] > $y)} {
      continue
    }
    dict set distances [$box yMin] [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  }
  set heights {}
  foreach {height distance} [lrange [lsort -integer -stride 2 -index 1 $distances] 0 [expr {2 * $count - 1}]] {
    lappend heights $height
  }
  return $heights
}

# row pieces and the cells already fixed in them
# ORFS sources this file inside a procedure, so what fix_near shares is global.
set ::pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::pieces [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set ::blocked {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::blocked [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Fix each cell on a free site of the given rows, nearest its target x, and tag it so that
# anchors_release.tcl can free it after global placement.
proc fix_near {queue heights} {
  global pieces blocked
  set first [lindex $heights 0]
  foreach entry $queue {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach y $heights {
      foreach piece [dict get $pieces $y] {
        lassign $piece start end row
        set site [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {max($start, $target - $width / 2)}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {[dict exists $blocked $y]} {
          foreach span [lsort -integer -index 0 [dict get $blocked $y]] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
              set x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
            }
          }
        }
        if {$x + $width > $end} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $target) + abs($y - $first)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $row]
        }
      }
    }
    if {$best eq ""} {
      error "anchors: no free site for [$inst getName]"
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbIntProperty_create $inst anchor 1
    dict lappend blocked $y [list $x [expr {$x + $width}]]
  }
}

# load muxes
# Each tile's 7:1 lane mux, its select register and every gate that serves only its load pins
# are fixed in the band rows in front of those pins, each bit's gates at its own pin. Left free,
# the placer pulls all 16 muxes to the middle of the band, which trades the seven shared lanes
# for 1,024 long wires.
for {set tile 0} {$tile < 16} {incr tile} {
  set tile_inst [$block findInst u_tile$tile]
  set pins {}
  foreach iterm [$tile_inst getITerms] {
    if {[string match load_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getNet]]
    }
  }
  set pins [lsort -integer -index 0 $pins]
  set low [lindex $pins 0 0]
  set high [lindex $pins end 0]

  set queue {}
  set taken [dict create]
  set nets {}
  foreach pin $pins {
    lassign $pin x net
    lappend nets $net
    foreach inst [exclusive_cone [list $net] [list [$tile_inst getName]]] {
      lappend queue [list $x $inst]
      dict set taken [$inst getName] 1
    }
  }
  foreach inst [exclusive_cone $nets [list [$tile_inst getName]]] {
    if {![dict exists $taken [$inst getName]]} {
      lappend queue [list [expr {($low + $high) / 2}] $inst]
    }
  }
  set selects [instances_named $block [format {u_dispatch.g_tile\[%d\].u_load_mux.select_q} $tile]]
  if {[llength $selects] != 7} {
    error "anchors: found [llength $selects] select registers for tile $tile, expected 7"
  }
  set step [expr {($high - $low) / 7}]
  foreach inst $selects index {0 1 2 3 4 5 6} {
    lappend queue [list [expr {$low + $index * $step + $step / 2}] $inst]
  }

  set tile_box [$tile_inst getBBox]
  if {$tile < 8} {
    fix_near $queue [rows_near $block $low $high [$tile_box yMax] above 8]
  } else {
    fix_near $queue [rows_near $block $low $high [$tile_box yMin] below 8]
  }
  puts "anchors: load mux of tile $tile, [llength $queue] cells in front of its load pins"
}

# ray lane
# The ray lane register feeds all 16 load muxes, so it is fixed in the gap between the
# transform and vertex SRAMs at the middle of the band, where the other six lanes start.
# Left free, the candidate buffer pulls it to the west end, 900 um from the east tiles.
set transform_east ""
set vertex_west ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -- [[$inst getMaster] getName] {
    fakeram7_64x256 {
      if {$transform_east eq "" || [$box xMax] > $transform_east} {
        set transform_east [$box xMax]
      }
    }
    fakeram_256x128 {
      if {$vertex_west eq "" || [$box xMin] < $vertex_west} {
        set vertex_west [$box xMin]
      }
    }
  }
}
set middle_x [expr {($transform_east + $vertex_west) / 2}]
set band_y [expr {([[[$block findInst u_tile0] getBBox] yMax] + [[[$block findInst u_tile8] getBBox] yMin]) / 2}]
set queue {}
foreach inst [concat [instances_named $block {u_dispatch.ray_lane_q}] [instances_named $block {u_dispatch.ray_first_q}]] {
  lappend queue [list $middle_x $inst]
}
fix_near $queue [rows_near $block $middle_x $middle_x $band_y any 40]
puts "anchors: ray lane, [llength $queue] registers between the SRAMs"
