set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer [$db findMaster BUFx16f_ASAP7_75t_L]

# free row sites, nearest first
# Trunk and H-tree buffers are placed FIRM, so the detailed placer moves the logic
# around them, but not the taps and end caps, which are kept clear here. A target over a
# macro or its halo goes to the nearest row piece.
set ::tree_taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::tree_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_site {block x y width} {
  global tree_taken
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
    set start [expr {$origin + (($start - $origin) / $site) * $site}]
    if {$start < [$box xMin]} {
      set start [expr {$start + $site}]
    }
    set row_y [$box yMin]
    if {[dict exists $tree_taken $row_y]} {
      foreach span [lsort -integer -index 0 [dict get $tree_taken $row_y]] {
        lassign $span low high
        if {$start < $high && $start + $width > $low} {
          set start [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
        }
      }
    }
    if {$start + $width > [$box xMax]} {
      continue
    }
    set cost [expr {abs($start + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $start $row_y [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock tree: no free site near [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
  }
  lassign $best cost start row_y orient
  dict lappend tree_taken $row_y [list $start [expr {$start + $width}]]
  return [list $start $row_y $orient]
}

# a fixed buffer at (x, y) from the given net, with a new net on its output
set ::tree_nets {}
proc tree_buffer {block master name input x y} {
  global tree_nets
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_site $block $x $y [$master getWidth]] start row_y orient
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend tree_nets $output
  return $output
}

# a run of buffers from the net at one point to another, about every 150 um, the last at the end
# At SS a BUFx16f stage of 150 um costs about 60 ps, against 45 ps for a BUFx12f stage of 90 um.
proc tree_run {block master name input from_x from_y to_x to_y} {
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil(double($distance) / (150.0 * [$block getDbUnitsPerMicron]))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set net [tree_buffer $block $master ${name}_$step $net $x $y]
  }
  return $net
}

# tile columns and band
set column_x {}
for {set column 0} {$column < 8} {incr column} {
  set box [[$block findInst u_tile$column] getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pitch [expr {[lindex $column_x 1] - [lindex $column_x 0]}]
set band_low [[[$block findInst u_tile0] getBBox] yMax]
set band_high [[[$block findInst u_tile8] getBBox] yMin]
set band_y [expr {($band_low + $band_high) / 2}]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# capture registers around them, so their pins are taken off here and put on the register
# tree by clock_tree_post.tcl.
set ::sram_clock_pins {}
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match fake* [[$inst getMaster] getName]]} {
    lassign [$iterm getAvgXY] found x y
    set column [expr {max(0, min(7, int(round(double($x - [lindex $column_x 0]) / $pitch))))}]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $column]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# sinks by column
set sinks {}
foreach iterm [$clock_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  set column [expr {max(0, min(7, int(round(double($x - [lindex $column_x 0]) / $pitch))))}]
  dict lappend sinks $column $iterm
}

# trunk
# It runs from the clock pin in the southwest corner up over the west tile to the band,
# then along the middle of the band to the root of the H-tree between columns 3 and 4.
set pin_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMin]
set root_x [expr {([lindex $column_x 3] + [lindex $column_x 4]) / 2}]
set net [tree_buffer $block $tree_buffer clock_trunk_0 $clock_net $pin_x [expr {$band_low + 4 * $dbu}]]
set root [tree_run $block $tree_buffer clock_trunk $net $pin_x $band_y $root_x $band_y]

# H-tree
# Each level halves the span: root to the middle of each half, then to the middle of each
# column pair, then to each column. Both sides of a level get the same run of buffers.
set level1 {}
foreach side {west east} columns {{1 2} {5 6}} {
  set x [expr {([lindex $column_x [lindex $columns 0]] + [lindex $column_x [lindex $columns 1]]) / 2}]
  lappend level1 [list $x [tree_run $block $tree_buffer clock_h1_$side $root $root_x $band_y $x $band_y]]
}
set level2 {}
foreach pair {{0 1} {2 3} {4 5} {6 7}} parent {0 0 1 1} {
  lassign [lindex $level1 $parent] from_x from_net
  set x [expr {([lindex $column_x [lindex $pair 0]] + [lindex $column_x [lindex $pair 1]]) / 2}]
  lappend level2 [list $x [tree_run $block $tree_buffer clock_h2_[lindex $pair 0] $from_net $from_x $band_y $x $band_y]]
}

# leaves
# A leaf drives the clock pins of its column's two tiles. The tap of the local tree for
# the top's registers in the column, which the tree builder adds, takes the net before the
# leaf, because that tree is deeper than the tiles' own.
set tap_nets {}
set ::tap_registers {}
for {set column 0} {$column < 8} {incr column} {
  lassign [lindex $level2 [expr {$column / 2}]] from_x from_net
  set x [lindex $column_x $column]
  set leaf [tree_run $block $tree_buffer clock_leaf_$column $from_net $from_x $band_y $x $band_y]
  set tap [tree_buffer $block $tree_buffer clock_tap_$column $from_net $x $band_y]
  lappend tap_nets [$tap getName]
  set tiles 0
  set registers 0
  dict set ::tap_registers $column {}
  if {[dict exists $sinks $column]} {
    foreach iterm [dict get $sinks $column] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[[$inst getMaster] getName] eq "mhv_tile"} {
        $iterm connect $leaf
        incr tiles
      } else {
        $iterm connect $tap
        if {![string match ICG* [[$inst getMaster] getName]]} {
          dict lappend ::tap_registers $column [$inst getName]
        }
        incr registers
      }
    }
  }
  puts "clock tree: column $column leaf feeds $tiles tile clock pins and a tap of $registers sinks"
}

# The trunk and H-tree nets take twice the width and spacing of the clock layers.
create_ndr -name clock_trunk -width {M6 0.064 M7 0.064} -spacing {M6 0.064 M7 0.064}
foreach net $::tree_nets {
  if {[string match clock_tap_* [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock tree: [llength $::tree_nets] trunk and H-tree buffers placed"

# local trees
# Only the listed nets get a tree, so the taps, the nets behind the clock gates and the
# fabric clock are named, and the trunk and H-tree are left as placed.
# The tree builder splits the list at spaces and does not unescape, so the gated nets,
# whose names hold escaped brackets, are renamed first.
set local_names $tap_nets
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename clock_gated_$gates
    lappend local_names [$gated getName]
    incr gates
  }
}
lappend local_names [[[$block findBTerm hclk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $local_names -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
