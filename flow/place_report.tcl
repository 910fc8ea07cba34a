# Figures of the placed design at the slow corner: area, slack and a global-route estimate

set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(MACRO_NAMES)] || ![llength $::env(MACRO_NAMES)]} {
  error "place_report: no memory list, MACRO_NAMES is not set"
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
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Area
report_design_area
report_cell_usage

# Setup at the slow corner, ideal clocks, placement parasitics
estimate_parasitics -placement
report_wns
report_tns
report_checks -path_delay max -group_path_count 3

# Every core-clock endpoint within 200 ps of failing, for the slack count by unit
report_checks -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 \
  -format end -slack_max 200 > $::env(CHECK_DIR)/endpoints.txt

# Global-route estimate
global_route -allow_congestion -congestion_report_file $::env(CHECK_DIR)/congestion.rpt
