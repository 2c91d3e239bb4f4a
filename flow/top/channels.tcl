set block [ord::get_db_block]

# channel rows
# tapcell cuts the rows at macros only, so the row pieces left in the tile channels are
# removed here together with their taps and endcaps.
set removed_rows 0
set removed_cells 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]
        && [$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax]
        && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
}
puts "channels: $removed_rows rows with $removed_cells taps and endcaps removed"
