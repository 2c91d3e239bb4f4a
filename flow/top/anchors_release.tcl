set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst anchor] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "anchors: $released cells released after global placement"
