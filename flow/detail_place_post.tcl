# Spare cells fixed where the detailed placer legalised them

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr count
  }
}
if {$count == 0} {
  error "no spare cells to fix"
}
puts "Spares: $count cells fixed"
