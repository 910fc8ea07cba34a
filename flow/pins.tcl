# Pin placement from the pin-order file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]

# Read the order
set edge_pins [dict create south {} west {}]
set listed [dict create]
set order_file [open $::env(PIN_ORDER_FILE)]
set line_number 0
foreach line [split [read $order_file] "\n"] {
  incr line_number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] < 2 || [llength $line] > 3} {
    error "pin order line $line_number: expected edge, pin and an optional position"
  }
  lassign $line edge name position
  if {![dict exists $edge_pins $edge]} {
    error "pin order line $line_number: unknown edge $edge"
  }
  set names [list $name]
  if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base first last]} {
    if {$position ne ""} {
      error "pin order line $line_number: a range takes no position"
    }
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend names "$base\[$bit\]"
    }
  }
  foreach pin $names {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order line $line_number: $pin is not a port of [$block getName]"
    }
    if {[dict exists $listed $pin]} {
      error "pin order line $line_number: $pin is listed twice"
    }
    dict set listed $pin $edge
    dict lappend edge_pins $edge [list $pin $position]
  }
}
close $order_file

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order file"
  }
}

proc put_pin {pin edge offset} {
  upvar core_x0 core_x0 core_y0 core_y0 die_x0 die_x0 die_y0 die_y0
  if {$edge eq "south"} {
    place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.2} -force_to_die_boundary \
      -location [list [expr {$core_x0 + $offset}] $die_y0]
  } else {
    place_pin -pin_name $pin -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
      -location [list $die_x0 [expr {$core_y0 + $offset}]]
  }
}

# Spread and place
# Pins between two given positions, or a position and the end of the edge, are spaced evenly.
dict for {edge pins} $edge_pins {
  set length [expr {($edge eq "south" ? [$core dx] : [$core dy]) / double($dbu)}]
  set anchors [list [list -1 0.0]]
  set index 0
  foreach entry $pins {
    set position [lindex $entry 1]
    if {[regexp {^([\d.]+)%$} $position -> percent]} {
      set position [expr {$length * $percent / 100.0}]
    }
    if {$position ne ""} {
      lappend anchors [list $index $position]
    }
    incr index
  }
  lappend anchors [list [llength $pins] $length]

  for {set a 0} {$a < [llength $anchors] - 1} {incr a} {
    lassign [lindex $anchors $a] first low
    lassign [lindex $anchors [expr {$a + 1}]] last high
    if {$high <= $low} {
      error "pin order: positions on the $edge edge must rise in file order"
    }
    set count [expr {$last - $first - 1}]
    for {set k 1} {$k <= $count} {incr k} {
      put_pin [lindex $pins [expr {$first + $k}] 0] $edge [expr {$low + ($high - $low) * $k / double($count + 1)}]
    }
    if {$last < [llength $pins]} {
      put_pin [lindex $pins $last 0] $edge $high
    }
  }
}
