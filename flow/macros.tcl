# Macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}
# The part's memories: four banks, one of every other master
foreach master $::env(MACRO_NAMES) {
  set count [expr {$master eq "fakeram_256x64" ? 4 : 1}]
  if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
    error "expected $count instances of $master"
  }
}
foreach master [dict keys $macros] {
  if {$master ni $::env(MACRO_NAMES)} {
    error "$master is not among the part's memories"
  }
}

# Site grid, from the core's west edge
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
proc on_sites {x} {
  upvar site site
  return [expr {round($x / $site) * $site}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Coordinates below are from the core's south-west corner. place_macro puts the pins on the M4
# tracks, which can move a macro up by part of a track; a macro that then crosses its top limit
# (the core edge or the macro above it) goes down one track at a time.
proc put_macro {inst x y orientation top} {
  upvar core_x0 core_x0 core_y0 core_y0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set track 0.048
  for {set step 0} {$step < 4} {incr step} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orientation -allow_overlap \
      -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y - $step * $track}]]
    if {[[$inst getBBox] yMax] / double($dbu) <= $core_y0 + $top + 1e-6} {
      break
    }
  }
  if {$step == 4} {
    error "[$inst getName] can't be placed under y = $top"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Macro %-45s %-4s at %7.3f %7.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu) - $core_x0}] [expr {[$box yMin] / double($dbu) - $core_y0}]]
  return [expr {[$box yMin] / double($dbu) - $core_y0}]
}

# Bank index
# The four bank instances differ in exactly one number of their names (u_bank[2], bank_2, ...),
# which is the bank index.
set banks [dict get $macros fakeram_256x64]
set numbers {}
foreach inst $banks {
  lappend numbers [regexp -all -inline {\d+} [$inst getName]]
}
set bank_of [dict create]
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
  set values {}
  foreach list $numbers {
    lappend values [lindex $list $field]
  }
  if {[lsort -integer $values] eq {0 1 2 3}} {
    foreach inst $banks value $values {
      dict set bank_of $value $inst
    }
    break
  }
}
if {[dict size $bank_of] != 4} {
  error "no bank index 0 to 3 found in the names of the fakeram_256x64 instances"
}

# Capture ring
# Its pins face east toward the fourth power. In a core of 90 um or more it hangs from the north
# edge 18 um from the west edge, with the monitor input registers in the channel below. In a
# lower core that channel is too thin, so it sits in the south-west corner and the input
# registers go east of it.
set capture [dict get $macros fakeram_256x128]
lassign [macro_size $capture] capture_width capture_height
if {$core_height >= 90.0} {
  set capture_x [on_sites 18.0]
  set capture_y [expr {$core_height - $capture_height}]
} else {
  set capture_x 0.0
  set capture_y 0.0
}
put_macro $capture $capture_x $capture_y MY $core_height
set capture_east [expr {$capture_x + $capture_width}]

# In the corner the ring stands against the west pins, so those beside it move up from M4 to
# M6, above its M1 to M4 obstruction, at the same place.
if {$capture_x == 0.0} {
  set box [$capture getBBox]
  set moves {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set pin_box [$bpin getBBox]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[$pin_box xMax] < [$core xMin] && $y > [$box yMin] - $dbu && $y < [$box yMax] + $dbu} {
        lappend moves [list [$bterm getName] [expr {[$pin_box xMin] / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
  }
  foreach move $moves {
    lassign $move name x y
    place_pin -pin_name $name -layer M6 -pin_size {0.2 0.032} -force_to_die_boundary -location [list $x $y]
  }
}

# Delay macros
# The fourth power sits between the capture pins and the delay macros. Its strip is sized from
# its own cell area at 55% density, so the delay macros face the first FFT stage.
set fourth_power_area 0.0
foreach inst [$block getInsts] {
  if {[string match "u_fourth_power*" [$inst getName]]} {
    set master [$inst getMaster]
    set fourth_power_area [expr {$fourth_power_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set fourth_power_width [expr {max(8.0, $fourth_power_area / (0.55 * $core_height))}]
set strip $::env(MACRO_PIN_STRIP)
set delay_x [on_sites [expr {$capture_east + $strip + $fourth_power_width}]]

# The 1.25 GHz grade keeps the base's macro places, which the chip's M9 supply pins follow. Its
# added pipeline registers would widen the strip, so the grade gives the column's place instead.
if {[info exists ::env(DELAY_MACRO_X)]} {
  set delay_x $::env(DELAY_MACRO_X)
}
set delay_128 [dict get $macros fakeregfile_128x64]
lassign [macro_size $delay_128] delay_width delay_128_height
set delay_128_y [put_macro $delay_128 $delay_x [expr {$core_height - $delay_128_height}] MY $core_height]

# Release 3.1 keeps both delays in the 128x64 and has no 64x64
if {[dict exists $macros fakeregfile_64x64]} {
  set delay_64 [dict get $macros fakeregfile_64x64]
  lassign [macro_size $delay_64] - delay_64_height
  put_macro $delay_64 $delay_x [expr {$delay_128_y - $delay_64_height}] MY $delay_128_y
}

# Accumulator banks
# Two columns against the east edge, pins facing each other across the channel: banks 0 and 2
# in MY on the west, banks 1 and 3 in R0 on the east, banks 0 and 1 flush with the north edge.
set channel 10.0
lassign [macro_size [dict get $bank_of 0]] bank_width bank_height
set east_x [expr {$core_width - $bank_width}]
set west_x [on_sites [expr {$east_x - $channel - $bank_width}]]
set north_y [put_macro [dict get $bank_of 0] $west_x [expr {$core_height - $bank_height}] MY $core_height]
put_macro [dict get $bank_of 1] $east_x $north_y R0 $core_height

# The lowest read-data pin of banks 0 and 1 lies one track above their bottom edge, and the via
# onto it reaches past that edge, so banks 2 and 3 stand four M4 tracks lower than abutting.
set bank_gap [expr {4 * 0.048}]
set south_top [expr {$north_y - $bank_gap}]
put_macro [dict get $bank_of 2] $west_x [expr {$south_top - $bank_height}] MY $south_top
put_macro [dict get $bank_of 3] $east_x [expr {$south_top - $bank_height}] R0 $south_top

# Pin strips
# Global placement leaves the rows in front of each pin edge empty, so that pin access and the
# hold buffers of the macro inputs find room later. The blockage is soft because taps and
# endcaps stand in it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set region [list $x1 $y0 [expr {$x1 + $strip}] $y1]
  } else {
    set region [list [expr {$x0 - $strip}] $y0 $x0 $y1]
  }
  create_blockage -region $region -soft
}
