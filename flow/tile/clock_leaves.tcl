# Buffers of the tree builder whose names match pattern and that have more than max_sinks
# sinks get a twin on the same input net, and each takes the half of the sinks on its side of
# the longer extent. The depth of the tree stays the same. Returns how many were split.
# Leaf buffers (clkbuf_leaf_*) are split this way.
proc split_clock_buffers {pattern master_name max_sinks} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {[llength $sinks] <= $max_sinks} {
      continue
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]

    set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    set twin [odb::dbInst_create $block $master [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    $inst swapMaster $master
    foreach buffer [list $inst $twin] group $groups {
      set x 0
      set y 0
      foreach sink $group {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
    }
    foreach sink [lindex $groups 1] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    incr split
  }
  return $split
}

proc split_large_clock_leaves {master_name max_sinks} {
  return [split_clock_buffers clkbuf_leaf_* $master_name $max_sinks]
}

# Buffers between the root and the leaves (clkbuf_1_* and deeper) with more than max_sinks
# sinks get a twin in the same way, after the leaves are split. On the routed 54% tile each of
# the four buffers under the root drove 19 leaves over 60 fF of M4 and M5: 30 to 38 ps of wire
# delay and 116 to 134 ps of slew at the leaf inputs, where the leaves then took 37 to 40 ps,
# for 152.2 ps from the pin to the latest flop at SS against the 140 ps budget.
proc split_wide_clock_branches {master_name max_sinks} {
  return [split_clock_buffers {clkbuf_[1-9]*} $master_name $max_sinks]
}
