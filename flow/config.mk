# rebab_foe on ASAP7, layout settings by stage of the flow

LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(LAYOUT_DIR)))

export DESIGN_NAME = rebab_foe
export PLATFORM = asap7

# Netlist and constraints
# The netlist comes from synthesis; the flow mode of the constraints leaves scan_en free so
# that the shift paths get hold repair too.
export SDC_FILE = $(PROJECT_DIR)/constraints/rebab_foe.sdc
export VERILOG_FILES =

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
include $(LAYOUT_DIR)/memories.mk
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Outline
# Core 224.10 x 89.64 um (5:2, long side south). Synthesis gives 5,561 um2 of cells, the scan
# swap adds 565 um2 (0.27 um on each of 7,755 flops) and the macros take 4,728 um2, so 54%
# asks for 20,100 um2. A 5:2 core of k row pairs is 1.35k by 0.54k um, which keeps it on the
# 0.054 um site and 0.27 um row grid, and k = 166 gives 54.0%. The die adds 1.08 um (four
# rows) on every side for the pins and the endcaps. The core then gives up its top row, so that
# it has an odd number of rows and ends on a VDD rail, and the 1.35 um above that rail hold
# the VDD strap on M8 (flow/m8_straps.tcl).
export DIE_AREA = 0 0 226.26 91.80
export CORE_AREA = 1.08 1.08 225.18 90.45

# Floorplan
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pins.tcl
export PIN_ORDER_FILE = $(LAYOUT_DIR)/rebab_foe.pins
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export TAPCELL_TCL = $(LAYOUT_DIR)/tapcell.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/m8_straps.tcl

# The 1.25 GHz grade keeps the base's macro places. The base sizes the fourth power's strip from
# that unit's cell area, which puts the delay macros' column 31.914 um into the core, and the
# grade's larger fourth power would move it east, so the grade fixes the column there.
# Its grid below M9 has six V5 cuts a stack, the stacks at the macro halos restored and M8 fingers
# in the strap gaps (flow/m8_fingers.tcl).
ifeq ($(GRADE),fast)
export DELAY_MACRO_X = 31.914
export M8_FINGERS = 1
endif

# Release 1.3 is a new layout of the 1.0625 GHz part on release 1.1's macro places, so it fixes
# the same column. Its scan flops are RVT, whose clock pins draw 4% less than LVT's on the
# workload, and its chains run through one clock-gating group after another (design plan,
# section Release 1.3). Releases 3.0 and 3.1 in the compact outline keep these settings and the
# delay cells below, and take their outline and places from flow/compact.mk and flow/sixmacro.mk.
ifeq ($(GRADE),r13)
export DELAY_MACRO_X = 31.914
endif
ifneq ($(filter $(GRADE),r13 compact sixmacro),)
export SCAN_FLOP_VT = R
export SCAN_ORDER = group

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which give 1.4 to 2 times
# BUFx2's hold delay per um2 at FF and need half its energy a transition. The platform bars
# every *xp* cell and sets the list after this file is read, so the list is given whole here.
override export DONT_USE_CELLS = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* FILLER*xp*_ASAP7* \
	HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1*xp*_ASAP7* \
	OAI*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* SDF* ICG*
endif

# Macro keep-outs
# A 1.08 um halo on every side, and rows out to 4.32 um in front of each pin edge kept free of
# placed logic for pin access and the hold buffers. Five BUFx2 (0.073 um2) for each of the
# capture ring's 139 inputs take 51 um2 of the 272 um2 of rows in front of it, and a bank's 75
# inputs 27 um2 of 136 um2.
export MACRO_HALO = 1.08
export MACRO_PIN_STRIP = 4.32

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/slices.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/detail_place_post.tcl
export SLICE_BOTTOM_MARGIN = 12

# Clock tree, repair, routing and the final stages
include $(LAYOUT_DIR)/route.mk

# Releases 3.0 and 3.1: the compact outline's own settings over those above
ifeq ($(GRADE),compact)
include $(LAYOUT_DIR)/compact.mk
endif
ifeq ($(GRADE),sixmacro)
include $(LAYOUT_DIR)/sixmacro.mk
endif
