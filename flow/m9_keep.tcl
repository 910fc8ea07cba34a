# Release 3.1: the M8 straps, then the M9 supply pins held to release 3.0's

source [file join [file dirname [info script]] m8_straps.tcl]

# pdngen adds a VSS strap of its own west of the delay column, over the rail pieces between the
# capture ring and the delay macros. In release 3.0 it runs down past the 64x64, which release 3.1
# doesn't have, so here it would stop at the 128x64. The strap is one of the chip's supply pins,
# so we draw it down to release 3.0's end again, in the wire and in the pin.
lassign $::env(M9_STRAP_EXTEND) net_name strap_x strap_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[[ord::get_db] getTech] findLayer M9]
set net [$block findNet $net_name]
set x0 [expr {round($strap_x * $dbu)}]
set y0 [expr {round($strap_y * $dbu)}]

set wires 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box xMin] == $x0 && [$box yMin] > $y0} {
      set shape [list [$box xMin] $y0 [$box xMax] [$box yMax]]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m9 {*}$shape $type
      incr wires
    }
  }
}

# The pin's boxes can't be changed one by one, so the pin is drawn again with the one box longer
set pins 0
set bterm [$block findBTerm $net_name]
foreach bpin [$bterm getBPins] {
  set boxes {}
  set longer 0
  foreach box [$bpin getBoxes] {
    set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box getTechLayer] eq $m9 && [$box xMin] == $x0 && [$box yMin] > $y0} {
      lset shape 2 $y0
      set longer 1
    }
    lappend boxes $shape
  }
  if {$longer} {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $boxes {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus $status
    incr pins
  }
}
if {$wires != 1 || $pins != 1} {
  error "m9_keep: expected one $net_name strap on M9 at x = $strap_x um ending above $strap_y um,\
found $wires in the wires and $pins in the pins"
}
puts "M9 $net_name strap at x = $strap_x um drawn down to y = $strap_y um"
