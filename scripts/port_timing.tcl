# Worst setup and hold slack at every port, of the routed block or of its timing model alone

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set out_file $::env(PORTS_OUT)
if {$corner ni {SS FF}} {
  error "port_timing: unknown corner $corner"
}
set layout [expr {![info exists ::env(MODEL_LIB)] || $::env(MODEL_LIB) eq ""}]

# Routed block, or the model in a wrapper of one instance
if {$layout} {
  if {![info exists ::env(MACRO_NAMES)] || ![llength $::env(MACRO_NAMES)]} {
    error "port_timing: no memory list, MACRO_NAMES is not set"
  }
  set macros $::env(MACRO_NAMES)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {L R SL} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
} else {
  # The constraints name the kit's buffer as the port driver.
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
  read_liberty $::env(MODEL_LIB)
  set cell [lindex [get_lib_cells -quiet */rebab_foe] 0]
  if {$cell eq ""} {
    error "port_timing: $::env(MODEL_LIB) has no cell rebab_foe"
  }

  # Wrapper with a port for each port of the model
  set names {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set name [$port name]
    lappend names $name
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> index
        lappend indices $index
      }
      $members finish
      set indices [lsort -integer $indices]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
  }
  $iterator finish
  set wrapper [file rootname $out_file].v
  set file [open $wrapper w]
  puts $file "module rebab_foe_wrapper ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  rebab_foe u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design rebab_foe_wrapper
}

# Constraints
# Without a built tree the port budgets count from the clock edge at the port itself.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set file [open $out_file w]
if {$layout} {
  # The register of each clock's port budgets, as the constraints resolved it
  set written [file rootname $out_file].sdc
  write_sdc -no_timestamp $written
  set sdc [open $written]
  set constraints [read $sdc]
  close $sdc
  set references [dict create]
  foreach {- name pin} [regexp -all -inline -line \
      {set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
    dict set references $name $pin
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $references $name]} {
      error "port_timing: no input delay of $name counts from a register"
    }
    set pin [get_pins [dict get $references $name]]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "port_timing: no rising $name arrival at [get_full_name $pin] in '$text'"
    }
    puts $file [join [list reference $name [get_full_name $pin] $early $late] "\t"]
  }
}

# Slack at each port
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  puts $file [join [list port [get_full_name $port] $direction \
    [get_property $port slack_max] [get_property $port slack_min]] "\t"]
}
close $file
