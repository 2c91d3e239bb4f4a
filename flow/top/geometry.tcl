# tile grid
# Every tile origin is kept on the M5 track pitch, so the tile pins, which are on M5,
# stay on the top's tracks in both tile orientations.
proc tile_grid {channel} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set tile [$db findMaster mhv_tile]
  if {$tile eq "NULL"} {
    error "tile grid: the mhv_tile master is not loaded"
  }
  set track [[$tech findLayer M5] getPitch]
  set width [$tile getWidth]
  set pitch [expr {(($width + round($channel * $dbu) + $track - 1) / $track) * $track}]
  return [dict create \
    width $width \
    height [$tile getHeight] \
    pitch $pitch \
    span [expr {7 * $pitch + $width}] \
    track $track]
}
