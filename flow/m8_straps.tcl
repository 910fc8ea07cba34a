# M8 straps along the bottom and top edges of the core, drawn over the finished grid

# The deck wants 1 um between an M8 edge of 1 um or more and any M8 shape facing it. Every
# rail carries a stack with an M8 pad (0.624 by 0.04 um) under each M9 strap of its own net,
# and the pads of a column stand 0.54 um apart, so a strap among the rows would face pads of
# both nets at every M9 strap. The straps therefore run in the margins outside the end rails,
# which are VSS at the bottom and VDD at the top (the core has an odd number of rows). Each
# strap stands 1 um from the pads of the next rail, which is of the other net, and at each M9
# strap of its own net a plug 0.1 um wider than the column joins it to the end rail's pad.
# The far edge of a plug stands 0.5 um from the next pad of its column, as the pads do.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[[ord::get_db] getTech] findLayer M8]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# M8 pads of the grid, one box per stack
proc m8_pads {net_name} {
  set block [ord::get_db_block]
  set m8 [[[ord::get_db] getTech] findLayer M8]
  set pads [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq $m8} {
            lappend shapes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
              [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set key [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        if {[dict exists $pads $key]} {
          lassign [dict get $pads $key] a b c d
          set shape [list [expr {min($a, $x0)}] [expr {min($b, $y0)}] [expr {max($c, $x1)}] [expr {max($d, $y1)}]]
        }
        dict set pads $key $shape
      }
    }
  }
  return [dict values $pads]
}

set core [$block getCoreArea]
set margin [um 0.1]
set clearance [um 1.0]
set width [um 0.15]
set pad_half [um 0.02]
set row_height [um 0.27]
set pads(VDD) [m8_pads VDD]
set pads(VSS) [m8_pads VSS]

# Straps: net, lower and upper edge, the side that faces the core, and the end rail
set bottom [expr {[$core yMin] + $row_height - $pad_half - $clearance}]
set top [expr {[$core yMax] - $row_height + $pad_half + $clearance}]
set straps [list \
  [list VSS [expr {$bottom - $width}] $bottom up [$core yMin]] \
  [list VDD $top [expr {$top + $width}] down [$core yMax]]]

# Pieces of the end rail of a net at one height
proc rail_pieces {net_name y} {
  set pieces {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M2" && ([$box yMin] + [$box yMax]) / 2 == $y} {
        lappend pieces [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $pieces]
}

set drawn 0
foreach strap $straps {
  lassign $strap net y0 y1 side rail
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach piece [rail_pieces $net $rail] {
    lassign $piece x0 x1

    # Plugs to the end rail's pads
    set plugs {}
    foreach pad $pads($net) {
      lassign $pad a b c d
      set gap [expr {$side eq "up" ? $b - $y1 : $y0 - $d}]
      if {$a >= $x0 && $c <= $x1 && $gap < $clearance && $gap > 0} {
        lappend plugs [list [expr {$a - $margin}] [expr {min($b, $y0)}] [expr {$c + $margin}] [expr {max($d, $y1)}]]
      }
    }
    if {[llength $plugs] < 2} {
      continue
    }
    set plugs [lsort -integer -index 0 $plugs]
    set start [lindex $plugs 0 0]
    set end [lindex $plugs end 2]
    foreach pad $pads($other) {
      lassign $pad a b c d
      set gap [expr {$side eq "up" ? $b - $y1 : $y0 - $d}]
      if {$c > $start && $a < $end && $gap < $clearance} {
        error "M8 straps: $other pad at [expr {$a / double($dbu)}] [expr {$b / double($dbu)}] um stands [expr {$gap / double($dbu)}] um from the $net strap"
      }
    }
    odb::dbSBox_create $swire $m8 $start $y0 $end $y1 STRIPE
    foreach plug $plugs {
      odb::dbSBox_create $swire $m8 {*}$plug STRIPE
    }
    puts "M8 straps: $net strap at [expr {$y0 / double($dbu)}] um from [expr {$start / double($dbu)}] to\
      [expr {$end / double($dbu)}] um, [llength $plugs] plugs"
    incr drawn
  }
}
if {$drawn == 0} {
  error "M8 straps: none drawn"
}

# M8 fingers, in a scope of their own
if {[info exists ::env(M8_FINGERS)] && $::env(M8_FINGERS)} {
  apply {{script} {source $script}} [file join [file dirname [info script]] m8_fingers.tcl]
}
