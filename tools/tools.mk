# Synthesis with gatesyn and equivalence with eqcheck, included by the top-level Makefile

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MEMORIES := $(MACRO_NAMES)
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/rebab_foe.sdc

# What synthesis and the equivalence reference read: the frozen RTL, or for the 1.25 GHz grade
# release 1.2's patched copy with the grade's define
SYNTH_RTL ?= $(RTL)
SYNTH_DEFINES ?=

# Content stamps
# A stage depends on the stamps of its sources, which are rewritten only when a source's
# content changes, so a checkout or a copy that only touches dates redoes nothing. Each make
# writes its own scratch file, so that makes side by side can check the same stamp.
STAMP_DIR := build/stamps
stamped = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE

# Synthesis
SYNTH_NETLIST ?= build/synth/$(DESIGN).v
SYNTH_DIR := $(patsubst %/,%,$(dir $(SYNTH_NETLIST)))
SYNTH_VT ?= LVT

# $(call synthesize,FOLDER,SOURCES) writes $@ in FOLDER
define synthesize
	@mkdir -p $(1)
	rm -f $@
	SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn --run-record $(1)/run.json tools/synth.tcl $(DESIGN) $(1) $(SDC) "$(SYNTH_VT)" $(2) \
		> $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	@grep -E '^(Warning|Note): \[(SDC-00[0-9]|FLOW-04[0-2]|OUT-0[0-9]+)\]' $(1)/synth.log || true
	@if grep -q '\[SDC-002\]' $(1)/synth.log; then \
		echo "synthesis: a constraint failed or matched nothing"; rm -f $@; exit 1; fi
	@cat $(1)/units.txt
endef

$(SYNTH_NETLIST): $(call stamped,tools/synth.tcl) $(call stamped,$(SYNTH_RTL)) $(call stamped,$(SDC))
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL))

synth-netlist: $(SYNTH_NETLIST)

# Equivalence
# eqcheck refuses paths through a link and inputs in its working folder, so each job runs in
# the real folder with its inputs copied one folder below. The jobs keep golden_x free, so an x
# that the reference's findings name must take every value in the proof, and can only fail it.
EQ_DIR ?= build/eqcheck
EQ_LIBS = $(foreach vt,$(EQ_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQ_VT ?= LVT RVT SLVT
EQ_BUDGET_S ?= 600
PLACED_NETLIST := $(EQ_DIR)/placed/in/$(DESIGN).v

define eq_reference
	@mkdir -p $(1)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQ_LIBS) $(MEMORIES:%=$(LIB_DIR)/%.lib),--lib $(lib)) \
		--ignore-assertions $(foreach define,$(SYNTH_DEFINES),-D $(define)) $(2) -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
		$(SYNTH_RTL) > $(1)/ref.log 2>&1 \
		|| { tail -20 $(1)/ref.log; exit 1; }
	@grep -vE '^(wire|memory|module|file|box|library|timing|checks) ' $(1)/in/ref.findings || true
endef

define eq_run
	sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS) $(MEMORIES:%=$(LIB_DIR)/%.lib),'$(lib)',)|" \
		-e 's|,\]|]|' -e 's|@BUDGET@|$(EQ_BUDGET_S)|' $(2) > $(1)/job.yaml
	cd $(1) && cd "$$(pwd -P)" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -3 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status"; exit 1; fi
endef

equiv-synth: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)/synth
	$(call eq_reference,$(EQ_DIR)/synth,)
	cp $(SYNTH_NETLIST) $(EQ_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	$(call eq_run,$(EQ_DIR)/synth,tools/eqcheck/synth.yaml)

# The placed netlist has scan flops and stitched chains. The scan outputs are taken off both
# sides, and scan_en is held low by the job.
$(PLACED_NETLIST): $(PLACED_DEF) $(call stamped,tools/def_netlist.tcl)
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@.full laypnr -exit -no_init tools/def_netlist.tcl > $(EQ_DIR)/placed/netlist.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/placed/netlist.log; exit 1; }
	python3 tools/remove_ports.py $@.full $@ scan_out
	rm -f $@.full

equiv-placed: $(PLACED_NETLIST)
	rm -rf $(EQ_DIR)/placed/in/ref.v* $(EQ_DIR)/placed/in/stages
	$(call eq_reference,$(EQ_DIR)/placed,--remove-port scan_out)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/placed/in/stages
	$(call eq_run,$(EQ_DIR)/placed,tools/eqcheck/placed.yaml)

.PHONY: synth-netlist equiv-synth equiv-placed
