# Layout stages: OpenROAD-flow-scripts run on laypnr

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
LAYOUT_THREADS ?= 8
SYNTH_NETLIST ?= build/synth/rebab_foe.v
LAYOUT_SDC ?= constraints/rebab_foe.sdc
LAYOUT_WORK ?= build/layout/flow
PLACED_DEF ?= build/layout/rebab_foe.placed.def
LAYOUT_FLAGS ?=

LAYOUT_CONFIG := $(abspath flow/config.mk)
LAYOUT_WORK_DIR = $(abspath $(LAYOUT_WORK))
LAYOUT_RESULTS = $(LAYOUT_WORK_DIR)/results/asap7/rebab_foe/base
LAYOUT_LOGS = $(LAYOUT_WORK_DIR)/logs/asap7/rebab_foe/base
LAYOUT_REPORTS = $(LAYOUT_WORK_DIR)/reports/asap7/rebab_foe/base
LAYOUT_HANDOVER = $(PLACED_DEF:.placed.def=)
LAYOUT_FINAL = $(LAYOUT_HANDOVER)

LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(LAYOUT_WORK_DIR) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	$(LAYOUT_FLAGS)

.PHONY: layout-floorplan layout-place layout-image layout-report placed-check layout-clean \
	layout-cts layout-grt layout-route layout-final layout-route-image

layout-floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.def
layout-place: $(PLACED_DEF)
layout-image: $(LAYOUT_REPORTS)/3_place.png
layout-cts: $(LAYOUT_RESULTS)/4_cts.odb
layout-grt: $(LAYOUT_RESULTS)/5_1_grt.odb
layout-route: $(LAYOUT_RESULTS)/5_route.odb
layout-final: $(PLACED_DEF) $(LAYOUT_FINAL).def $(LAYOUT_FINAL).gds $(LAYOUT_FINAL).v \
	$(LAYOUT_FINAL).synth.v
layout-route-image: $(LAYOUT_FINAL).png

# Netlist and constraints
# Each stage keeps its own database and is redone only when its input database or its own
# script changed. ORFS's do- targets run one step without looking at dependencies, so the
# rules below supply them.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(call stamped,$(LAYOUT_SDC))
	mkdir -p $(@D)
	cp $(LAYOUT_SDC) $@

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_ORFS) do-1_synth

# Floorplan: outline, pins and scan flops, macros, taps, grid
# The flow reads route.mk from the first stage on, and the floorplan's repair already uses its
# margins, so a change there redoes the whole layout.
$(LAYOUT_RESULTS)/2_1_floorplan.odb: $(LAYOUT_RESULTS)/1_synth.odb $(call stamped,flow/config.mk) $(call stamped,flow/route.mk) \
		$(call stamped,flow/compact.mk) $(call stamped,flow/sixmacro.mk) $(call stamped,flow/memories.mk) \
		$(call stamped,flow/pins.tcl) $(call stamped,flow/rebab_foe.pins) $(call stamped,flow/scan_swap.tcl)
	$(LAYOUT_ORFS) do-2_1_floorplan

$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb: $(LAYOUT_RESULTS)/2_1_floorplan.odb $(call stamped,flow/macros.tcl)
	$(LAYOUT_ORFS) do-2_2_floorplan_macro

$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb: $(LAYOUT_RESULTS)/2_2_floorplan_macro.odb $(call stamped,flow/tapcell.tcl)
	$(LAYOUT_ORFS) do-2_3_floorplan_tapcell

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb $(call stamped,flow/pdn.tcl) \
		$(call stamped,flow/m8_straps.tcl) $(call stamped,flow/m8_fingers.tcl) $(call stamped,flow/m9_keep.tcl)
	$(LAYOUT_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement: slices, global placement with scan stitching, repair, detailed placement
$(LAYOUT_RESULTS)/3_2_place_iop.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(call stamped,flow/slices.tcl)
	$(LAYOUT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(LAYOUT_RESULTS)/3_3_place_gp.odb: $(LAYOUT_RESULTS)/3_2_place_iop.odb $(call stamped,flow/scan_stitch.tcl) \
		$(call stamped,flow/spares.tcl) $(call stamped,flow/global_place_post.tcl)
	$(LAYOUT_ORFS) do-3_3_place_gp

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/3_3_place_gp.odb $(call stamped,flow/detail_place_post.tcl)
	$(LAYOUT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then repair against the constraints read again behind the tree
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(call stamped,flow/route.mk) $(call stamped,flow/cts_prepare.tcl) \
		$(call stamped,flow/cts_repair.tcl) $(call stamped,$(LAYOUT_SDC))
	$(LAYOUT_ORFS) do-4_1_cts do-4_cts

# Global route with repair on its parasitics
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(call stamped,flow/route_prepare.tcl)
	$(LAYOUT_ORFS) do-5_1_grt

# Detailed route and filler cells
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report with extracted parasitics, the final DEF and netlist, then the GDS
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(call stamped,flow/final_layers.tcl) $(call stamped,flow/final_timing.tcl)
	$(LAYOUT_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_ORFS) do-gds

# Hand-over: routed DEF, GDS and netlist, and the synthesized netlist that the layout was built
# from, so that sign-off compares the two that belong together
$(LAYOUT_FINAL).def: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.def $@

$(LAYOUT_FINAL).gds: $(LAYOUT_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_FINAL).v: $(LAYOUT_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(LAYOUT_FINAL).synth.v: $(LAYOUT_RESULTS)/1_2_yosys.v
	mkdir -p $(@D)
	cp $< $@

$(LAYOUT_REPORTS)/6_final.png: $(LAYOUT_FINAL).def $(call stamped,flow/layout_image.tcl)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -exit flow/layout_image.tcl > $(LAYOUT_LOGS)/6_final_image.log 2>&1

# A small copy of the picture for the run records, with the spare clusters outlined
$(LAYOUT_FINAL).png: $(LAYOUT_REPORTS)/6_final.png $(LAYOUT_FINAL).spares.csv $(call stamped,scripts/spare_overlay.py)
	python3 scripts/spare_overlay.py $< $(LAYOUT_FINAL).spares.csv $(LAYOUT_FINAL).def $(LAYOUT_REPORTS)/6_final_spares.png
	convert $(LAYOUT_REPORTS)/6_final_spares.png -resize 1000x -colors 64 $@

# The spare list for integration, checked on its way
$(LAYOUT_FINAL).spares.csv: $(LAYOUT_FINAL).def $(call stamped,scripts/spare_cells.py)
	python3 scripts/spare_cells.py $< --slices $(LAYOUT_HANDOVER).slices.txt --list $@ || { rm -f $@; exit 1; }

# DEF for openroad and the checks, which can't read laypnr's database
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_LOGS)/$*_def.log

# Hand-over: the placed DEF, with the floorplan DEF, slice sites and scan chains beside it
$(PLACED_DEF): $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_RESULTS)/2_floorplan.def
	mkdir -p $(@D)
	cp $(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_HANDOVER).floorplan.def
	cp $(LAYOUT_RESULTS)/slices.txt $(LAYOUT_HANDOVER).slices.txt
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(LAYOUT_HANDOVER).scan_chains.txt
	cp $(LAYOUT_RESULTS)/3_place.def $@

$(LAYOUT_REPORTS)/3_place.png: $(LAYOUT_RESULTS)/3_place.def $(call stamped,flow/layout_image.tcl)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -exit flow/layout_image.tcl > $(LAYOUT_LOGS)/3_place_image.log 2>&1

# Legal placement, connected supplies, and constraints that all match and cover every endpoint
placed-check: $(LAYOUT_RESULTS)/3_place.odb
	mkdir -p $(LAYOUT_WORK_DIR)/check
	ODB_FILE=$< SDC_FILE=$(abspath $(LAYOUT_SDC)) CHECK_DIR=$(LAYOUT_WORK_DIR)/check \
		$(LAYPNR) -exit flow/placed_check.tcl > $(LAYOUT_WORK_DIR)/check/placed_check.log 2>&1 \
		|| { tail -5 $(LAYOUT_WORK_DIR)/check/placed_check.log; exit 1; }
	@if grep -E 'not found|does nothing' $(LAYOUT_WORK_DIR)/check/placed_check.log; then \
		echo "placed-check: a constraint matches nothing"; exit 1; fi
	@tail -1 $(LAYOUT_WORK_DIR)/check/placed_check.log

# Area, slack at the slow corner and a global-route estimate of the placed design
layout-report: $(LAYOUT_RESULTS)/3_place.odb
	mkdir -p $(LAYOUT_WORK_DIR)/check
	ODB_FILE=$< SDC_FILE=$(abspath $(LAYOUT_SDC)) CHECK_DIR=$(LAYOUT_WORK_DIR)/check \
		$(LAYPNR) -exit -threads $(LAYOUT_THREADS) flow/place_report.tcl > $(LAYOUT_WORK_DIR)/check/place_report.log 2>&1 \
		|| { tail -5 $(LAYOUT_WORK_DIR)/check/place_report.log; exit 1; }
	@grep -E '^Design area|^wns|^tns|GRT-9010|overflow' $(LAYOUT_WORK_DIR)/check/place_report.log

layout-clean:
	rm -rf $(LAYOUT_WORK_DIR)

# Hand-off views for chip integration from the routed DEF
# openroad extracts the SPEF: laypnr's extraction of full7's layout put the timing model's port
# slacks up to 14 ps from sign-off's, while openroad's, with the kit's via resistances, gives
# sign-off's parasitics. laypnr writes the abstract, the constraints of each mode and the
# timing models, each model in a session of its own with only its corner's Liberty loaded. The
# hand-over files are named by absolute path, which no layout rule matches, so that the views
# take them as they stand and never rebuild a layout stage.
VIEWS_DIR ?= build/views
VIEWS_SIGNOFF ?= build/signoff/rebab_foe
VIEWS_LAYOUT = $(abspath $(LAYOUT_FINAL))
VIEWS_THREADS ?= 2
STA ?= $(shell command -v sta)
VIEWS_RUN = FLOW_DIR=$(abspath flow) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	DEF_FILE=$(VIEWS_LAYOUT).def SDC_FILE=$(abspath $(LAYOUT_SDC))
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/rebab_foe,.gds .lef .v .spef _func.sdc _shift.sdc _func_fast.sdc _shift_fast.sdc \
	_slow.lib _fast.lib)
VIEWS_TIMING = $(foreach corner,SS FF,$(VIEWS_DIR)/timing/layout_$(corner).tsv $(VIEWS_DIR)/timing/model_$(corner).tsv)
VIEWS_STEP_INPUTS = $(VIEWS_DIR)/rebab_foe.spef $(call stamped,$(LAYOUT_SDC)) $(call stamped,flow/views.tcl) \
	$(call stamped,flow/final_layers.tcl)

define views_step
	$(VIEWS_RUN) VIEW_STEP=$(1) $(LAYPNR) -exit -threads $(VIEWS_THREADS) flow/views.tcl \
		> $(VIEWS_DIR)/$(1).log 2>&1 || { tail -5 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

.PHONY: layout-views layout-views-check

layout-views: layout-views-check

# The views as they stand: pins against the DEF and the pin-order file, then the constraints and
# the port timing of the models against sign-off's reports of the same layout
layout-views-check: $(VIEWS_FILES) $(VIEWS_TIMING)
	@status=0; \
	$(VIEWS_RUN) PIN_ORDER_FILE=$(abspath flow/rebab_foe.pins) $(OPENROAD) -no_init -exit flow/views_check.tcl \
		> $(VIEWS_DIR)/views_check.log 2>&1 || status=1; \
	grep -E '^(FAIL|Error|DEF|LEF|pin order|slow|fast|clock|views)' $(VIEWS_DIR)/views_check.log; \
	python3 scripts/compare_views.py --views $(VIEWS_DIR) --signoff $(VIEWS_SIGNOFF) || status=1; \
	exit $$status

$(VIEWS_DIR)/rebab_foe.spef: $(VIEWS_LAYOUT).def $(call stamped,flow/views.tcl)
	mkdir -p $(@D)
	$(VIEWS_RUN) VIEW_STEP=parasitics $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) flow/views.tcl \
		> $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -5 $(VIEWS_DIR)/parasitics.log; exit 1; }

# The func step writes the abstract beside its constraints.
$(VIEWS_DIR)/rebab_foe.lef: $(VIEWS_DIR)/rebab_foe_func.sdc

$(VIEWS_DIR)/rebab_foe_%.sdc: $(VIEWS_STEP_INPUTS)
	$(call views_step,$*)

$(VIEWS_DIR)/rebab_foe_%.lib: $(VIEWS_STEP_INPUTS)
	$(call views_step,$*)

$(VIEWS_DIR)/rebab_foe.gds: $(VIEWS_LAYOUT).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rebab_foe.v: $(VIEWS_LAYOUT).v
	mkdir -p $(@D)
	cp $< $@

# Worst setup and hold slack at every port: the routed layout with the views' SPEF in openroad,
# and each timing model alone in sta
$(VIEWS_DIR)/timing/layout_%.tsv: $(VIEWS_DIR)/rebab_foe.spef $(call stamped,$(LAYOUT_SDC)) \
		$(call stamped,scripts/port_timing.tcl)
	mkdir -p $(@D)
	$(VIEWS_RUN) CORNER=$* SPEF_FILE=$(abspath $<) PORTS_OUT=$(abspath $@) \
		$(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS) scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }

$(VIEWS_DIR)/timing/model_SS.tsv: $(VIEWS_DIR)/rebab_foe_slow.lib
$(VIEWS_DIR)/timing/model_FF.tsv: $(VIEWS_DIR)/rebab_foe_fast.lib
$(VIEWS_DIR)/timing/model_%.tsv: $(call stamped,$(LAYOUT_SDC)) $(call stamped,scripts/port_timing.tcl)
	mkdir -p $(@D)
	CORNER=$* MODEL_LIB=$(abspath $(filter %.lib,$^)) SDC_FILE=$(abspath $(LAYOUT_SDC)) PORTS_OUT=$(abspath $@) \
		$(STA) -no_init -exit scripts/port_timing.tcl > $(@:.tsv=.log) 2>&1 \
		|| { tail -5 $(@:.tsv=.log); rm -f $@; exit 1; }
