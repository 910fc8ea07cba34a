# Release 3.1: release 3.0 with both FFT stage-0 delays in the 128x64 (design plan, section
# Release 3.1)

# Outline, spares and grid
include $(LAYOUT_DIR)/compact.mk

# Delay column
# Release 3.0 sizes the fourth power's strip from its cells, which puts the 128x64 31.806 um into
# the core (its routed DEF, run full13). The M9 supply pins follow the macro columns, so release
# 3.1 keeps the column there.
export DELAY_MACRO_X = 31.806

# Supply pins
# The M9 straps follow the macro columns and stay release 3.0's, except for the VSS strap that
# pdngen adds west of the delay column, which ran down past the 64x64 (flow/m9_keep.tcl).
export POST_PDN_TCL = $(LAYOUT_DIR)/m9_keep.tcl
export M9_STRAP_EXTEND = VSS 19.746 26.96
