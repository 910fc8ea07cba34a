# Spare cell clusters for metal-only changes

namespace eval spares {}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cluster contents
# Twenty cells a cluster, LVT like the design's fastest gates. Every input is tied to the
# cluster's own tie-low cell, and every output is left open.
set cluster_cells {
  dff SDFHx1_ASAP7_75t_L 2
  xor2 XOR2x2_ASAP7_75t_L 1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  and2 AND2x2_ASAP7_75t_L 2
  or2 OR2x2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 3
  inv INVx1_ASAP7_75t_L 3
  tielo TIELOx1_ASAP7_75t_L 1
}
set ::spares::row_width 2.9
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set ::spares::cluster_height [expr {4 * $row_height}]

# Keep-outs
# No cluster may touch a macro, its halo or the pin strip in front of it, nor the bands of
# fixed slice registers (each unit's and stage's bounding box, widened by 1 um).
set ::spares::keepouts {}
set macro_margin [expr {$::env(MACRO_HALO) + $::env(MACRO_PIN_STRIP)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spares::keepouts [list \
      [expr {[microns [$box xMin]] - $macro_margin}] [expr {[microns [$box yMin]] - $macro_margin}] \
      [expr {[microns [$box xMax]] + $macro_margin}] [expr {[microns [$box yMax]] + $macro_margin}]]
  }
}
set bands [dict create]
set sites [open $::env(RESULTS_DIR)/slices.txt]
foreach line [split [read $sites] "\n"] {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line - group - x y
  if {[dict exists $bands $group]} {
    lassign [dict get $bands $group] x0 y0 x1 y1
    dict set bands $group [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
      [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    dict set bands $group [list $x $y $x $y]
  }
}
close $sites
dict for {group box} $bands {
  lassign $box x0 y0 x1 y1
  lappend ::spares::keepouts [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 2.5}] [expr {$y1 + $row_height + 1}]]
}

set ::spares::core_x0 [expr {[microns [$core xMin]] + 0.5}]
set ::spares::core_y0 [expr {[microns [$core yMin]] + 0.5}]
set ::spares::core_x1 [expr {[microns [$core xMax]] - 0.5}]
set ::spares::core_y1 [expr {[microns [$core yMax]] - 0.5}]

# A cluster centred at x y is free if its footprint, with 1 um on either side for the detailed
# placer, lies in the core and off every keep-out and every cluster placed so far.
set ::spares::clusters {}
proc cluster_free {x y} {
  set x0 [expr {$x - $::spares::row_width / 2 - 1}]
  set x1 [expr {$x + $::spares::row_width / 2 + 1}]
  set y0 [expr {$y - $::spares::cluster_height / 2}]
  set y1 [expr {$y + $::spares::cluster_height / 2}]
  if {$x0 < $::spares::core_x0 || $x1 > $::spares::core_x1 || $y0 < $::spares::core_y0 || $y1 > $::spares::core_y1} {
    return 0
  }
  foreach box $::spares::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  foreach cluster $::spares::clusters {
    lassign $cluster - cx cy
    if {abs($cx - $x) < 6 && abs($cy - $y) < 6} {
      return 0
    }
  }
  return 1
}

# Nearest free centre within 12 um, searched on a 0.5 um raster
proc free_spot {x y} {
  set best ""
  set best_distance 1e9
  for {set dx -12.0} {$dx <= 12.0} {set dx [expr {$dx + 0.5}]} {
    for {set dy -12.0} {$dy <= 12.0} {set dy [expr {$dy + 0.5}]} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance < $best_distance && $distance <= 12.0 && [cluster_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cluster sites
# A grid of 8 columns and 3 rows over the core (28 by 29.8 um in the 5:2 outline), each point
# moved to the nearest free spot. Points that land in the memories are dropped. Then one more
# cluster at the centre of each unit where late fixes are most likely. An outline with less
# room between the memories takes a finer grid from SPARE_GRID (columns and rows).
set columns 8
set rows 3
if {[info exists ::env(SPARE_GRID)]} {
  lassign $::env(SPARE_GRID) columns rows
}
set pitch_x [expr {($::spares::core_x1 - $::spares::core_x0) / $columns}]
set pitch_y [expr {($::spares::core_y1 - $::spares::core_y0) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$::spares::core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$::spares::core_y0 + ($row + 0.5) * $pitch_y}]
    set spot [free_spot $x $y]
    if {$spot eq ""} {
      puts [format "Spares: no free spot near grid point %.1f %.1f" $x $y]
      continue
    }
    lappend ::spares::clusters [list grid {*}$spot]
  }
}

set units {u_fit u_peak u_registers u_laser_bridge u_capture.u_sequencer}
foreach unit $units {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] == 0} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [microns [$box xMin]]}]
      set sum_y [expr {$sum_y + [microns [$box yMin]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells of $unit"
  }
  set spot [free_spot [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {$spot eq ""} {
    error "spares: no free spot near $unit"
  }
  lappend ::spares::clusters [list $unit {*}$spot]
}

# Instances
# Cells are laid out in rows of at most 2.9 um around the centre and left to the detailed
# placer, which legalises them once. The hook after detailed placement fixes them there.
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set site_height [$site getHeight]
set spare_count 0
set index 0
foreach cluster $::spares::clusters {
  lassign $cluster unit center_x center_y
  set prefix [format "spare_%02d" $index]
  set tie_net [odb::dbNet_create $block "${prefix}_low"]

  set placed {}
  foreach {function master_name count} $cluster_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "${prefix}_${function}_$n"]
      lappend placed $inst
      if {$function eq "tielo"} {
        [$inst findITerm L] connect $tie_net
      }
    }
  }
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }

  set x [expr {$center_x - $::spares::row_width / 2}]
  set y [expr {$center_y - $::spares::cluster_height / 2}]
  set row_y [expr {round(($y * $dbu - [$core yMin]) / $site_height) * $site_height + [$core yMin]}]
  set cursor [expr {round(($x * $dbu - [$core xMin]) / $site_width) * $site_width + [$core xMin]}]
  set line_start $cursor
  foreach inst $placed {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width - $line_start > $::spares::row_width * $dbu} {
      set cursor $line_start
      incr row_y $site_height
    }
    if {[dict exists $rows_by_y $row_y]} {
      $inst setOrient [dict get $rows_by_y $row_y]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    if {![string match "*_dff_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr cursor $width
    incr spare_count
  }
  puts [format "Spares: cluster %s (%s) at %.1f %.1f" $prefix $unit $center_x $center_y]
  incr index
}
global_connect
puts "Spares: $spare_count cells in $index clusters"
