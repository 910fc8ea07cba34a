# Checks on the placed design: legal placement, connected supplies, constrained endpoints

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(MACRO_NAMES)] || ![llength $::env(MACRO_NAMES)]} {
  error "placed_check: no memory list, MACRO_NAMES is not set"
}
foreach vt {L R SL} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)

# Placement and supplies
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
}

# Endpoints
# The first stages of the reset synchronizers are timed by set_max_delay from rst_n and
# fab_rst_n alone, which check_setup counts as unconstrained, so those two are let through.
# The way back to the port may pass buffers and inverters, the kit's hold buffers (HB) among
# them, since release 1.3's placement may use one as the reset input's buffer.
proc from_reset_port {pin_name} {
  if {[llength [get_ports -quiet $pin_name]]} {
    return 0
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  for {set depth 0} {$depth < 8} {incr depth} {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [expr {[get_name [lindex $ports 0]] in {rst_n fab_rst_n}}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return 0
}

set report $::env(CHECK_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} {
    continue
  }
  if {![from_reset_port $pin]} {
    lappend unconstrained $pin
  }
}
close $file
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
puts "Placed design: placement legal, VDD and VSS connected, every endpoint constrained"
