# Worst setup and hold path at each corner on the extracted parasitics
foreach corner {slow fast} {
  puts "Corner $corner"
  report_checks -path_delay max -corner $corner -group_path_count 1 -format end
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_tns -max
report_clock_skew
