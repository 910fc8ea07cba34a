# Bit-sliced placement of the FFT and accumulator registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
namespace eval slices {}
set ::slices::grid [list $core_x0 $site_width]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Registers of a bus: name = path . base [word]... [bit] $suffix
# Returns {path base words bit} or an empty list.
proc register_fields {name} {
  set name [string map {\\ {} / .} $name]
  if {![regexp {^(.*)\.([A-Za-z_][A-Za-z0-9_]*?)(_reg)?((?:\[\d+\])+)(?:\$.*)?$} $name -> path base - indexes]} {
    return {}
  }
  set numbers [regexp -all -inline {\d+} $indexes]
  return [list $path $base [lrange $numbers 0 end-1] [lindex $numbers end]]
}

proc natural_key {words} {
  set key ""
  foreach word $words {
    append key [format %06d $word]
  }
  return $key
}

# Sliced registers
# A bus belongs to the FFT slices if it is named *_re or *_im under u_fft with bits up to 15,
# and to the accumulator slices if it lies under u_accumulator with bits up to 31. Column c of
# the FFT holds bit c of the I buses for c < 16 and bit c - 16 of the Q buses, column b of the
# accumulator bit b. The sites go to slices.txt for the floorplan check.
set buses [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set fields [register_fields [$inst getName]]
  if {$fields eq ""} {
    continue
  }
  lassign $fields path base words bit
  if {[string match "u_fft.*" $path] && [regexp {_(re|im)$} $base]} {
    set kind fft
  } elseif {$path eq "u_accumulator" || [string match "u_accumulator.*" $path]} {
    set kind accumulator
  } else {
    continue
  }
  dict lappend buses [list $kind $path $base] [list $inst $words $bit]
}

set fft_groups [dict create]
set accumulator_buses {}
dict for {key members} $buses {
  lassign $key kind path base
  set top_bit 0
  foreach member $members {
    set top_bit [expr {max($top_bit, [lindex $member 2])}]
  }
  if {$kind eq "fft" && $top_bit == 15} {
    # Stage and unit from the path: u_stageN, then u_bf1, u_bf2 or the twiddle
    if {![regexp {u_stage(\d+)} $path -> stage]} {
      continue
    }
    if {[string match "*u_bf1*" $path]} {
      set unit 0
    } elseif {[string match "*u_bf2*" $path]} {
      set unit 1
    } else {
      set unit 2
    }
    set component [expr {[string match "*_re" $base] ? 0 : 1}]
    foreach member $members {
      lassign $member inst words bit
      set column [expr {16 * $component + $bit}]
      # Delay words first in index order, then the other registers of the unit by name
      set order [expr {[llength $words] ? 0 : 1}]
      dict lappend fft_groups $stage [list $column "$unit $order [natural_key $words] $base" $inst]
    }
  } elseif {$kind eq "accumulator" && $top_bit == 31} {
    lappend accumulator_buses [list $base $members]
  }
}
if {[dict size $fft_groups] == 0 || [llength $accumulator_buses] == 0} {
  error "slices: no FFT or accumulator registers found by name"
}

# Free sites
# Rows hold taps and endcaps already, and rows are cut around the macros. Each register takes the
# first free site at or east of the one asked for in its row.
set ::slices::occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend ::slices::occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
set ::slices::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::slices::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc snap_up {x} {
  lassign $::slices::grid origin step
  return [expr {$origin + (($x - $origin + $step - 1) / $step) * $step}]
}

proc take_site {x y width} {
  set site_width [lindex $::slices::grid 1]
  if {![dict exists $::slices::rows $y]} {
    error "slices: no row at y = [microns $y]"
  }
  for {set tries 0} {$tries < 40} {incr tries} {
    set fits 0
    foreach span [dict get $::slices::rows $y] {
      lassign $span x0 x1 orient
      if {$x >= $x0 && $x + $width <= $x1} {
        set fits 1
        break
      }
    }
    set clash 0
    if {$fits && [dict exists $::slices::occupied $y]} {
      foreach used [dict get $::slices::occupied $y] {
        lassign $used u0 u1
        if {$x < $u1 && $x + $width > $u0} {
          set clash 1
          set x [snap_up $u1]
          break
        }
      }
    }
    if {$fits && !$clash} {
      dict lappend ::slices::occupied $y [list $x [expr {$x + $width}]]
      return [list $x $orient]
    }
    if {!$fits} {
      set x [expr {$x + $site_width}]
    }
  }
  error "slices: no free site near [microns $x] [microns $y]"
}

set ::slices::map [open $::env(RESULTS_DIR)/slices.txt w]
proc fix_register {inst x y group column} {
  set width [[$inst getMaster] getWidth]
  lassign [take_site $x $y $width] x orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts $::slices::map [format "%s %s %d %.3f %.3f" [$inst getName] $group $column [microns $x] [microns $y]]
}

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

# Region
# West: the pin strip of the delay macros. East: the west bank column, less its halo. North: the
# top row. South: 12 um above the core edge.
set delay_east $core_x0
set bank_west $core_x1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "fakeregfile_*" $master]} {
    set delay_east [expr {max($delay_east, [[$inst getBBox] xMax])}]
  } elseif {$master eq "fakeram_256x64"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set strip [expr {round($::env(MACRO_PIN_STRIP) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set region_x0 [expr {$delay_east + $strip + $site_width}]
set region_x1 [expr {$bank_west - $halo - $site_width}]
set region_y1 [expr {$core_y1 - $row_height}]
set region_y0 [expr {$core_y0 + round($::env(SLICE_BOTTOM_MARGIN) * $dbu)}]

# Accumulator columns
# One register wide, as close as the flops allow, against the east end of the region and
# centred on the line between the two bank rows.
set flop_width 0
foreach bus $accumulator_buses {
  foreach member [lindex $bus 1] {
    set flop_width [expr {max($flop_width, [[[lindex $member 0] getMaster] getWidth])}]
  }
}
set accumulator_pitch [expr {(($flop_width + $site_width - 1) / $site_width + 1) * $site_width}]

# A tap in a row pushes the registers east of it by up to a flop and a tap, and a row can hold
# two taps in this span, so the block leaves that much room at its east end.
set tap_width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match "TAPCELL*" [[$inst getMaster] getName]]} {
    set tap_width [expr {max($tap_width, [[$inst getMaster] getWidth])}]
  }
}
set slack [expr {2 * ($accumulator_pitch + $tap_width)}]
set accumulator_x0 [snap [expr {$region_x1 - 32 * $accumulator_pitch - $slack}] $core_x0 $site_width]
set rows [llength $accumulator_buses]
set bank_seam $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set bank_seam [expr {max($bank_seam, [[$inst getBBox] yMin])}]
  }
}
set accumulator_y1 [snap [expr {$bank_seam + $rows * $row_height / 2}] $core_y0 $row_height]
set row_index 0
foreach bus [lsort -index 0 $accumulator_buses] {
  set y [expr {$accumulator_y1 - ($row_index + 1) * $row_height}]
  foreach member [lsort -integer -index 2 [lindex $bus 1]] {
    lassign $member inst words bit
    fix_register $inst [expr {$accumulator_x0 + $bit * $accumulator_pitch}] $y accumulator $bit
  }
  incr row_index
}

# FFT columns
set fft_x1 [expr {$accumulator_x0 - 2 * $site_width}]
set fft_pitch [expr {(($fft_x1 - $region_x0) / 32 / $site_width) * $site_width}]
if {$fft_pitch < $accumulator_pitch} {
  error "slices: FFT columns of [microns $fft_pitch] um are narrower than a flop"
}

# Stage bands
# Each FFT column stacks the stages from north to south. A stage's registers sit at the top of
# a band whose height follows the stage's cell area, so its twiddle logic fills the rows below.
# The registers are fixed here, before global placement and repair.
set stage_area [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_fft[./]u_stage(\d+)\.} [$inst getName] -> stage]} {
    set master [$inst getMaster]
    dict incr stage_area $stage [expr {[$master getWidth] * [$master getHeight] / 1000}]
  }
}
set total_area 0
foreach stage [dict keys $fft_groups] {
  incr total_area [dict get $stage_area $stage]
}
set band_top $region_y1
foreach stage [lsort -integer [dict keys $fft_groups]] {
  set band_rows [expr {($region_y1 - $region_y0) / $row_height * [dict get $stage_area $stage] / $total_area}]
  set registers [lsort -index 1 [dict get $fft_groups $stage]]
  set by_column [dict create]
  foreach register $registers {
    dict lappend by_column [lindex $register 0] $register
  }
  set depth 0
  dict for {column members} $by_column {
    set depth [expr {max($depth, [llength $members])}]
  }
  set per_row [expr {$depth > $band_rows * 7 / 10 ? 2 : 1}]
  foreach column [lsort -integer [dict keys $by_column]] {
    set members [dict get $by_column $column]
    set x [snap [expr {$region_x0 + $column * $fft_pitch}] $core_x0 $site_width]
    set index 0
    foreach register $members {
      set inst [lindex $register 2]
      set y [expr {$band_top - ($index / $per_row + 1) * $row_height}]
      set offset [expr {($index % $per_row) * $accumulator_pitch}]
      fix_register $inst [expr {$x + $offset}] $y "fft$stage" $column
      incr index
    }
  }
  set band_top [expr {$band_top - $band_rows * $row_height}]
}
close $::slices::map
puts "Slices: FFT columns every [microns $fft_pitch] um from [microns $region_x0], accumulator columns every [microns $accumulator_pitch] um from [microns $accumulator_x0]"
