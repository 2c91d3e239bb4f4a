set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

# Each scratch word gate drives its 32 flops along one column of the bit slices without a
# buffer, so it is upsized and moved to the middle of its column.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  $inst swapMaster $gate_master
  set x 0
  set y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      incr sinks
    }
  }
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
}
detailed_placement

# The gates are taken off the clock for the tree builder, which would otherwise hang them
# at the same depth as the flops and leave the gated flops one gate delay late. They get a
# shallower tree of their own in POST_CTS_TCL.
foreach inst $gates {
  [$inst findITerm CLK] disconnect
}
puts "clock gates: [llength $gates] upsized, moved and taken off the clock"
