# After the clock tree: memories onto the register tree, port budgets from the tree, repair

set block [ord::get_db_block]

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaves of the register tree
# A leaf is a net driven by a tree buffer that clocks flops and reaches its port through
# buffers alone. The memories are clocked ungated, so leaves behind a clock gate don't count.
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match "SDF*" [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match "BUF*" [[$driver getMaster] getName]]} {
    continue
  }
  set port [clock_port_of $net]
  if {$port ne ""} {
    lappend leaves [list $net $port {*}[center_of [$driver getBBox]]]
  }
}

# Memory clock buffers
# Each memory gets a buffer of its own beside its clock pins, of the same cell as the nearest
# leaf buffer of its clock and driven from that leaf buffer's input net, so the memory is
# clocked at the level of the leaves. Hung on a leaf itself, a memory adds up to two 25 fF clock
# pins to it and is clocked well after the registers around it.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
set memories [dict create]
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin port
  dict lappend memories $inst_name [list $pin $port]
}
set count 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  set port [lindex $pins 0 1]
  set x 0
  set y 0
  foreach entry $pins {
    lassign [center_of [[$inst findITerm [lindex $entry 0]] getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_port leaf_x leaf_y
    if {$leaf_port ne $port} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $port for $inst_name"
  }
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "memory_clock_buffer_$count"]
  set net [odb::dbNet_create $block "memory_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  set x [expr {[$inst getOrient] eq "MY" ? $x + $reach : $x - $reach}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Memory clock of %s from %s beside %s, %.1f um away" $inst_name [$parent getName] \
    [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  incr count
}
global_connect

# Port budgets
# The constraints are read again now that the tree is built, so that the port delays count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)

# Repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
