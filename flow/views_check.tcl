# Checks on the hand-off views against the routed DEF

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Signal pins of the routed DEF
set def_pins {}
set in_pins 0
foreach line [split [read_text $::env(DEF_FILE)] "\n"] {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name] && $name ni {VDD VSS}} {
    lappend def_pins [string map {\\ {}} $name]
  }
}
set def_pins [lsort $def_pins]
puts "DEF: [llength $def_pins] signal pins"

# Abstract: every pin on its edge, supplies present
# South pins touch y = 0 and west pins x = 0 of the abstract outline.
set lef_pins {}
set south 0
set west 0
set supplies {}
set pin ""
foreach line [split [read_text $views/rebab_foe.lef] "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
    set use SIGNAL
    set edges {}
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
  } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    if {$y0 == 0} { lappend edges south }
    if {$x0 == 0} { lappend edges west }
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
    if {$use in {POWER GROUND}} {
      lappend supplies "$pin $use"
    } else {
      lappend lef_pins $pin
      set edges [lsort -unique $edges]
      if {$edges eq "south"} {
        incr south
      } elseif {$edges eq "west"} {
        incr west
      } else {
        fail "LEF pin $pin is not on the south or west edge ($edges)"
      }
    }
    set pin ""
  }
}
puts "LEF: $south south pins, $west west pins, supplies [join $supplies {, }]"
if {$south != 364} { fail "LEF has $south south pins, not 364" }
if {$west != 55} { fail "LEF has $west west pins, not 55" }
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} { fail "LEF supplies are {$supplies}" }
if {[lsort $lef_pins] ne $def_pins} { fail "LEF signal pins differ from the DEF" }

# Timing models: read back, ports as in the DEF
foreach corner {slow fast} {
  read_liberty $views/rebab_foe_$corner.lib
  set cell [get_lib_cells -quiet rebab_foe_$corner/rebab_foe]
  if {$cell eq ""} {
    fail "$corner model has no cell rebab_foe"
    continue
  }
  set ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend ports [[$members next] name]
      }
      $members finish
    } else {
      lappend ports [$port name]
    }
  }
  $iterator finish
  set signals [lsort [lsearch -all -inline -not -regexp $ports {^(VDD|VSS)$}]]
  puts "$corner model: [llength $signals] signal ports, supplies [lsearch -all -inline -regexp $ports {^(VDD|VSS)$}]"
  if {$signals ne $def_pins} { fail "$corner model ports differ from the DEF" }
}

# Clock-to-output of each arc, from its smallest table entry
proc clock_to_output {path} {
  set arcs {}
  set pin ""
  set type ""
  set table ""
  set early 0
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
      set table ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
    } elseif {[regexp {sdf_cond} $line]} {
      set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {values\("([-0-9.e]+)} $line -> value]} {
      dict set arcs "$pin $related $table [expr {$early ? {early} : {late}}]" $value
      set table ""
    }
  }
  return $arcs
}
set slow_arcs [clock_to_output $views/rebab_foe_slow.lib]
set fast_arcs [clock_to_output $views/rebab_foe_fast.lib]
if {[dict size $slow_arcs] == 0 || [lsort [dict keys $slow_arcs]] ne [lsort [dict keys $fast_arcs]]} {
  fail "clock-to-output arcs: [dict size $slow_arcs] slow, [dict size $fast_arcs] fast, not the same set"
} else {
  set slower 0
  dict for {arc slow} $slow_arcs {
    if {[dict get $fast_arcs $arc] >= $slow} {
      incr slower
    }
  }
  set slow_values [lsort -real [dict values $slow_arcs]]
  set fast_values [lsort -real [dict values $fast_arcs]]
  puts "clock-to-output over [dict size $slow_arcs] arcs: slow [lindex $slow_values 0] to [lindex $slow_values end] ps,\
fast [lindex $fast_values 0] to [lindex $fast_values end] ps"
  if {$slower} { fail "$slower arcs are no faster in the fast model" }
}

if {$failures} {
  puts "views check: $failures failures"
  exit 1
}
puts "views check: pass"
