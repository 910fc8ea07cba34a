# Release 3.1: release 3.0 with both FFT stage-0 delays in the 128x64 (design plan, section
# Release 3.1)

# Outline, spares and grid
include $(LAYOUT_DIR)/compact.mk

# Delay column
# Release 3.0 sizes the fourth power's strip from its cells, which puts the 128x64 31.806 um into
# the core (its routed DEF, run full13). The M9 supply pins follow the macro columns, so release
# 3.1 keeps the column there.
export DELAY_MACRO_X = 31.806
