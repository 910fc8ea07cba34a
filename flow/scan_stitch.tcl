# Scan chains stitched by location after global placement

set block [ord::get_db_block]
namespace eval scan {}
set ::scan::roots [dict create]

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[dict exists $::scan::roots $net]} {
      set root [dict get $::scan::roots $net]
      dict set ::scan::roots $start $root
      return $root
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      dict set ::scan::roots $start $root
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set flops {clk {} fab_clk {}}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  if {![dict exists $flops $root]} {
    error "scan: [$inst getName] is clocked from '$root', neither clk nor fab_clk"
  }
  dict lappend flops $root $inst
}

# A chain must not end on a synchronizer's first stage: a flop named stage1, or one whose D
# comes straight from a port or from a flop of the other clock.
proc domain_of {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

proc may_end_chain {inst} {
  if {[regexp {(^|\.)stage1(\[\d+\])?(\$.*)?$} [string map {\\ {} / .} [$inst getName]]]} {
    return 0
  }
  set qn_net [[$inst findITerm QN] getNet]
  if {$qn_net ne "NULL" && [llength [$qn_net getBTerms]]} {
    return 0
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    return 1
  }
  if {[llength [$d_net getBTerms]]} {
    return 0
  }
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match "SDF*" [[$driver getMaster] getName]] && [domain_of $driver] ne [domain_of $inst]} {
        return 0
      }
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one band: east along its upper half, back west along its lower half
proc serpentine {insts} {
  set by_y [lsort -integer -index 2 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_y] / 2}]
  set lower [lrange $by_y 0 [expr {$half - 1}]]
  set upper [lrange $by_y $half end]
  set order [lsort -integer -index 1 $upper]
  lappend order {*}[lsort -integer -decreasing -index 1 $lower]
  return [lmap item $order {lindex $item 0}]
}

# Clock gate of a flop, or "" for an ungated leaf
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match "ICG*" [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Order of a band
# With SCAN_ORDER=group each clock gate's flops get a serpentine of their own and the ungated
# flops come last. Hold repair then sees no hop from an ungated leaf to a gated one, and hops
# between gated groups only where one group ends. The gated groups are taken from west to east
# by their westmost flop, so that the chain starts near its scan_in pin.
set ::scan::order ""
if {[info exists ::env(SCAN_ORDER)]} {
  set ::scan::order $::env(SCAN_ORDER)
}
if {$::scan::order ni {"" group}} {
  error "scan: unknown SCAN_ORDER '$::scan::order'"
}

proc band_order {insts} {
  if {$::scan::order eq ""} {
    return [serpentine $insts]
  }
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [clock_gate_of $inst] $inst
  }
  set gates {}
  dict for {gate members} $groups {
    if {$gate ne ""} {
      lappend gates [list $gate [tcl::mathfunc::min {*}[lmap inst $members {lindex [center $inst] 0}]]]
    }
  }
  set order {}
  foreach item [lsort -integer -index 1 [lsort -index 0 $gates]] {
    lappend order {*}[serpentine [dict get $groups [lindex $item 0]]]
  }
  if {[dict exists $groups ""]} {
    lappend order {*}[serpentine [dict get $groups ""]]
  }
  return $order
}

# Chains
# Chain 7 takes the fab_clk flops and chains 0 to 6 the clk flops, in seven bands of equal count
# from south to north, so scan_in[i] and scan_out[i] on the west edge sit beside their band.
# The kit's scan flops have QN only, so the data inverts at every flop of a chain.
set chains [dict create]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops clk] {list $inst [lindex [center $inst] 1]}]]
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  dict set chains $chain [band_order [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]
}
dict set chains 7 [band_order [dict get $flops fab_clk]]

# Stitch
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# Remove what drove a port before stitching (the tie cell of the RTL's constant and its port
# buffer), once nothing else reads it.
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  for {set depth 0} {$depth < 4} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$next eq "NULL"} {
      return
    }
    set net $next
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain insts} $chains {
  if {[llength $insts] < 2} {
    error "scan: chain $chain has [llength $insts] flops"
  }
  # Move a forbidden last flop toward the front until the end is allowed
  set end [expr {[llength $insts] - 1}]
  while {$end > 0 && ![may_end_chain [lindex $insts end]]} {
    set insts [linsert [lrange $insts 0 end-1] $end-1 [lindex $insts end]]
    incr end -1
  }
  if {$end == 0} {
    error "scan: no flop of chain $chain may end it"
  }

  # The end rule above can move an ungated flop in among the gated ones, so the group order is
  # checked again here.
  if {$::scan::order eq "group"} {
    set gates [lmap inst $insts {clock_gate_of $inst}]
    for {set index 1} {$index < [llength $insts]} {incr index} {
      if {[lindex $gates $index-1] eq "" && [lindex $gates $index] ne ""} {
        error "scan: chain $chain runs from ungated [[lindex $insts $index-1] getName] to gated [[lindex $insts $index] getName]"
      }
    }
  }

  set scan_in [port_net "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
  }
  set scan_out [port_net "scan_out\[$chain\]"]
  release_port $scan_out
  $scan_out connect $net

  set clock [domain_of [lindex $insts 0]]
  puts $report "chain $chain $clock [llength $insts]"
  foreach inst $insts {
    puts $report "  [$inst getName]"
  }
  puts "Scan chain $chain: [llength $insts] flops on $clock"
}
close $report
