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
EQ_DIR := build/$(GRADE)/equiv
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

# Metal-only changes
# make GRADE=PART eco applies a change list to the part's routed database and writes the changed
# layout beside the part's own (tools/eco.mk). change-signoff signs it off with the change
# variant of the part's configuration, under its own folder, and runs the project's own checks
# on it. Release 1.2 is the change on the base; the rehearsal on release 3.1 is not released.
ECO_SIGNOFF = build/signoff/$(DESIGN)$(CHECK_SUFFIX)-eco
ECO_VIEWS_DIR = $(VIEWS_DIR)/eco

.PHONY: change-signoff rehearsal-sixmacro

change-signoff:
	$(MAKE) --no-print-directory eco
	signoff run $(CONFIG) -D variant=eco --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-checks

signoff-eco: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=base change-signoff

# The rehearsal on release 3.1, from its routed layout, which is built first where it is missing,
# as is release 3.0's placed design, which holds the reference of its pins
rehearsal-sixmacro: eco-rtl eco-tb
	$(MAKE) --no-print-directory GRADE=compact place
	$(MAKE) --no-print-directory GRADE=sixmacro layout-final
	$(MAKE) --no-print-directory GRADE=sixmacro change-signoff

# The own checks on the changed layout: floorplan and slices, scan shift through the part's
# chains, the four-state reset check, SLVT share, clock tree, the spare list with the spares in
# service, the picture, and for release 3.1 its pins against release 3.0's placed design
eco-checks:
	python3 scripts/check_floorplan.py --grade $(GRADE) $(ECO_HANDOVER).def \
		--floorplan $(LAYOUT_HANDOVER).floorplan.def --slices $(LAYOUT_HANDOVER).slices.txt
	$(MAKE) --no-print-directory checks CHECK_DIR=$(ECO_CHECK_DIR) CHECK_DEF=$(ECO_HANDOVER).def \
		ROUTED_DEF=$(ECO_HANDOVER).def CHECK_RTL=$(ECO_DIR)/rtl CHECK_SYNTH=$(ECO_SYNTH) \
		SCAN_CHAINS=$(LAYOUT_HANDOVER).scan_chains.txt
	$(MAKE) --no-print-directory $(ECO_HANDOVER).spares.csv $(ECO_HANDOVER).png
ifeq ($(GRADE),sixmacro)
	python3 scripts/supply_pins.py --reference build/compact/layout/$(DESIGN).floorplan.def $(ECO_HANDOVER).def
	python3 scripts/signal_pins.py --reference build/compact/layout/$(DESIGN).floorplan.def $(ECO_HANDOVER).def
endif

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
	$(MAKE) --no-print-directory layout-views VIEWS_LAYOUT=$(abspath $(ECO_HANDOVER)) VIEWS_DIR=$(ECO_VIEWS_DIR) \
		VIEWS_SIGNOFF=$(ECO_SIGNOFF)

# Deck draws over the whole die
# Sign-off's deck runs on a fifth of the die's 10 um windows, chosen by its seed. make GRADE=PART
# deck-draws runs the drc check alone on the part's released layout, built first where it is
# missing, once for each seed in deck/PART.seeds (default is the unseeded draw of a whole
# sign-off), each in a folder of its own, and counts the windows drawn by all of them. Release
# 1.2 is deck-draws-eco, on the base's changed layout. Draws run side by side under make -j.
DRAW_PART ?= $(GRADE)
DRAW_THREADS ?= 4
DRAW_DIR = build/draws/$(DRAW_PART)
DRAW_LIST = deck/$(DRAW_PART).seeds
DRAW_SEEDS = $(if $(wildcard $(DRAW_LIST)),$(shell sed 's/\#.*//' $(DRAW_LIST)))
DRAW_LAYOUT = $(if $(filter eco,$(DRAW_PART)),$(ECO_HANDOVER),$(LAYOUT_HANDOVER))
DRAW_VARIANT = $(if $(filter eco,$(DRAW_PART)),-D variant=eco)

.PHONY: deck-draws deck-draws-eco deck-draw-runs

deck-draws:
	@test -f $(DRAW_LIST) || { echo "deck-draws: $(DRAW_LIST) is missing"; exit 1; }
ifeq ($(DRAW_PART),eco)
	$(MAKE) --no-print-directory eco-rtl eco-tb
	$(MAKE) --no-print-directory eco
else
	$(MAKE) --no-print-directory layout-final
endif
	$(MAKE) --no-print-directory deck-draw-runs
	python3 scripts/deck_windows.py --table $(DRAW_DIR)/windows.csv $(DRAW_SEEDS:%=$(DRAW_DIR)/seed_%)

deck-draws-eco:
	$(MAKE) --no-print-directory GRADE=base DRAW_PART=eco deck-draws

deck-draw-runs: $(DRAW_SEEDS:%=$(DRAW_DIR)/seed_%/report.json)

$(DRAW_DIR)/seed_%/report.json: $(call stamped,$(DRAW_LAYOUT).def $(DRAW_LAYOUT).gds)
	signoff run $(CONFIG) $(DRAW_VARIANT) --only drc $(if $(filter default,$*),,--seed $*) -j $(DRAW_THREADS) \
		--out $(@D) > $(@D).log 2>&1

# What CI runs on every landing, in lanes side by side: the function checks of each of the six
# parts, the unit benches and the formal proofs, and the flow of each of the five layouts to
# global placement with its checks. The steps of a lane run in turn, each even when an earlier
# one failed, and a step whose input is missing fails. A step written STEP@OTHER waits until the
# step OTHER of another lane has ended: the supply-pin comparisons read the placed designs of
# other parts. Each step's log is kept in build/ci. The closing table gives each step's time and
# average cores, and the work of the whole run in core-minutes.
CI_LANE_1 := function
CI_LANE_2 := function-eco
CI_LANE_3 := function-fast
CI_LANE_4 := function-r13
CI_LANE_5 := function-compact
CI_LANE_6 := function-sixmacro
CI_LANE_7 := formal
CI_LANE_8 := model delay-pair laser-bridge
CI_LANE_9 := synth place placed-check equiv-placed early floorplan-check spare-cells grid-deck \
	checks-selftest scan-shift reset-xcheck vt-share
CI_LANE_10 := synth-fast place-fast placed-check-fast equiv-placed-fast early-fast floorplan-check-fast \
	supply-pins@place+place-r13
CI_LANE_11 := synth-r13 place-r13 placed-check-r13 equiv-placed-r13 early-r13 floorplan-check-r13
CI_LANE_12 := synth-compact place-compact placed-check-compact equiv-placed-compact early-compact \
	floorplan-check-compact
CI_LANE_13 := synth-sixmacro place-sixmacro placed-check-sixmacro equiv-placed-sixmacro early-sixmacro \
	floorplan-check-sixmacro supply-pins-sixmacro@place-compact
CI_LANES := $(foreach lane,1 2 3 4 5 6 7 8 9 10 11 12 13,"$(CI_LANE_$(lane))")

test ci:
	@python3 scripts/ci_lanes.py --make "$(MAKE)" --logs build/ci $(CI_LANES)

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
