# Hand-off views of the routed block: VIEW_STEP is parasitics, func, shift, func_fast,
# shift_fast, slow or fast

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
if {![info exists ::env(MACRO_NAMES)] || ![llength $::env(MACRO_NAMES)]} {
  error "views.tcl: no memory list, MACRO_NAMES is not set"
}
set macros $::env(MACRO_NAMES)
if {$step ni {parasitics func shift func_fast shift_fast slow fast}} {
  error "views.tcl: unknown step $step"
}

# Physical libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Parasitics
# The technology LEF gives the cuts no resistance, so each via layer takes the platform's value
# (kilohm in its RC script, ohm in the database) before the routed DEF is extracted. The
# platform's rules hold one extraction corner, so both timing models share one SPEF.
if {$step eq "parasitics"} {
  read_def $::env(DEF_FILE)
  set rc_script [open $platform/setRC.tcl]
  set vias 0
  foreach line [split [read $rc_script] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
      incr vias
    }
  }
  close $rc_script
  if {$vias == 0} {
    error "views.tcl: no via resistance in $platform/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/rebab_foe.spef
  exit
}

# Timing libraries of one corner
# With both corners loaded, the fast model takes the slow clock-to-output, so each model gets a
# session of its own. The abstract is written at the slow corner, and the constraints at each,
# since the register at the mean clock arrival that the budgets count from differs by corner.
set process [dict get {func SS shift SS func_fast FF shift_fast FF slow SS fast FF} $step]
foreach vt {L R SL} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$version
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF_FILE)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/final_layers.tcl
read_spef $views/rebab_foe.spef
set ::clock_tree_built 1

# Abstract, and the constraints of each mode as the layout reads them
# The port budgets come out with their reference register resolved, so the files need no
# helper script.
if {$step in {func shift func_fast shift_fast}} {
  if {$step eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/rebab_foe.lef
  }
  set ::env(SIGNOFF_MODE) [lindex [split $step _] 0]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/rebab_foe_$step.sdc
  exit
}

# Constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from that port, the clock
# port too, so the model is written from a copy without set_driving_cell.
set ::env(SIGNOFF_MODE) func
set source [open $::env(SDC_FILE)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
  error "views.tcl: expected one set_driving_cell line in $::env(SDC_FILE)"
}
set model_sdc $views/rebab_foe_$step.model.sdc
set copy [open $model_sdc w]
puts -nonewline $copy [join $kept "\n"]
close $copy
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Timing model
# The clock insertion delay of the tree goes into the arcs, and no source latency on top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rebab_foe_$step -cell_name rebab_foe $views/rebab_foe_$step.lib
