# Power grid: M1 and M2 rails, M9 straps, M9 as block pins, and a grid of its own for each macro
# (flow/m8_straps.tcl adds the M8 straps afterwards)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# Strap positions
# Straps of the two nets alternate at most 15 um apart, so each net has one every 30 um. At 40 um
# the routed layout of run route3 drew 67 mW in sign-off's power check, 48 mW of it in the
# memories, and its worst VDD rail dropped 2.9% (20.6 mV) in the densest FFT rows, against the
# 3% limit. The drop of a rail fed at both ends grows with the square of the span, so 30 um takes
# that rail to about 1.7%.
#
# Each macro takes its current through the via stacks where its M4 supply stripes cross the
# straps above it, so every macro column is covered by narrow straps of alternating nets, 0.9 um
# wide and 2 um apart. With one strap of each net over a delay macro, that macro dropped 2.8%
# with full via arrays (run route6) and 3.2% with five columns (run route7). The rails end at
# a column, and in run route3 a VSS rail fed from one end only dropped 7.4% beside the delay
# macros. So the straps between two columns are spread over that stretch of rails with a strap
# of each net at both of its ends. A stretch stops short of a column by the clearance, and by
# the pin strip on the column's pin side. pdngen adds a strap of its own where a rail piece
# between macros is left without one.
set strap_width 1.6
set strap_pitch 30.0
set macro_strap_width 0.9
set macro_strap_pitch 2.0
set clearance 1.0
set strip $::env(MACRO_PIN_STRIP)
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column [list [expr {[$box xMin] / double($dbu) - $core_x0}] [expr {[$box xMax] / double($dbu) - $core_x0}] \
      [expr {[$inst getOrient] eq "MY"}]]
    if {$column ni $columns} {
      lappend columns $column
    }
  }
}

set straps {}
set zones {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column x0 x1 pins_east
  set count [expr {2 * int((($x1 - $x0 - $macro_strap_width) / $macro_strap_pitch + 1) / 2)}]
  set first [expr {($x0 + $x1 - ($count - 1) * $macro_strap_pitch - $macro_strap_width) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lappend straps [list [expr {$i % 2 ? "VSS" : "VDD"}] [expr {$first + $i * $macro_strap_pitch}] $macro_strap_width]
  }
  lappend zones [list [expr {$x0 - $clearance - ($pins_east ? 0 : $strip)}] [expr {$x1 + $clearance + ($pins_east ? $strip : 0)}]]
}

# Stretches of rails between the columns
set stretches {}
set start 0.0
foreach zone [lsort -real -index 0 $zones] {
  lassign $zone z0 z1
  if {$z0 > $start} {
    lappend stretches [list $start [expr {min($z0, $core_width)}]]
  }
  set start [expr {max($start, $z1)}]
}
if {$start < $core_width} {
  lappend stretches [list $start $core_width]
}

# pdngen drops a strap without a message when it stands 1 or 2 um from a strap of the other
# net, and keeps it at 4 um. Each end of a stretch gets a strap pair 4 um apart, and the
# straps between the pairs are spread evenly.
set strap_gap 4.0
set pair [expr {$strap_width + $strap_gap}]
foreach stretch $stretches {
  lassign $stretch a b
  set last [expr {$b - $strap_width}]
  if {$last - $a < $pair} {
    continue
  }
  set places [list $a]
  if {$last - $a >= 3 * $pair} {
    set inner [expr {$last - $a - 2 * $pair}]
    set count [expr {max(2, int(ceil($inner / ($strap_pitch / 2))) + 1)}]
    for {set i 0} {$i < $count} {incr i} {
      lappend places [expr {$a + $pair + $inner * $i / ($count - 1)}]
    }
  }
  lappend places $last
  set i 0
  foreach x $places {
    lappend straps [list [expr {$i % 2 ? "VSS" : "VDD"}] $x $strap_width]
    incr i
  }
}

# Channels between two macro columns whose pin strips meet hold no stretch, but their rails
# still need straps. Left to itself, pdngen put its own pair there 0.54 um apart, below the
# deck's spacing for long M9 edges, so each such channel gets a strap pair 4 um apart.
set halo $::env(MACRO_HALO)
set ordered [lsort -real -index 0 $columns]
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set a [expr {[lindex $ordered [expr {$i - 1}] 1] + $halo}]
  set b [expr {[lindex $ordered $i 0] - $halo}]
  set covered 0
  foreach stretch $stretches {
    if {[lindex $stretch 0] < $b && [lindex $stretch 1] > $a} {
      set covered 1
    }
  }
  if {!$covered && $b - $a >= 2 * $macro_strap_width + $strap_gap} {
    set middle [expr {($a + $b) / 2}]
    lappend straps [list VDD [expr {$middle - $strap_gap / 2 - $macro_strap_width}] $macro_strap_width]
    lappend straps [list VSS [expr {$middle + $strap_gap / 2}] $macro_strap_width]
  }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps above are placed by their west edges, and pdngen takes an offset as the centre line
foreach strap [lsort -real -index 1 $straps] {
  lassign $strap net x width
  add_pdn_stripe -grid core -layer M9 -width $width -pitch $core_width -offset [expr {$x + $width / 2}] \
    -nets $net -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}

# The deck allows an M7 shape at most 640 nm wide across its direction, and a via stack that
# fills a 1.6 um strap leaves pads of 1.5 um on M3 to M8, so a stack has at most six columns of
# cuts, 0.6 um wide. Five columns (run route7) made the M5 pads 0.48 um, an even multiple of
# the 24 nm minimum width, which the deck refuses too.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 6

# Macro grids
# The core straps run on over the macros, and each macro joins its M4 supply stripes to the
# straps above it.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114 -max_columns 6
