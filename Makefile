# rebab_foe: synthesis, layout, equivalence and sign-off

DESIGN := rebab_foe

# Grades
# GRADE=fast builds the 1.25 GHz grade in build/fast: release 1.2's patched copy of the RTL with
# FOE_FAST defined, the constraints at 800 ps and its own sign-off configuration. GRADE=r13
# builds release 1.3, the power and area recovery of the 1.0625 GHz part, in build/r13 from the
# same patched copy with FOE_R13 defined. GRADE=compact builds release 3.0, release 1.3's
# function in the compact outline, in build/compact with FOE_COMPACT defined, and GRADE=sixmacro
# release 3.1, release 3.0 on six memories, in build/sixmacro with FOE_SIXMACRO defined. The
# grade is exported, so that the constraints and the layout scripts pick its values.
GRADE ?= base
export GRADE

# Defines of the grades built from release 1.2's patched copies
GRADE_DEFINE_fast := FOE_FAST
GRADE_DEFINE_r13 := FOE_R13
GRADE_DEFINE_compact := FOE_COMPACT
GRADE_DEFINE_sixmacro := FOE_SIXMACRO

ifneq ($(GRADE_DEFINE_$(GRADE)),)
CONFIG := signoff/$(DESIGN)_$(GRADE).toml
CHECK_SUFFIX := _$(GRADE)
SYNTH_NETLIST := build/$(GRADE)/synth/$(DESIGN).v
PLACED_DEF := build/$(GRADE)/layout/$(DESIGN).placed.def
LAYOUT_WORK := build/$(GRADE)/layout/flow
EQ_DIR := build/$(GRADE)/eqcheck
CHECK_DIR := build/$(GRADE)/checks
VIEWS_DIR := build/views/$(GRADE)
VIEWS_SIGNOFF := build/signoff/$(DESIGN)_$(GRADE)
SYNTH_RTL := $(patsubst rtl/%,build/eco/rtl/%,$(sort $(wildcard rtl/*.sv)))
SYNTH_DEFINES := $(GRADE_DEFINE_$(GRADE))
else ifeq ($(GRADE),base)
CONFIG := signoff/$(DESIGN).toml
CHECK_SUFFIX :=
SYNTH_NETLIST := build/synth/$(DESIGN).v
PLACED_DEF := build/layout/$(DESIGN).placed.def
else
$(error unknown grade $(GRADE))
endif

# The part's memories, for the scripts that list them
include flow/memories.mk
include tools/tools.mk

# Release 1.2's patched copies of the frozen RTL and testbench
ECO_DIR := build/eco
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL))
ECO_TB := $(patsubst tb/%,$(ECO_DIR)/tb/%,$(sort $(wildcard tb/*.sv)))

-include tools/layout.mk
-include tools/checks.mk
-include tools/eco.mk

.PHONY: all test ci synth place equiv early early-synth signoff views function model laser-bridge \
	floorplan-check grid-deck formal spare-cells signoff-eco eco-checks views-eco

all: synth

synth: $(SYNTH_NETLIST)

place: layout-place

equiv: equiv-synth equiv-placed

# Sign-off checks that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function$(CHECK_SUFFIX)

# The same checks on release 1.2's patched RTL and testbench
.PHONY: function-eco
function-eco:
	$(MAKE) --no-print-directory eco-rtl eco-tb
	signoff run $(CONFIG) -D variant=eco --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_eco

model:
	python3 -m pytest -q tests/model

# The laser bridge alone, with synchronizers that may settle a cycle late, and its mutants
laser-bridge:
	python3 tests/unit/front/run.py --bench laser --bench laser_jitter

# Release 3.1's delay pair against two plain delays, and its self-tests
.PHONY: delay-pair
delay-pair:
	python3 tests/unit/delay_pair/run.py

# The peak's est_zero mutant (97, and 98 since release 1.3) changes no output, and release 1.3's
# second peak gate changes no output of the unit (tests/formal/README.rst)
formal:
	$(MAKE) -C tests/formal

# Constraints and taps on the placed design
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early$(CHECK_SUFFIX)

early-synth: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST) --out build/signoff/early_synth$(CHECK_SUFFIX)

# M8 and M9 spacing of the supply grid over the whole die, with the platform's deck
grid-deck: $(PLACED_DEF)
	python3 scripts/grid_deck.py $(LAYOUT_RESULTS)/2_floorplan.def

# Spare cells: the plan's mix, tied inputs, open outputs, fixed places clear of the keep-outs
spare-cells: $(PLACED_DEF)
	python3 scripts/spare_cells.py --self-test
	python3 scripts/spare_cells.py $(PLACED_DEF) --slices $(PLACED_DEF:.placed.def=.slices.txt)

# Cell density by field at placement, and at global route with the router's guides and its last
# congestion report
.PHONY: field-report
field-report: $(PLACED_DEF) $(LAYOUT_RESULTS)/5_1_grt.def
	@mkdir -p $(LAYOUT_WORK_DIR)/check
	python3 scripts/field_report.py --self-test > $(LAYOUT_WORK_DIR)/check/fields_selftest.log \
		|| { cat $(LAYOUT_WORK_DIR)/check/fields_selftest.log; exit 1; }
	python3 scripts/field_report.py $(PLACED_DEF) --slices $(LAYOUT_HANDOVER).slices.txt \
		--out $(LAYOUT_WORK_DIR)/check/fields_place.tsv
	python3 scripts/field_report.py $(LAYOUT_RESULTS)/5_1_grt.def --slices $(LAYOUT_HANDOVER).slices.txt \
		--guides $(LAYOUT_RESULTS)/route.guide --congestion $(LAYOUT_REPORTS)/congestion_post_recover_power.rpt \
		--out $(LAYOUT_WORK_DIR)/check/fields_grt.tsv

floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --self-test --grade $(GRADE) $(PLACED_DEF)
	python3 scripts/check_floorplan.py --grade $(GRADE) $(PLACED_DEF)

# Whole flow to GDS, then every sign-off check: release 1.1's layout, then release 1.2's change
signoff: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory layout-final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	python3 scripts/check_floorplan.py build/layout/$(DESIGN).def \
		--floorplan build/layout/$(DESIGN).floorplan.def --slices build/layout/$(DESIGN).slices.txt
	$(MAKE) --no-print-directory checks CHECK_DEF=build/layout/$(DESIGN).def
	$(MAKE) --no-print-directory build/layout/$(DESIGN).spares.csv
	$(MAKE) --no-print-directory grid-deck
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-fast
	$(MAKE) --no-print-directory signoff-r13
	$(MAKE) --no-print-directory signoff-compact
	$(MAKE) --no-print-directory signoff-sixmacro

# Release 1.2: the change on the base's routed database, its sign-off and the own checks
ECO_SIGNOFF := build/signoff/$(DESIGN)-eco

signoff-eco: eco-rtl eco-tb
	$(MAKE) --no-print-directory eco
	signoff run $(CONFIG) -D variant=eco $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-checks

eco-checks:
	python3 scripts/check_floorplan.py $(ECO_HANDOVER).def \
		--floorplan build/layout/$(DESIGN).floorplan.def --slices build/layout/$(DESIGN).slices.txt
	$(MAKE) --no-print-directory checks CHECK_DIR=build/checks/eco CHECK_DEF=$(ECO_HANDOVER).def \
		ROUTED_DEF=$(ECO_HANDOVER).def CHECK_RTL=$(ECO_DIR)/rtl CHECK_SYNTH=$(ECO_SYNTH) \
		SCAN_CHAINS=build/layout/$(DESIGN).scan_chains.txt
	$(MAKE) --no-print-directory $(ECO_HANDOVER).spares.csv $(ECO_HANDOVER).png

# The base's views, and with them those of the grade and of releases 1.2, 1.3, 3.0 and 3.1
views:
	$(MAKE) --no-print-directory layout-views
ifeq ($(GRADE),base)
	$(MAKE) --no-print-directory views-eco
	$(MAKE) --no-print-directory views-fast
	$(MAKE) --no-print-directory views-r13
	$(MAKE) --no-print-directory views-compact
	$(MAKE) --no-print-directory views-sixmacro
endif

# The views of the grade and of release 1.3, with their LEF supply pins held to the base's
.PHONY: views-fast views-r13
views-fast views-r13: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=$(@:views-%=%) layout-views
	python3 scripts/supply_pins.py --reference build/views/$(DESIGN).lef build/views/$(@:views-%=%)/$(DESIGN).lef

# Release 3.0's views, whose supply pins are its own
.PHONY: views-compact
views-compact: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=compact layout-views

# Release 3.1's views, whose signal and supply pins are release 3.0's
.PHONY: views-sixmacro
views-sixmacro: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=sixmacro layout-views
	python3 scripts/supply_pins.py --self-test --reference build/views/compact/$(DESIGN).lef
	python3 scripts/supply_pins.py --reference build/views/compact/$(DESIGN).lef build/views/sixmacro/$(DESIGN).lef
	python3 scripts/signal_pins.py --self-test --reference build/views/compact/$(DESIGN).lef
	python3 scripts/signal_pins.py --reference build/views/compact/$(DESIGN).lef build/views/sixmacro/$(DESIGN).lef

# Release 1.2's views, from the changed layout
views-eco:
	$(MAKE) --no-print-directory layout-views VIEWS_LAYOUT=$(abspath $(ECO_HANDOVER)) VIEWS_DIR=build/views/eco \
		VIEWS_SIGNOFF=$(ECO_SIGNOFF)

# What CI runs on every landing, in nine lanes side by side. The steps of a lane run in turn,
# each even when an earlier one failed, and a step whose input is missing fails. Each step's log
# is kept in build/ci. The closing table gives each step's time and average cores, to hold a
# change of lanes to the machine's 15 cores. Release 1.3's placement in lane 7 ends long before
# lane 3 reaches supply-pins, which compares its M9 straps with the base's. Release 3.0 follows
# release 1.3 in lane 7, since its supply pins are its own, and release 3.1, whose straps are
# release 3.0's, follows release 3.0 there.
CI_LANE_1 := function model delay-pair
CI_LANE_2 := laser-bridge formal
CI_LANE_3 := synth place placed-check equiv-placed early floorplan-check spare-cells grid-deck \
	checks-selftest scan-shift reset-xcheck vt-share \
	synth-fast place-fast placed-check-fast equiv-placed-fast early-fast floorplan-check-fast supply-pins
CI_LANE_4 := function-eco
CI_LANE_5 := function-fast
CI_LANE_6 := function-r13
CI_LANE_7 := synth-r13 place-r13 placed-check-r13 equiv-placed-r13 early-r13 floorplan-check-r13 \
	synth-compact place-compact placed-check-compact equiv-placed-compact early-compact floorplan-check-compact \
	synth-sixmacro place-sixmacro placed-check-sixmacro equiv-placed-sixmacro early-sixmacro \
	floorplan-check-sixmacro supply-pins-sixmacro
CI_LANE_8 := function-compact
CI_LANE_9 := function-sixmacro

test ci:
	@python3 scripts/ci_lanes.py --make "$(MAKE)" --logs build/ci "$(CI_LANE_1)" "$(CI_LANE_2)" "$(CI_LANE_3)" \
		"$(CI_LANE_4)" "$(CI_LANE_5)" "$(CI_LANE_6)" "$(CI_LANE_7)" "$(CI_LANE_8)" "$(CI_LANE_9)"

# Release 1.2
# The RTL and testbench of release 1.1 stay as they are. Their changes are patches in eco/,
# applied here to copies, and a copy is rewritten only where its content changes. CI lanes side
# by side may ask for the copies at once, so a lock lets one copy at a time.
define eco_copy
	@mkdir -p $(ECO_DIR)
	flock $(ECO_DIR)/copy.lock sh -c 'set -e; \
		rm -rf $(ECO_DIR)/new/$(1) && mkdir -p $(ECO_DIR)/new $(ECO_DIR)/$(1); \
		cp -r $(1) $(ECO_DIR)/new/; \
		patch -s -p1 --no-backup-if-mismatch -d $(ECO_DIR)/new < $(2); \
		(cd $(ECO_DIR)/new && find $(1) -type f | while read -r file; do \
			cmp -s "$$file" "../$$file" || { mkdir -p "../$$(dirname "$$file")"; cp "$$file" "../$$file"; }; done); \
		rm -rf $(ECO_DIR)/new/$(1)'
	touch $@
endef

$(ECO_DIR)/rtl.done: $(call stamped,$(RTL) eco/rtl.patch)
	$(call eco_copy,rtl,eco/rtl.patch)

$(ECO_DIR)/tb.done: $(call stamped,$(wildcard tb/*.sv tb/*.sh) eco/tb.patch)
	$(call eco_copy,tb,eco/tb.patch)

$(ECO_RTL): $(ECO_DIR)/rtl.done ;
$(ECO_TB): $(ECO_DIR)/tb.done ;

.PHONY: eco-rtl eco-tb
eco-rtl: $(ECO_DIR)/rtl.done
eco-tb: $(ECO_DIR)/tb.done

# The 1.25 GHz grade
# Each target runs its base counterpart with GRADE=fast. The grade's RTL and bench are release
# 1.2's patched copies, so those are made first.
FAST_TARGETS := synth place placed-check equiv-placed early floorplan-check spare-cells grid-deck function
.PHONY: $(FAST_TARGETS:%=%-fast) signoff-fast signoff-grade

$(FAST_TARGETS:%=%-fast): eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=fast $(@:%-fast=%)

signoff-fast: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=fast signoff-grade

# Releases 1.3, 3.0 and 3.1
# The same targets with GRADE=r13, compact or sixmacro, also on release 1.2's patched copies
R13_TARGETS := synth place placed-check equiv-placed early floorplan-check spare-cells grid-deck function \
	field-report
.PHONY: $(R13_TARGETS:%=%-r13) signoff-r13 $(R13_TARGETS:%=%-compact) signoff-compact \
	$(R13_TARGETS:%=%-sixmacro) signoff-sixmacro

$(R13_TARGETS:%=%-r13): eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=r13 $(@:%-r13=%)

signoff-r13: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=r13 signoff-grade

$(R13_TARGETS:%=%-compact): eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=compact $(@:%-compact=%)

signoff-compact: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=compact signoff-grade

$(R13_TARGETS:%=%-sixmacro): eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=sixmacro $(@:%-sixmacro=%)

signoff-sixmacro: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=sixmacro signoff-grade

# The whole flow to GDS of the grade or of release 1.3, its sign-off and the own checks on its
# layout
signoff-grade: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory layout-final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)
	python3 scripts/check_floorplan.py --grade $(GRADE) $(LAYOUT_HANDOVER).def \
		--floorplan $(LAYOUT_HANDOVER).floorplan.def --slices $(LAYOUT_HANDOVER).slices.txt
	$(MAKE) --no-print-directory checks CHECK_DEF=$(LAYOUT_HANDOVER).def CHECK_RTL=$(ECO_DIR)/rtl
	$(MAKE) --no-print-directory $(LAYOUT_HANDOVER).spares.csv
	$(MAKE) --no-print-directory grid-deck
ifeq ($(GRADE),sixmacro)
	python3 scripts/supply_pins.py --reference build/compact/layout/$(DESIGN).def $(LAYOUT_HANDOVER).def
	python3 scripts/signal_pins.py --reference build/compact/layout/$(DESIGN).def $(LAYOUT_HANDOVER).def
else ifneq ($(GRADE),compact)
	python3 scripts/supply_pins.py --reference build/layout/$(DESIGN).def $(LAYOUT_HANDOVER).def
endif

# The grade's M9 supply straps, which are the chip's supply pins, against the base's, in the
# placed designs of both
.PHONY: supply-pins
supply-pins:
	python3 scripts/supply_pins.py --self-test --reference build/layout/$(DESIGN).floorplan.def
	python3 scripts/supply_pins.py --reference build/layout/$(DESIGN).floorplan.def build/fast/layout/$(DESIGN).floorplan.def
	python3 scripts/supply_pins.py --reference build/layout/$(DESIGN).floorplan.def build/r13/layout/$(DESIGN).floorplan.def

# Release 3.1's M9 supply straps and signal pins against release 3.0's, in the placed designs of
# both, and each comparison seen to fail on a moved strap or pin
.PHONY: supply-pins-sixmacro
supply-pins-sixmacro:
	python3 scripts/supply_pins.py --self-test --reference build/compact/layout/$(DESIGN).floorplan.def
	python3 scripts/supply_pins.py --reference build/compact/layout/$(DESIGN).floorplan.def \
		build/sixmacro/layout/$(DESIGN).floorplan.def
	python3 scripts/signal_pins.py --self-test --reference build/compact/layout/$(DESIGN).floorplan.def
	python3 scripts/signal_pins.py --reference build/compact/layout/$(DESIGN).floorplan.def \
		build/sixmacro/layout/$(DESIGN).floorplan.def
