# After global placement: scan chains, then spare cells

set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
