# Before the clock tree: slices fixed, memories off the clock, port buffers, clock wires on M5

set block [ord::get_db_block]

# Slice registers
# Repair and the tree must not move them, so each register listed by the slice script is fixed
# where placement left it. The database takes FIRM as its fixed status, and DEF writes it as FIXED.
set sites [open $::env(RESULTS_DIR)/slices.txt]
set fixed 0
foreach line [split [read $sites] "\n"] {
  if {[llength $line] != 5} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "slice register [lindex $line 0] is gone"
  }
  $inst setPlacementStatus FIRM
  incr fixed
}
close $sites
puts "Slices: $fixed registers fixed"

# Clock root of a net through buffers and inverters, or "" where a gate or logic comes first
proc clock_port_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Memory clock pins
# The tree builder puts macros on a tree of their own, which clocks them well before their
# registers. Their clock pins come off the clock here and go onto a leaf of the register tree
# once it is built.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set port [clock_port_of $net]
    if {$port in $clock_ports} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
    }
  }
}

# One clock pin on each fakeram, a read and a write clock on each fakeregfile, four banks
set expected 0
foreach master $::env(MACRO_NAMES) {
  set instances [expr {$master eq "fakeram_256x64" ? 4 : 1}]
  set pins [expr {[string match "fakeregfile_*" $master] ? 2 : 1}]
  incr expected [expr {$instances * $pins}]
}
if {[llength $::memory_clock_pins] != $expected} {
  error "expected $expected memory clock pins, found [llength $::memory_clock_pins]: $::memory_clock_pins"
}
puts "Memory clock pins taken off the clock: [llength $::memory_clock_pins]"

# Port buffers
# Every port that switches needs a buffer or an inverter between it and the logic. Scan stitching
# joins scan_in straight to the first flop of a chain and scan_out to the QN of its last, so
# those ports get a buffer here, and later repairs are told to keep every port's buffer.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port -buffer_name port_buffer -net_name port_net
  }
  puts "Port buffer on [$bterm getName]"
}
set_opt_config -keep_port_buffers 1

# Clock wires are estimated on M5, where the tree is routed, not at the platform's mean.
set_wire_rc -clock -layer M5
