source [file join [file dirname [info script]] ../common/scan.tcl]

set block [ord::get_db_block]

# the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input {CLK A} {
      set driver_input [[$iterm getInst] findITerm $input]
      if {$driver_input ne "NULL" && [$driver_input getNet] ne "NULL"} {
        return [clock_port [$driver_input getNet]]
      }
    }
  }
  return ""
}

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
foreach chain {32 33 34} part {0 1 2} {
  set members {}
  foreach entry [lrange $core [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
    lappend members [lindex $entry 1]
  }
  stitch_chain $block [column_order $members 8 0] "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# one fabric chain
stitch_chain $block [column_order $fabric 2 0] {scan_in[35]} {scan_out[35]}
