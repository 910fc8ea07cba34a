# Candidates for a function-keeping metal-only change: registers near a spare cluster whose D net
# has one load, with the setup and hold slack at D in one corner. openroad, on a routed DEF and
# sign-off's extracted SPEF of that corner, with the constraints in func mode:
#   GRADE=sixmacro SIGNOFF_MODE=func CORNER=SS MACRO_NAMES="..." DEF_FILE=X.def SPEF_FILE=SS.spef \
#   SDC_FILE=constraints/rebab_foe.sdc OUT=ss.tsv CLUSTERS="02 68.5 18.3 21 121.8 51.7" \
#   openroad -no_init -exit scripts/eco_candidates.tcl
# CLUSTERS lists each cluster's number and centre in um. OUT gets a line a register within 12 um
# of a centre: cluster, distance um, register, cell, D net, its driver, setup and hold slack (ps).

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set macros $::env(MACRO_NAMES)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach vt {L R SL} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version
  }
}
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDefUnits]
set out [open $::env(OUT) w]
foreach {cluster cx cy} $::env(CLUSTERS) {
  foreach inst [$block getInsts] {
    set m [[$inst getMaster] getName]
    if {![string match *DFF* $m] && ![string match SDF* $m]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    lassign [$inst getLocation] x y
    set dx [expr {$x / double($units) - $cx}]
    set dy [expr {$y / double($units) - $cy}]
    set d [expr {sqrt($dx*$dx + $dy*$dy)}]
    if {$d > 12} continue
    set it [$inst findITerm D]
    if {$it eq "NULL"} continue
    set net [$it getNet]
    if {$net eq "NULL"} continue
    set loads 0; set driver ""
    foreach i [$net getITerms] { if {[$i isOutputSignal]} { set driver "[[$i getInst] getName]/[[$i getMTerm] getName]" } else { incr loads } }
    if {$loads != 1 || $driver eq ""} continue
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} continue
    set smax [get_property $pin slack_max]
    set smin [get_property $pin slack_min]
    puts $out [format "%s\t%.1f\t%s\t%s\t%s\t%s\t%s\t%s" $cluster $d $name $m [$net getName] $driver $smax $smin]
  }
}
close $out
