# Metal-only change: eco/metal_change.tcl run by laypnr on a part's routed database, as the
# ORFS flow variant eco in the part's own layout folder, then ORFS's final report and GDS merge in
# that variant. The part is GRADE: base takes release 1.2's change on release 1.1, and every grade
# takes its own change list, ECO_CHANGES, with its own spares.

ECO_CHANGES_base := eco/release_1_2.txt
ECO_CHANGES_sixmacro := eco/rehearsal_sixmacro.txt
ECO_CHANGES ?= $(ECO_CHANGES_$(GRADE))
ECO_THREADS ?= 4
ECO_WORK ?= $(LAYOUT_WORK)
ECO_HANDOVER ?= $(dir $(LAYOUT_HANDOVER))eco/rebab_foe
ECO_CHECK_DIR = $(CHECK_DIR)/eco

# The base is named by a relative path, which no layout rule matches, so that the change
# never redoes a base stage. Its routed database and constraints are taken as they stand.
ECO_BASE ?= $(LAYOUT_WORK)/results/asap7/rebab_foe/base

ECO_WORK_DIR = $(abspath $(ECO_WORK))
ECO_RESULTS = $(ECO_WORK_DIR)/results/asap7/rebab_foe/eco
ECO_LOGS = $(ECO_WORK_DIR)/logs/asap7/rebab_foe/eco

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_CONFIG) \
	WORK_HOME=$(ECO_WORK_DIR) \
	FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(ECO_THREADS) \
	SDC_FILE=$(abspath $(LAYOUT_SDC))

.PHONY: eco

eco: $(ECO_HANDOVER).def $(ECO_HANDOVER).gds $(ECO_HANDOVER).v $(ECO_HANDOVER).synth.v

ifeq ($(ECO_CHANGES),)
$(ECO_HANDOVER).def $(ECO_HANDOVER).gds $(ECO_HANDOVER).v: eco-no-changes
.PHONY: eco-no-changes
eco-no-changes:
	@echo "eco: no change list for part $(GRADE): give ECO_CHANGES=FILE"; exit 1
endif

# Edits and the route of the touched nets, written as the variant's fill stage
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc $(call stamped,eco/metal_change.tcl) \
		$(call stamped,$(ECO_CHANGES))
	rm -f $@
	ECO_BASE_DB=$(abspath $(ECO_BASE))/6_final.odb ECO_BASE_SDC=$(abspath $(ECO_BASE))/6_final.sdc \
		ECO_CHANGES=$(abspath $(ECO_CHANGES)) \
		$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/metal_change.tcl) RUN_LOG_NAME_STEM=6_1_eco > /dev/null \
		|| { tail -5 $(ECO_LOGS)/6_1_eco.log; rm -f $@; exit 1; }
	@grep '^ECO:' $(ECO_LOGS)/6_1_eco.log

# Final report with extracted parasitics, then the GDS
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(call stamped,flow/final_layers.tcl) $(call stamped,flow/final_timing.tcl)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# The reference of the change's equivalence. Release 1.2 changes the function of release 1.1, so
# its reference is the patched RTL synthesized again. A change on a grade keeps the part's
# function, so its reference is the netlist that the part's layout was built from.
ifeq ($(GRADE),base)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_SYNTH): $(call stamped,tools/synth.tcl) $(call stamped,$(ECO_RTL)) $(call stamped,$(SDC))
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL))
else
ECO_SYNTH := $(ECO_BASE)/1_2_yosys.v
endif

# Hand-over beside the base's, with the patched RTL's netlist
$(ECO_HANDOVER).def: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_HANDOVER).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOVER).v: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_HANDOVER).synth.v: $(ECO_SYNTH)
	mkdir -p $(@D)
	cp $< $@

# The spare list with the spares in service, and the picture with them marked
ECO_REPORTS = $(ECO_WORK_DIR)/reports/asap7/rebab_foe/eco

$(ECO_HANDOVER).spares.csv: $(ECO_HANDOVER).def $(call stamped,scripts/spare_cells.py) $(call stamped,$(ECO_CHANGES))
	python3 scripts/spare_cells.py $< --slices $(LAYOUT_HANDOVER).slices.txt --changes $(ECO_CHANGES) --list $@ \
		|| { rm -f $@; exit 1; }

$(ECO_REPORTS)/6_final.png: $(ECO_HANDOVER).def $(call stamped,flow/layout_image.tcl)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
		$(OPENROAD) -no_init -exit flow/layout_image.tcl > $(ECO_LOGS)/6_final_image.log 2>&1

$(ECO_HANDOVER).png: $(ECO_REPORTS)/6_final.png $(ECO_HANDOVER).spares.csv $(call stamped,scripts/spare_overlay.py)
	python3 scripts/spare_overlay.py $< $(ECO_HANDOVER).spares.csv $(ECO_HANDOVER).def $(ECO_REPORTS)/6_final_spares.png
	convert $(ECO_REPORTS)/6_final_spares.png -resize 1000x -colors 64 $@
