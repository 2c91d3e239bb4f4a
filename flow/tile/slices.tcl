# sliced registers by name
# Synthesis keeps the register names, with the output register of an FMA named after its
# port (result) rather than result_q. The database escapes the brackets of flattened names.
proc sliced_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_scratch\.g_word\\?\[(\d+)\\?\]\.word_q\\?\[(\d+)\\?\]\$} $name -> word bit]} {
      lappend registers [list $inst scratch $bit $word]
    } elseif {[regexp {^g_fma\\?\[(\d+)\\?\]\.u_fma\.(a_q|b_q|c_q|result_q|result)\\?\[(\d+)\\?\]\$} $name -> fma kind bit]} {
      set index [lsearch {a_q b_q c_q} $kind]
      if {$index < 0} {
        set index 3
      }
      lappend registers [list $inst fma$fma $bit $index]
    }
  }
  return $registers
}

# slots
# The core is cut into 32 bands of equal height from the north edge, one per bit. In each
# band four flop rows hold 16 scratch words each, at a pitch of three flop widths. The read
# and write muxes of the words take about half the tile's cell area, and a pitch of two
# flop widths left their column overflowing in global routing. Words 8g to 8g+7 share one
# read group, so they fill columns 2g and 2g+1 of all four flop rows and their AND-OR
# cluster stays local. FMA0's a, b, c and result bits stand in one column west of the
# words and FMA1's in one column east.
proc slice_slots {block flop_width} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_count [llength $rows]
  set band_rows [expr {$row_count / 32}]

  set width [expr {int(ceil($flop_width * $dbu / double($site_width))) * $site_width}]
  set pitch [expr {3 * $width}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set column_left [expr {[$core xMin] + (($middle - 8 * $pitch - [$core xMin]) / $site_width) * $site_width}]
  set column_right [expr {$column_left + 16 * $pitch}]

  set slots {}
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set flop_row 0} {$flop_row < 4} {incr flop_row} {
      set row [expr {$bit * $band_rows + int(($flop_row + 0.5) * $band_rows / 4)}]
      set y [expr {[$core yMax] - ($row + 1) * $row_height}]
      for {set column 0} {$column < 16} {incr column} {
        set word [expr {($column / 2) * 8 + $flop_row * 2 + $column % 2}]
        dict set slots scratch,$bit,$word [list [expr {$column_left + $column * $pitch}] $y]
      }
      dict set slots fma0,$bit,$flop_row [list [expr {$column_left - $pitch}] $y]
      dict set slots fma1,$bit,$flop_row [list $column_right $y]
    }
  }
  return $slots
}
