# Before global routing: keep vias off the edge of the delay macros

# The two-port macros draw every signal pin on M4 one track from the end of a supply stripe. A
# via dropped right on such a pin breaks M4 corner and end-of-line spacing to the stripe, and
# the router can't clear it, so M5 is blocked for three tracks along their pin edge and each pin
# is left on M4 first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set band [expr {round(3 * 0.048 * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match "fakeregfile_*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [$box xMax] [$box yMin] [expr {[$box xMax] + $band}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMin] - $band}] [$box yMin] [$box xMin] [$box yMax]
  }
}
