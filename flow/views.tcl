# Hand-off views of the routed block: VIEW_STEP is layout, slow or fast

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# Physical libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Timing libraries of one corner
# With both corners loaded, the fast model takes the slow clock-to-output, so each corner gets
# a session of its own. The layout step reads the slow one.
set process [dict get {layout SS slow SS fast FF} $step]
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF_FILE)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/final_layers.tcl

# Parasitics
# The platform rules hold one extraction corner, so both timing models share one SPEF.
if {$step eq "layout"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/rebab_foe.spef
}
read_spef $views/rebab_foe.spef

# Functional constraints behind the clock tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func

# Abstract and constraints as the layout reads them
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/rebab_foe.lef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/rebab_foe.sdc
  exit
}

# Constraints without the port drivers
# write_timing_model counts an input's driving cell into every arc from that port, the clock
# port too, so the model is written from a copy without set_driving_cell.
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
