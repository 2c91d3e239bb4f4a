source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set grid [tile_grid 10.0]
set tile_height [dict get $grid height]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [$site getHeight]

# the straps stop at the core edge, so the pins on the die edge stay clear of them
set margin [expr {4 * $row}]

# 4:1 outline around two rows of eight tiles
set width_needed [expr {[dict get $grid span] + 2 * $margin}]
set quarter_row [expr {4 * $row}]
set die_height [expr {(($width_needed + $quarter_row - 1) / $quarter_row) * $row}]
set band [expr {$die_height - 2 * $margin - 2 * $tile_height}]

# The band must hold a vertex SRAM upright with its row halos and a channel of
# TOP_BAND_CHANNEL um beside it for the wires that cross the SRAM group on M2 and M4. If
# it does not, the die grows and the extra width goes to the west end, where the tiles
# leave it free.
set vertex_ram [$db findMaster fakeram_256x128]
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round($::env(TOP_BAND_CHANNEL) * $dbu)}]
set band_needed [expr {[$vertex_ram getHeight] + 2 * $halo + $channel}]
if {$band < $band_needed} {
  set height_needed [expr {2 * $margin + 2 * $tile_height + $band_needed}]
  set die_height [expr {(($height_needed + $row - 1) / $row) * $row}]
  set band [expr {$die_height - 2 * $margin - 2 * $tile_height}]
  puts "outline: band raised to fit the vertex SRAMs and the channel, die widened at the west end"
}
set die_width [expr {4 * $die_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" \
  [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($die_width - $margin) / $dbu}] [expr {double($die_height - $margin) / $dbu}]]
puts [format "outline: die %.3f x %.3f um, band %.3f um high (needs %.3f), tile %.3f x %.3f um" \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
  [expr {double($band) / $dbu}] [expr {double($band_needed) / $dbu}] \
  [expr {double([dict get $grid width]) / $dbu}] [expr {double($tile_height) / $dbu}]]
