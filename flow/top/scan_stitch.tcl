source [file join [file dirname [info script]] scan_order.tcl]

set block [ord::get_db_block]

# clock domains
set core {}
set fabric {}
foreach inst [scan_flops $block] {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk {
      lappend core [list [lindex [instance_center $inst] 0] $inst]
    }
    hclk {
      lappend fabric $inst
    }
    default {
      error "scan stitch: [$inst getName] is clocked from '$port'"
    }
  }
}

# three core chains, west, middle and east thirds of the band
set core [lsort -integer -index 0 $core]
set length [expr {int(ceil([llength $core] / 3.0))}]
set chains {}
foreach chain {32 33 34} part {0 1 2} {
  set members {}
  foreach entry [lrange $core [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
    lappend members [lindex $entry 1]
  }
  set order [serpentine $members]
  stitch_chain $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend chains [list $chain clk $order]
}

# one fabric chain
set order [serpentine $fabric]
stitch_chain $block $order {scan_in[35]} {scan_out[35]}
lappend chains [list 35 hclk $order]

write_chains [file join $::env(RESULTS_DIR) scan_chains.txt] $chains "before the pins are placed"
