source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [tile_grid 10.0]
set track [dict get $grid track]
set tile_width [dict get $grid width]
set tile_height [dict get $grid height]

proc place_fixed {block name x y orientation} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro placement: no instance $name"
  }
  place_macro -macro_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# tile rows
# Tiles t and t+8 share column t. The south row is R0 and the north row MX, so the pin
# edges of both rows face the band. Any width beyond the two rows is left at the west end.
set first_x [expr {(([$core xMax] - [dict get $grid span]) / $track) * $track}]
set south_y [$core yMin]
set north_y [expr {[$core yMax] - $tile_height}]
if {[llength [instances_of $block mhv_tile]] != 16} {
  error "macro placement: expected 16 mhv_tile instances"
}
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$first_x + $column * [dict get $grid pitch]}]
  place_fixed $block u_tile$column $x $south_y R0
  place_fixed $block u_tile[expr {$column + 8}] $x $north_y MX
}

# channels between tiles
foreach first {0 8} {
  for {set column 0} {$column < 7} {incr column} {
    set west [[$block findInst u_tile[expr {$first + $column}]] getBBox]
    set east [[$block findInst u_tile[expr {$first + $column + 1}]] getBBox]
    create_blockage -region [list \
      [expr {double([$west xMax]) / $dbu}] [expr {double([$west yMin]) / $dbu}] \
      [expr {double([$east xMin]) / $dbu}] [expr {double([$west yMax]) / $dbu}]]
  }
}

# band
set band_low [expr {$south_y + $tile_height}]
set band_high $north_y
set band_middle [expr {($band_low + $band_high) / 2}]

# cache SRAMs
# The six SRAMs are grouped at the middle of the band. The transform SRAMs sit west of a
# middle gap with their pins facing west, the vertex SRAMs east of it facing east. Each one's
# capture registers and lane go in the gap in front of its pin edge.
# The middle gap lies over the channel between columns 3 and 4, where the fill pins enter
# the band, and holds the fill path. The fill path drives one write bus west to the three
# transform SRAMs (256 bits) and one east to the three vertex SRAMs (128 bits). With a 10 um
# gap at the die's middle, the channel opened in front of the first vertex SRAM's capture
# registers, the fill entries sat there, and the transform write bus crossed that SRAM on M6
# to the 10 um gap: the last global route of build 10 stopped with 152 overflow on M6 and M7
# in that gap (runs/top_final_5.rst). Over the channel the write buses leave the fill path
# to each side, the transform bus over SRAMs 46.8 um high with 31 um of band above and
# below them. At 20 um (build 12) the gap held the fill path's 821 registers and 3,000 of the
# tree step's 5,680 hold buffers (on the fill entries' scan inputs and the SRAMs' write data),
# and the global route overflowed at both its edges (runs/top_final_6.rst). Build 8, which
# routed, had spread its hold buffers over about 120 um of the band. The gap is 40 um wide.
set capture_gap [expr {round(20.0 * $dbu)}]
set middle_gap [expr {round(40.0 * $dbu)}]
set fill_channel_x [expr {([[[$block findInst u_tile3] getBBox] xMax] + [[[$block findInst u_tile4] getBBox] xMin]) / 2}]

set x [expr {$fill_channel_x - $middle_gap / 2}]
foreach name [lreverse [instances_of $block fakeram7_64x256]] {
  set master [[$block findInst $name] getMaster]
  set x [expr {(($x - [$master getWidth]) / $track) * $track}]
  set y [expr {(($band_middle - [$master getHeight] / 2) / $track) * $track}]
  place_fixed $block $name $x $y R0
  set x [expr {$x - $capture_gap}]
}

set x [expr {$fill_channel_x + $middle_gap / 2}]
foreach name [instances_of $block fakeram_256x128] {
  set master [[$block findInst $name] getMaster]
  set x [expr {(($x + $track - 1) / $track) * $track}]
  set y [expr {(($band_middle - [$master getHeight] / 2) / $track) * $track}]
  place_fixed $block $name $x $y MY
  set x [expr {$x + [$master getWidth] + $capture_gap}]
}

# reorder window register files
# Both sit at the west end of the band, one above the other, with their pins facing west
# to the commit logic between them and the candidate and result pins. At 34.104 um from the
# core edge each one holds a whole VDD and VSS pair of the band's M5 straps (5.4 um pitch),
# as it did at 28.68 um. Off that phase a strap lands on its pin ends and loses its vias.
# Each one also straddles a VSS bump row and the VDD row above it (100 and 125 um, 150 and
# 175 um), so that M8 straps of both rails cross it. Stacked 10 um apart at the band's middle,
# rob_ram0 lay under a single VSS M8 strap and rob_ram1 under a single VDD one, and they
# dropped 3.4% on VSS and 2.5% on VDD at sign-off.
set x [expr {(([$core xMin] + round(34.104 * $dbu)) / $track) * $track}]
set names [instances_of $block fakeregfile_64x64]
set height [[[$block findInst [lindex $names 0]] getMaster] getHeight]
set y [expr {(($band_middle - $height - round(10.4 * $dbu)) / $track) * $track}]
foreach name $names {
  place_fixed $block $name $x $y R0
  set y [expr {(($y + $height + round(26.0 * $dbu) + $track - 1) / $track) * $track}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro placement: %-32s %-18s %9.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
