set block [ord::get_db_block]
set db [ord::get_db]
set root_master [$db findMaster BUFx24_ASAP7_75t_L]
set row_master [$db findMaster BUFx12f_ASAP7_75t_L]
set row_count 16

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend gates [list $x $y $inst]
  }
}
set gates [lsort -integer -index 0 $gates]

# gate root beside the tree builder's root, on the clock port net
set tree_root [$block findInst clkbuf_0_clk]
if {$tree_root eq "NULL"} {
  error "clock gates: no clkbuf_0_clk from the tree builder"
}
set port_net [[$tree_root findITerm A] getNet]
lassign [$tree_root getLocation] root_x root_y
set root [odb::dbInst_create $block $root_master clkbuf_gates_root]
set root_net [odb::dbNet_create $block clknet_gates_root]
$root_net setSigType CLOCK
$root setLocation $root_x [expr {$root_y - 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# rows of four gates, ordered by x, each with a buffer at its centre
set per_row [expr {int(ceil([llength $gates] / double($row_count)))}]
for {set row 0} {$row < $row_count} {incr row} {
  set members [lrange $gates [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
  set x 0
  set y 0
  foreach member $members {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  set buffer [odb::dbInst_create $block $row_master clkbuf_gates_$row]
  set net [odb::dbNet_create $block clknet_gates_$row]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [[lindex $member 2] findITerm CLK] connect $net
  }
}
global_connect
detailed_placement
puts "clock gates: [llength $gates] gates on $row_count row buffers under clkbuf_gates_root"
