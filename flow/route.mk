# rebab_foe on ASAP7, settings from the clock tree to the final layout

# Clock tree
# One tree from the clk pin, gated branches balanced into it, of BUFx12 and smaller LVT buffers.
# The skew bound keeps the port registers inside the port-skew window.
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
	-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# Repair after the tree
# The flow's own repair runs before the constraints see the tree, so it is skipped and the
# hook reads them again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_DIR)/cts_repair.tcl
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/rebab_foe.sdc

# Margins
# Repair aims 45 ps past setup, which swaps the FFT twiddle multipliers' carry chains to faster
# flavours, and 18 ps past hold, since hold at FF lost 4 to 6 ps between global and detailed
# routing on the scan hops from ungated to gated leaves and the memory inputs.
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 18

# The 1.25 GHz grade's hold margin comes from its own first routed layout (run fast1), where the
# worst hold at FF fell 2.3 ps from global to detailed routing. The base lost 4 to 6 ps there, so
# the grade's 8 ps target plus the larger shift of 6 ps makes 14 ps.
ifeq ($(GRADE),fast)
export HOLD_SLACK_MARGIN = 14
endif

# Release 1.3 gives back the slack that sign-off doesn't need. Release 1.2's layout read hold at
# FF 18.0 ps at global route, 15.7 ps in the final report and 14.1 ps at sign-off (run full11), so
# the +8 ps target plus that 3.9 ps and 2 ps for the spread between layouts makes 14 ps. Setup
# signed off 15 ps past global route on release 1.3's first layout (run r13b), so an aim of 10 ps
# leaves 5 ps over the +20 ps target for layouts that gain less. Release 3.0 in the compact
# outline starts from release 1.3's margins (design plan, section The compact outline), and
# release 3.1 from release 3.0's.
ifneq ($(filter $(GRADE),r13 compact sixmacro),)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 14
endif

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route_prepare.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_timing.tcl
