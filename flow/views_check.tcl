# Checks on the hand-off views against the routed DEF and the pin-order file

set views $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc read_text {path} {
  if {![file readable $path]} {
    error "views_check: $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Views present
foreach name {rebab_foe.gds rebab_foe.lef rebab_foe.v rebab_foe.spef rebab_foe_slow.lib rebab_foe_fast.lib
    rebab_foe_func.sdc rebab_foe_shift.sdc rebab_foe_func_fast.sdc rebab_foe_shift_fast.sdc} {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "view $name is missing or empty"
  }
}

# Signal pins of the routed DEF, with layer and rectangle in um from the die's corner
# The core origin is the lowest row, since the pin-order file counts from it.
set def_text [read_text $::env(DEF_FILE)]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def_text -> dbu]
    || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> die_x die_y die_x1 die_y1]} {
  error "views_check: no units or die area in $::env(DEF_FILE)"
}
set core_x ""
set core_y ""
set core_x1 ""
set row_ys {}
foreach {-> x y count step} [regexp -all -inline -line {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) } $def_text] {
  if {$core_x eq "" || $x < $core_x} { set core_x $x }
  if {$core_y eq "" || $y < $core_y} { set core_y $y }
  if {$core_x1 eq "" || $x + $count * $step > $core_x1} { set core_x1 [expr {$x + $count * $step}] }
  lappend row_ys $y
}
set row_ys [lsort -integer -unique $row_ys]
if {[llength $row_ys] < 2} {
  error "views_check: no rows in $::env(DEF_FILE)"
}
set core_y1 [expr {[lindex $row_ys end] + [lindex $row_ys 1] - [lindex $row_ys 0]}]
set core_width [expr {($core_x1 - $core_x) / double($dbu)}]
set core_height [expr {($core_y1 - $core_y) / double($dbu)}]
set core_x [expr {($core_x - $die_x) / double($dbu)}]
set core_y [expr {($core_y - $die_y) / double($dbu)}]

set def_pins [dict create]
set pin ""
set in_pins 0
foreach line [split $def_text "\n"] {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin [expr {$name in {VDD VSS} ? "" : [string map {\\ {}} $name]}]
  } elseif {$pin ne "" && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict set def_pins $pin layer $layer
    dict set def_pins $pin box [list $x0 $y0 $x1 $y1]
  } elseif {$pin ne "" && [regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      fail "DEF pin $pin has orientation $orient"
    }
    lassign [dict get $def_pins $pin box] x0 y0 x1 y1
    dict set def_pins $pin box [lmap value [list [expr {$x + $x0 - $die_x}] [expr {$y + $y0 - $die_y}] \
      [expr {$x + $x1 - $die_x}] [expr {$y + $y1 - $die_y}]] {expr {$value / double($dbu)}}]
  }
}
set def_names [lsort [dict keys $def_pins]]
puts "DEF: [llength $def_names] signal pins"

# Abstract: pins on their edge, on the DEF's layer and rectangle, supplies present
# South pins touch y = 0 and west pins x = 0 of the abstract outline.
set lef_pins [dict create]
set supplies {}
set pin ""
foreach line [split [read_text $views/rebab_foe.lef] "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
    set use SIGNAL
    set shapes {}
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
    if {$use in {POWER GROUND}} {
      lappend supplies "$pin $use"
    } elseif {[llength $shapes] != 1} {
      fail "LEF pin $pin has [llength $shapes] shapes"
    } else {
      dict set lef_pins $pin [lindex $shapes 0]
    }
    set pin ""
  }
}
set south {}
set west {}
set misplaced 0
dict for {pin shape} $lef_pins {
  lassign $shape layer x0 y0 x1 y1
  if {$y0 == 0 && $x0 > 0} {
    lappend south [list $pin [expr {($x0 + $x1) / 2.0}]]
  } elseif {$x0 == 0 && $y0 > 0} {
    lappend west [list $pin [expr {($y0 + $y1) / 2.0}]]
  } else {
    fail "LEF pin $pin is not on the south or west edge ($x0 $y0)"
  }
  if {![dict exists $def_pins $pin]} {
    continue
  }
  set def_box [dict get $def_pins $pin box]
  set offset [tcl::mathfunc::max {*}[lmap a [lrange $shape 1 end] b $def_box {expr {abs($a - $b)}}]]
  if {$layer ne [dict get $def_pins $pin layer] || $offset > 0.001} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "LEF pin $pin is $layer [lrange $shape 1 end], the DEF has [dict get $def_pins $pin layer] $def_box"
    }
  }
}
puts "LEF: [llength $south] south pins, [llength $west] west pins, supplies [join $supplies {, }]"
if {$misplaced} { fail "$misplaced LEF pins differ from the DEF in layer or place" }
if {[llength $south] != 364} { fail "LEF has [llength $south] south pins, not 364" }
if {[llength $west] != 55} { fail "LEF has [llength $west] west pins, not 55" }
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} { fail "LEF supplies are {$supplies}" }
if {[lsort [dict keys $lef_pins]] ne $def_names} { fail "LEF signal pins differ from the DEF" }

# Pin-order file: each edge's pins in the file's order, and pins with a position where it says
# Positions count from the core's south-west corner, in um or in percent of the edge.
set core_length [dict create]
dict set core_length south $core_width
dict set core_length west $core_height
set order [dict create south {} west {}]
set placed {}
set line_number 0
foreach line [split [read_text $::env(PIN_ORDER_FILE)] "\n"] {
  incr line_number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  lassign $line edge name position
  if {![dict exists $order $edge] || [llength $line] > 3} {
    error "views_check: pin order line $line_number not understood: $line"
  }
  set names [list $name]
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
  }
  dict lappend order $edge {*}$names
  if {$position ne ""} {
    if {[regexp {^([\d.]+)%$} $position -> percent]} {
      set position [expr {[dict get $core_length $edge] * $percent / 100.0}]
    }
    lappend placed [list $edge $name $position]
  }
}
foreach edge {south west} {
  set found [lmap entry [lsort -real -index 1 [set $edge]] {lindex $entry 0}]
  set listed [dict get $order $edge]
  if {$found ne $listed} {
    set index 0
    while {[lindex $found $index] eq [lindex $listed $index]} {
      incr index
    }
    fail "$edge edge: pin [expr {$index + 1}] is [lindex $found $index] in the LEF and [lindex $listed $index] in the pin-order file"
  }
}
foreach entry $placed {
  lassign $entry edge name position
  if {![dict exists $lef_pins $name]} {
    fail "pin $name of the pin-order file is not in the LEF"
    continue
  }
  lassign [dict get $lef_pins $name] layer x0 y0 x1 y1
  set at [expr {$edge eq "south" ? ($x0 + $x1) / 2.0 - $core_x : ($y0 + $y1) / 2.0 - $core_y}]
  if {abs($at - $position) > 0.1} {
    fail "pin $name is at [format %.3f $at] um along the $edge edge, the pin-order file puts it at [format %.3f $position] um"
  }
}
puts "pin order: [llength [dict get $order south]] south and [llength [dict get $order west]] west pins listed,\
[llength $placed] with a position"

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
  if {$signals ne $def_names} { fail "$corner model ports differ from the DEF" }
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
