# Clock insertion delay and skew of a layout with a built tree, at the SS and FF corners
# openroad -exit -no_init scripts/clock_report.tcl, with CLOCK_DEF, CLOCK_REPORT and optionally
# CLOCK_SPEF set; without a SPEF a routed DEF is extracted and a placed one estimated.
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(MACRO_NAMES)] || ![llength $::env(MACRO_NAMES)]} {
  error "clock_report: no memory list, MACRO_NAMES is not set"
}
set macro_names $::env(MACRO_NAMES)
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
if {![file readable $def_file]} {
  error "clock_report: $def_file is missing"
}

# Libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach memory $macro_names {
  read_lef $platform/lef/$memory.lef
}

define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version
    }
  }
  # The memories have a typical view only, so both corners take it
  foreach memory $macro_names {
    read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
  }
}

# Design and constraints
read_def $def_file
set ::env(SIGNOFF_MODE) func
read_sdc constraints/rebab_foe.sdc
set block [ord::get_db_block]

# A tree is built when the clock port drives a root buffer rather than the registers
foreach clock {clk fab_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [expr {[llength [$net getITerms]]}]
  if {$loads > 16} {
    error "clock_report: $clock drives $loads pins straight from its port, so no clock tree is built"
  }
}

# Parasitics
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Arrivals are nominal: the OCV derates of the constraints are taken off, so that the spread
# between sinks is the tree's own.
set_propagated_clock [all_clocks]
unset_timing_derate

# Latest arrival of the rising clock edge at a pin, in ps
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock_report: no rising arrival at [get_full_name $pin] in '$text'"
  }
  return $late
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match "SDF*" $master]} {
      lappend pins [get_pins [get_full_name $cell]/CLK]
    }
  }
  return $pins
}

# Sink groups: every register of a clock, the memories' clock pins, and the registers that
# take or drive each interface's ports
set groups {}
foreach clock {clk fab_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }
  dict set groups "$clock registers" [list $clock $flops]
  if {[llength $macros]} {
    dict set groups "$clock memories" [list $clock $macros]
  }
}
if {![dict exists $groups "clk memories"]} {
  error "clock_report: no memory clock pin is on clk"
}

set interfaces {
  monitor clk {mon_tdata[*] mon_tuser[*] mon_tvalid mon_tlast} {mon_tready}
  nco clk {} {nco_word[*] nco_valid}
  return clk {ret_tready} {ret_tdata[*] ret_tvalid ret_tlast}
  laser fab_clk {las_ready} {las_data[*] las_valid}
}
set all_port_pins {}
foreach {name clock inputs outputs} $interfaces {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from [get_ports $inputs] -endpoints_only -flat -only_cells]
  }
  lappend cells {*}[get_fanin -to [get_ports $outputs] -startpoints_only -flat -only_cells]
  set pins [lsort -unique [clock_pins_of $cells]]
  if {![llength $pins]} {
    error "clock_report: no port registers found for the $name interface"
  }
  dict set groups "$name port registers" [list $clock $pins]
  if {$clock eq "clk"} {
    lappend all_port_pins {*}$pins
  }
}
dict set groups "clk port registers" [list clk [lsort -unique $all_port_pins]]

# Report
set out [open $report_file w]
puts $out "# Clock insertion delay and skew of $def_file"
puts $out "# parasitics $parasitics; nominal delays without OCV; arrivals of the rising edge in ps"
puts $out [format "%-26s %-7s %-6s %6s %9s %9s %9s %7s" group clock corner sinks min mean max skew]
foreach corner {ss ff} {
  dict for {group entry} $groups {
    lassign $entry clock pins
    if {![llength $pins]} {
      error "clock_report: the group '$group' has no sinks"
    }
    set arrivals [lmap pin $pins {rise_arrival $pin $corner}]
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%-26s %-7s %-6s %6d %9.1f %9.1f %9.1f %7.1f" \
      $group $clock $corner [llength $pins] $low $mean $high [expr {$high - $low}]]
    puts $out $line
    puts $line
  }
}
close $out
puts "clock_report: written to $report_file"
