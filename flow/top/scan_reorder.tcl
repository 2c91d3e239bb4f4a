source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]

# anchors
set released 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst anchor] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "anchors: $released cells released after global placement"

# chain order on the final placement
# The last global placement moves the flops that were stitched before it, so that chain
# ends drift hundreds of microns from their ports. The chains are stitched again on the
# final placement: the core flops are split between chains 32 to 34 at the midpoints
# between one chain's scan_out pin and the next one's scan_in pin, and each chain runs the
# same serpentine, from below its scan_in pin to above its scan_out pin. The port buffers
# stay, and the repair buffers of the old order go.
proc pin_x {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set split_west [expr {([pin_x $block {scan_out[32]}] + [pin_x $block {scan_in[33]}]) / 2}]
set split_east [expr {([pin_x $block {scan_out[33]}] + [pin_x $block {scan_in[34]}]) / 2}]

set members {32 {} 33 {} 34 {} 35 {}}
foreach chain {32 33 34 35} {
  foreach inst [chain_members $block $chain] {
    if {$chain == 35} {
      dict lappend members 35 $inst
      continue
    }
    set x [lindex [instance_center $inst] 0]
    dict lappend members [expr {$x < $split_west ? 32 : ($x < $split_east ? 33 : 34)}] $inst
  }
}

set chains {}
foreach chain {32 33 34 35} clock {clk clk clk hclk} {
  set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$entry getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      set entry [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set exit [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$exit getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      set exit [[$iterm getInst] findITerm A]
    }
  }
  dict set entries $chain [list $entry $exit]
}

set old_nets {}
foreach chain {32 33 34 35} {
  lassign [dict get $entries $chain] entry exit
  lappend old_nets [$exit getNet]
  $exit disconnect
  foreach inst [dict get $members $chain] {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
}
foreach net [lsort -unique $old_nets] {
  drop_dangling $net
}

foreach chain {32 33 34 35} clock {clk clk clk hclk} {
  lassign [dict get $entries $chain] previous exit
  set order [serpentine [dict get $members $chain]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  $exit connect $previous
  puts "scan reorder: scan_in\[$chain\] to scan_out\[$chain\] through [llength $order] flops"
  lappend chains [list $chain $clock $order]
}

write_chains [file join $::env(RESULTS_DIR) scan_chains.txt] $chains "after global placement"
