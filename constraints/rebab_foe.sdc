# rebab_foe timing constraints for every mode, in ps and fF

# Mode
# Sign-off sets SIGNOFF_MODE to func or shift. Without it the file gives the mode that synthesis and
# layout use: functional clocks with scan_en left free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "rebab_foe.sdc: unknown mode $mode"
}

# Grade
# GRADE set to fast gives the 1.25 GHz grade: an 800 ps core clock, with the port budgets kept at
# 40% and 45% of the period and the crossings bounded at one core period. Release 1.3 (r13),
# release 3.0 in the compact outline (compact) and release 3.1 on six memories (sixmacro) are
# layouts of the 1.0625 GHz part and take the base's values.
set grade base
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set grade $::env(GRADE)
}
if {$grade eq "fast"} {
    set functional_period 800
    set core_in 320
    set core_out 360
} elseif {$grade in {base r13 compact sixmacro}} {
    set functional_period 941
    set core_in 376
    set core_out 423
} else {
    error "rebab_foe.sdc: unknown grade $grade"
}

if {$mode eq "shift"} {
    set core_period 10000
    set fabric_period 10000
} else {
    set core_period $functional_period
    set fabric_period 4000
}

# Core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan enable
# scan_en selects the scan path of every flop and opens every clock gate. It is held low in the
# functional mode and high in the shift mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have one typical Liberty view only, so their delays take 10% each way. Release
# 3.1 has no 64x64.
set memory_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}
if {$grade eq "sixmacro"} {
    set memory_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}
}
set memories [get_lib_cells $memory_cells]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

if {$mode eq "shift"} {
    set core_in [expr {0.40 * $core_period}]
    set core_out [expr {0.45 * $core_period}]
    set fabric_in [expr {0.40 * $fabric_period}]
    set fabric_out [expr {0.45 * $fabric_period}]
    set scan_in_delay $core_in
    set scan_out_delay $core_out
} else {
    set fabric_in 2000
    set fabric_out 2000
    set scan_in_delay $core_in
    set scan_out_delay $core_out
}

# Monitor stream and return stream
set core_inputs [get_ports {mon_tdata[*] mon_tuser[*] mon_tvalid mon_tlast ret_tready}]
set_input_delay {*}$core -max $core_in $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# NCO words, monitor ready and return stream
set core_outputs [get_ports {mon_tready nco_word[*] nco_valid ret_tdata[*] ret_tvalid ret_tlast}]
set_output_delay {*}$core -max $core_out $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Laser port
set_input_delay {*}$fabric -max $fabric_in [get_ports las_ready]
set_input_delay {*}$fabric -min 0 [get_ports las_ready]
set fabric_outputs [get_ports {las_data[*] las_valid}]
set_output_delay {*}$fabric -max $fabric_out $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Scan ports
# Chains 0 to 6 are clocked by clk and chain 7 by fab_clk. scan_en reaches both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_in_delay $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$fabric -max $scan_in_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $scan_out_delay $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max $scan_out_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Release 3.1's layouts lost 8 to 12 ps of hold at FF on the monitor inputs between global
# routing and sign-off, against about 4 ps elsewhere, and signed off at +5.9 and +6.3 ps with
# the repair margin at 14 and 18 ps (runs s1 and s3). So the layout repairs those inputs as if
# they could change 10 ps before the clock; sign-off's modes keep them at 0.
if {$mode eq "flow" && $grade eq "sixmacro"} {
    set_input_delay {*}$core -min -10 $core_inputs
}

if {$mode eq "flow"} {
    set_input_delay {*}$core -max $scan_in_delay [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_input_delay {*}$fabric -max $scan_in_delay -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
}

# Resets
# rst_n and fab_rst_n are asynchronous and feed only their own two-stage reset synchronizers.
# They are bounded by one functional core period in every mode, and have no hold check.
set crossing_bound $functional_period
set resets [get_ports {rst_n fab_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock-domain crossings
# clk and fab_clk are asynchronous. Every crossing goes through a synchronizer or is held data
# of the laser FIFO, so each path is bounded like the resets and has no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
