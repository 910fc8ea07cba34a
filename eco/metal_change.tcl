# Metal-only change on the routed base: a change list applied to its netlist, touched nets routed again

set start_ms [clock milliseconds]

# Libraries, routed base and its constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set spare_pattern {^spare_([0-9][0-9])_(inv|buf|nand2|nor2|and2|or2|xor2|aoi21|oai21|dff|tielo)_[0-9]+$}

# Change list
# One edit a line, words separated by blanks, # to the end of the line a comment:
#   net NET                  create a net
#   use INST                 take a spare into service: dont_touch cleared, inputs off the tie net
#   disconnect INST PIN      take a pin off its net
#   connect INST PIN NET     put an unconnected pin on a net
#   reroute NET              route a net again whose pins stay as they are
set arity [dict create net 2 use 2 disconnect 3 connect 4 reroute 2]
set edits {}
set number 0
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists $arity $verb] || [llength $words] != [dict get $arity $verb]} {
    error "ECO: line $number of $::env(ECO_CHANGES) is no edit: $line"
  }
  lappend edits [list $number {*}$words]
}
close $changes
if {[llength $edits] == 0} {
  error "ECO: $::env(ECO_CHANGES) holds no edit"
}

# Lookups that stop the run on a name the database lacks
proc eco_inst {number name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: line $number: no instance $name"
  }
  return $inst
}

proc eco_pin {number name pin} {
  set iterm [[eco_inst $number $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: line $number: instance $name has no pin $pin"
  }
  return $iterm
}

proc eco_net {number name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: line $number: no net $name"
  }
  return $net
}

proc eco_signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Edits
# The incremental session picks up every pin that changes net, so the global router gives new
# guides to exactly the nets that the list touches.
global_route -start_incremental

set touched {}
set used {}
foreach edit $edits {
  lassign $edit number verb first second third
  switch $verb {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "ECO: line $number: net $first exists already"
      }
      odb::dbNet_create $block $first
      lappend touched $first
    }
    use {
      set inst [eco_inst $number $first]
      if {![regexp $spare_pattern $first -> cluster]} {
        error "ECO: line $number: $first is not named as a spare"
      }
      set tie [eco_net $number spare_${cluster}_low]
      set inputs {}
      foreach iterm [eco_signal_pins $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} {
            error "ECO: line $number: spare $first drives [$net getName] already"
          }
        } elseif {$net eq "NULL" || [$net getName] ne [$tie getName]} {
          error "ECO: line $number: input $pin of spare $first is not on [$tie getName]"
        } else {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] == 0} {
        error "ECO: line $number: spare $first has no input on [$tie getName]"
      }
      $inst setDoNotTouch 0
      foreach iterm $inputs {
        $iterm disconnect
      }
      lappend touched [$tie getName]
      lappend used "$first [[$inst getMaster] getName] [$inst getLocation]"
    }
    disconnect {
      set iterm [eco_pin $number $first $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "ECO: line $number: $first/$second is not connected"
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        error "ECO: line $number: $first is dont_touch; a spare needs a use line first"
      }
      lappend touched [$net getName]
      $iterm disconnect
    }
    connect {
      set iterm [eco_pin $number $first $second]
      set net [eco_net $number $third]
      if {[$iterm getNet] ne "NULL"} {
        error "ECO: line $number: $first/$second is on [[$iterm getNet] getName]; disconnect it first"
      }
      if {[[$iterm getInst] isDoNotTouch]} {
        error "ECO: line $number: $first is dont_touch; a spare needs a use line first"
      }
      $iterm connect $net
      lappend touched $third
    }
    reroute {
      eco_net $number $first
      lappend touched $first
    }
  }
}
set touched [lsort -unique $touched]

# Every touched net that still has loads must have exactly one driver.
foreach name $touched {
  set net [$block findNet $name]
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads > 0 && $drivers != 1} {
    error "ECO: net $name has $drivers drivers and $loads loads after the edits"
  }
}

# Wires of the touched nets
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route
# The router may stop with DRT-1231 on a pin without an access point on a net the list did not
# touch. Its wires are then destroyed as well, and the route is run once more on the guides
# that the net keeps.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked {}
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
      }
    }
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend blocked [$net getName]
    }
  }
  set blocked [lsort -unique $blocked]
  if {[llength $blocked] == 0} {
    error "ECO: DRT-1231 names no net: $message"
  }
  puts "ECO: DRT-1231, routing again with the wires of [join $blocked {, }] destroyed"
  foreach name $blocked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
  set touched [lsort -unique [concat $touched $blocked]]
}

# Result as the fill stage of the change's own flow variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

puts "ECO: cells taken into service: [llength $used]"
foreach line $used {
  puts "ECO:   $line"
}
puts "ECO: nets routed again: [llength $touched]"
foreach name $touched {
  puts "ECO:   $name"
}
puts [format "ECO: run time %.1f s" [expr {([clock milliseconds] - $start_ms) / 1000.0}]]
