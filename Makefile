# isq build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := isq
BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Sources
RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/isq_func.sdc
SDC_FILES := $(filter-out constraints/$(TOP)_7500_%,$(sort $(wildcard constraints/*.sdc)))

# Build products
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
export STACK_LEF := $(BUILD)/stack/isq_tech.lef
NETLIST := $(BUILD)/synth/isq_synth.v
FLOW := $(BUILD)/flow
FLOW_SOURCES := flow/common.tcl flow/settings.tcl flow/tracks.tcl $(SDC_FILES)

include tools/flow.mk
include tools/equiv.mk
include model/model.mk
include tests/formal/formal.mk

# Project checks of the layout, netlist, scan and reset
FLOORPLAN_DEF := $(FLOW)/grid.def
FINAL_DEF := $(FLOW)/final.def
FINAL_NETLIST := $(FLOW)/final.v
FINAL_GDS := $(FLOW)/final.gds
FINAL_DB := $(FLOW)/final.odb
FINAL_SPEF := $(FLOW)/final.spef
TECH_LEF := $(STACK_LEF)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
include scripts/checks/checks.mk
include tools/checks.mk

.PHONY: stack synth floorplan place place-report flow-ci check-floorplan \
        check-stack-selftest check-floorplan-selftest early clean-flow \
        cts repair route eco final gds views layout-checks signoff signoff-slack

# Rewrite a stamp only when the checksums of its inputs change, so that the
# targets behind it follow content rather than dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
.PHONY: FORCE
FORCE:

# Reduced metal stack
stack: $(STACK_LEF)

$(BUILD)/stack/inputs.sum: scripts/make_stack.tcl $(KIT_TECH_LEF) FORCE
	$(stamp)

$(STACK_LEF): export STACK_SOURCE := $(KIT_TECH_LEF)
$(STACK_LEF): $(BUILD)/stack/inputs.sum
	$(call run_script,scripts/make_stack.tcl,$(BUILD)/stack/stack.log)

# Make the stack check fail on each broken stack in tests/cases/stack
check-stack-selftest: $(STACK_LEF)
	$(if $(wildcard tests/cases/stack/*.lef),,$(error no broken stacks in tests/cases/stack))
	@for lef in $(sort $(wildcard tests/cases/stack/*.lef)); do \
	    echo "stack self-test: $$lef must be refused"; \
	    if STACK_CHECK_ONLY=1 STACK_LEF=$$lef $(ROUTER_BATCH) scripts/make_stack.tcl > $(BUILD)/stack/selftest.log 2>&1; then \
	        echo "stack self-test: FAIL, $$lef was accepted"; exit 1; \
	    fi; \
	    grep '^stack: FAIL' $(BUILD)/stack/selftest.log || { echo "stack self-test: FAIL, no verdict for $$lef"; exit 1; }; \
	done
	@echo "stack self-test: PASS"

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth/inputs.sum: tools/synth.tcl $(RTL) $(SDC_FILES) FORCE
	$(if $(RTL),,$(error no RTL in rtl/))
	$(stamp)

$(NETLIST): $(BUILD)/synth/inputs.sum
	$(run_synthesis)

# Layout stages, each restarting from the database of the stage before
define stage
$(FLOW)/$(1).sum: flow/$(1).tcl $(FLOW_SOURCES) $(2) FORCE
	$$(stamp)

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	$$(call run_stage,$(1),$(firstword $(2)))
endef

$(eval $(call stage,floorplan,$(NETLIST) $(STACK_LEF)))
$(eval $(call stage,macros,$(FLOW)/floorplan.odb))
$(eval $(call stage,pins,$(FLOW)/macros.odb))
$(eval $(call stage,taps,$(FLOW)/pins.odb))
$(eval $(call stage,grid,$(FLOW)/taps.odb))
$(eval $(call stage,scan_swap,$(FLOW)/grid.odb))
$(eval $(call stage,first_place,$(FLOW)/scan_swap.odb))
$(eval $(call stage,scan_stitch,$(FLOW)/first_place.odb))
$(eval $(call stage,global_place,$(FLOW)/scan_stitch.odb))
$(eval $(call stage,place,$(FLOW)/global_place.odb))

floorplan: $(FLOW)/grid.odb

# The grid stage writes the finished floorplan beside its database
$(FLOORPLAN_DEF): $(FLOW)/grid.odb
	@test -f $@ || { echo "$@ was not written by the grid stage"; exit 1; }
place: $(FLOW)/place.odb

# Clock tree, repair, routing, the ECO on the routed design, and fill
$(eval $(call stage,cts,$(FLOW)/place.odb))
$(eval $(call stage,repair,$(FLOW)/cts.odb flow/corners.tcl))
$(eval $(call stage,global_route,$(FLOW)/repair.odb flow/corners.tcl))
$(eval $(call stage,route,$(FLOW)/global_route.odb flow/corners.tcl))
$(eval $(call stage,eco,$(FLOW)/route.odb flow/corners.tcl))
$(eval $(call stage,final,$(FLOW)/eco.odb flow/corners.tcl))

cts: $(FLOW)/cts.odb
repair: $(FLOW)/repair.odb
route: $(FLOW)/route.odb
eco: $(FLOW)/eco.odb
final: $(FLOW)/final.odb $(FLOW)/isq_final.png

# The final stage writes the layout, netlist and parasitics beside its database
$(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef: $(FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

# GDS, with the macros as black boxes, since the kit has no layout for them
GDS_TECHNOLOGY := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(STACK_LEF) $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeregfile_.*

gds: $(FLOW)/final.gds

$(FLOW)/gds.sum: flow/gds.py $(FLOW)/final.def $(STACK_LEF) FORCE
	$(stamp)

$(FLOW)/final.gds: $(FLOW)/gds.sum
	$(call run_gds,$(FLOW)/final.def,$@)

# Picture of the routed design
$(FLOW)/final_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(FLOW)/final.def FORCE
	$(stamp)

$(FLOW)/isq_final.png: $(FLOW)/final_picture.sum
	$(call run_picture,$(FLOW)/final.def,$@)

# Hand-off views: abstract, netlist, parasitics, constraints of each mode and
# a timing model of each corner, each written in a session of its own, and the
# GDS. Each model is compared with the flat block before it is kept.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
PORT_TABLE := doc/interface.rst

# Rules of the views of one layout: $(1) folder of the final layout, $(2)
# views folder, $(3) settings file
define view_rules
$(2)/views.sum: flow/views.tcl flow/corners.tcl scripts/compare_model.tcl scripts/liberty_hold.tcl scripts/checks/port_table.py \
	$(FLOW_SOURCES) $(PORT_TABLE) $(1)/final.odb $(1)/final.spef $(1)/final.v $(filter-out flow/settings.tcl,$(3)) FORCE
	$$(stamp)

# Abstract, netlist and parasitics, with the pins in the order of the port
# table, which must list every port of the design
$(2)/$(TOP).lef: $(2)/views.sum
	@$$(PYTHON) scripts/checks/port_table.py --table $(PORT_TABLE) --netlist $(1)/final.v --top $(TOP) \
		--order $(2)/port_order.txt
	$$(call run_views,abstract,$(2)/logs/abstract.log,,$(1),$(2),$(3))

$(2)/$(TOP)_%.sdc: $(2)/views.sum
	$$(call run_views,$$*,$(2)/logs/$$*.log,,$(1),$(2),$(3))

# Write the model, time the flat block, raise the model's hold constraints
# where it reads better than the flat block, and check the result
$(2)/$(TOP)_%.lib: $(2)/views.sum $(2)/$(TOP).lef
	$$(call run_views,$$*,$(2)/logs/$$*.log,,$(1),$(2),$(3))
	$$(call run_views,flat:$$*,$(2)/logs/$$*_flat.log,scripts/compare_model.tcl,$(1),$(2),$(3))
	$$(call run_views,margin:$$*,$(2)/logs/$$*_margin.log,scripts/compare_model.tcl,$(1),$(2),$(3))
	$$(call run_views,check:$$*,$(2)/logs/$$*_check.log,scripts/compare_model.tcl,$(1),$(2),$(3))

$(2)/$(TOP).gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)

$(eval $(call view_rules,$(FLOW),$(VIEWS),flow/settings.tcl))

# Check one corner's model against the flat block again
.PHONY: views-compare views-selftest
views-compare:
	$(call run_views,check:$(VIEW_CORNER),$(VIEWS)/logs/$(VIEW_CORNER)_check.log,scripts/compare_model.tcl,$(FLOW),$(VIEWS),flow/settings.tcl)

# Make the comparison fail on a copy of the slow model whose hold at one input
# is made 5 ps better than the flat block's
views-selftest: $(VIEWS)/$(TOP)_slow.lib
	rm -rf $(VIEWS)/selftest
	mkdir -p $(VIEWS)/selftest/model
	cp -r $(VIEWS)/model/slow $(VIEWS)/selftest/model/
	cp $(VIEWS)/$(TOP).v $(VIEWS)/selftest/
	tclsh tests/cases/checks/optimistic_model.tcl $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/selftest/$(TOP)_slow.lib
	$(EXPECT_FAIL) --check model -- $(CHECKS_MAKE) views-compare VIEWS=$(VIEWS)/selftest VIEW_CORNER=slow

# Copy the abstract and the timing models into views/ for committing. A
# rebuild must reproduce them (the rebuilt check of sign-off).
.PHONY: views-commit
views-commit: views
	mkdir -p views
	cp $(VIEWS)/$(TOP).lef $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) views/

# Macro views for sign-off's power analysis, with the macros' own energy
# removed, so that each macro draws the power that the specification budgets
MACRO_POWER_VIEWS := $(BUILD)/macros/fakeregfile_64x64.lib $(BUILD)/macros/fakeregfile_32x46.lib

$(BUILD)/macros/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/macro_power_view.tcl
	tclsh scripts/macro_power_view.tcl $< $@

# Timing, congestion and a picture of the placed design
place-report: $(FLOW)/place_report.done $(FLOW)/isq_placed.png

$(FLOW)/place_report.sum: flow/report.tcl $(FLOW_SOURCES) $(FLOW)/place.odb FORCE
	$(stamp)

$(FLOW)/place_report.done: $(FLOW)/place_report.sum
	$(call run_stage,report,$(FLOW)/place.odb)
	@touch $@

$(FLOW)/picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(FLOW)/place.odb FORCE
	$(stamp)

$(FLOW)/isq_placed.png: $(FLOW)/picture.sum
	$(call run_picture,$(FLOW)/place.def,$@)

# Floorplan and scan check on the placed design
CHECK_STAGE ?= global_place

check-floorplan check-floorplan-selftest: export CHECK_DB := $(FLOW)/$(CHECK_STAGE).odb
check-floorplan check-floorplan-selftest: export CHECK_NETLIST := $(NETLIST)

check-floorplan: $(FLOW)/$(CHECK_STAGE).odb $(NETLIST)
	$(call run_script,scripts/check_floorplan.tcl,$(FLOW)/logs/check_floorplan.log)

# Make the check fail on a settings file that misses the targets
check-floorplan-selftest: $(FLOW)/$(CHECK_STAGE).odb $(NETLIST)
	@echo "floorplan self-test: tests/cases/floorplan/wrong_settings.tcl must be refused"
	@if FLOW_SETTINGS=tests/cases/floorplan/wrong_settings.tcl \
	    $(ROUTER_BATCH) scripts/check_floorplan.tcl > $(FLOW)/logs/check_selftest.log 2>&1; then \
	    echo "floorplan self-test: FAIL, the wrong settings passed"; exit 1; \
	fi
	@grep '^check: FAIL' $(FLOW)/logs/check_selftest.log || { echo "floorplan self-test: FAIL, no verdict"; exit 1; }
	@echo "floorplan self-test: PASS"

# Flow in CI: through global placement, with its checks
flow-ci: check-stack-selftest $(FLOW)/global_place.odb check-floorplan check-floorplan-selftest

# Early sign-off on the placed design
early: $(FLOW)/place.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW)/place.def

# Continuous integration: the function checks, the flow through global
# placement with its checks, the equivalence of that netlist with the RTL, the
# early sign-off of its constraints and taps, the checks' self-tests, and the
# early checks of the grade and of the compact outline, and the function
# checks of the metal revision, of the power recovery and of the age-out fix
.PHONY: ci ci-function ci-early ci-$(GRADE)
ci: ci-function flow-ci equiv-ci equiv-selftest ci-early selftest-checks selftest-feed-points ci-$(GRADE) ci-compact \
	ci-compact_eco ci-compact_lp ci-fix

ci-function:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-early: $(FLOW)/global_place.odb $(MACRO_POWER_VIEWS)
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW)/global_place.def --out $(BUILD)/signoff/ci-early

# Project checks on the final layout and netlist
LAYOUT_CHECKS := check-gds-layers check-grid-share check-slvt check-utilization check-scan-shift \
	check-reset-x check-clock-insertion
# The checks take their inputs by variable, so that their self-tests can point
# them at bad inputs without rebuilding the layout.
layout-checks: $(FLOW)/final.gds $(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final.spef $(FLOORPLAN_DEF)
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) check-feed-points-$(TOP)

# Whole sign-off after the layout and the project checks. SIGNOFF_FLAGS can
# add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_INPUTS := $(NETLIST) $(FLOW)/final.def $(FLOW)/final.gds $(MACRO_POWER_VIEWS)

# Every hand-off view is built first, so that the rebuilt check compares the
# abstract and models of this layout with their committed copies
signoff: layout-checks $(SIGNOFF_INPUTS) views
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS)

# Timing and electrical checks alone, for use between layouts
signoff-slack: $(SIGNOFF_INPUTS)
	signoff run signoff/$(TOP).toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack

# Speed grade 7500: release 1.0's routed layout closed at 1066 ps. Its ECO
# runs the release's ECO stage in rounds on a copy of the release's routed
# database, each round starting from the one before, under the grade's
# settings and constraints. The release's final stage then fills and extracts
# it.
GRADE := 7500
GRADE_BUILD := $(BUILD)/$(GRADE)
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_SETTINGS := flow/settings_$(GRADE).tcl
GRADE_SDC_FILES := $(sort $(wildcard constraints/$(TOP)_$(GRADE)_*.sdc))
GRADE_SOURCES := $(FLOW_SOURCES) $(GRADE_SETTINGS) $(GRADE_SDC_FILES) flow/corners.tcl
GRADE_ECO_ROUNDS := 1 2 3
GRADE_CONFIG := signoff/$(TOP)_$(GRADE).toml

.PHONY: grade-$(GRADE) final-$(GRADE) views-$(GRADE) views-commit-$(GRADE) paths-release-$(GRADE) paths-$(GRADE) \
	layout-checks-$(GRADE) signoff-$(GRADE) signoff-slack-$(GRADE)

# One grade stage: $(1) database name, $(2) stage script, $(3) input database
define grade_stage
$(GRADE_FLOW)/$(1).sum: flow/$(2).tcl $(GRADE_SOURCES) $(3) FORCE
	$$(stamp)

$(GRADE_FLOW)/$(1).odb: $(GRADE_FLOW)/$(1).sum
	$$(call run_stage_with,$(2),$(3),$(GRADE_FLOW)/logs/$(1).log,$(GRADE_SETTINGS))
endef

GRADE_ECO_INPUTS := $(FLOW)/eco.odb $(patsubst %,$(GRADE_FLOW)/eco_%.odb,$(GRADE_ECO_ROUNDS))
$(foreach round,$(GRADE_ECO_ROUNDS),$(eval $(call grade_stage,eco_$(round),eco,$(word $(round),$(GRADE_ECO_INPUTS)))))
$(eval $(call grade_stage,final,final,$(GRADE_FLOW)/eco_$(lastword $(GRADE_ECO_ROUNDS)).odb))

final-$(GRADE): $(GRADE_FLOW)/final.odb $(GRADE_FLOW)/final.gds $(GRADE_FLOW)/$(TOP)_final.png

$(GRADE_FLOW)/final.def $(GRADE_FLOW)/final.v $(GRADE_FLOW)/final.spef: $(GRADE_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(GRADE_FLOW)/gds.sum: flow/gds.py $(GRADE_FLOW)/final.def $(STACK_LEF) FORCE
	$(stamp)

$(GRADE_FLOW)/final.gds: $(GRADE_FLOW)/gds.sum
	$(call run_gds,$(GRADE_FLOW)/final.def,$@)

$(GRADE_FLOW)/final_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(GRADE_FLOW)/final.def FORCE
	$(stamp)

$(GRADE_FLOW)/$(TOP)_final.png: $(GRADE_FLOW)/final_picture.sum
	$(call run_picture,$(GRADE_FLOW)/final.def,$@)

# Failing endpoints by class, at both corners in both modes: $(1) layout
# database, $(2) its parasitics, $(3) output folder
PATHS_CORNERS := slow fast
PATHS_MODES := func shift
PATHS_SDC_func := constraints/$(TOP)_$(GRADE)_func.sdc
PATHS_SDC_shift := constraints/$(TOP)_shift.sdc

define endpoint_paths
	@mkdir -p $(3)
	$(foreach corner,$(PATHS_CORNERS),$(foreach mode,$(PATHS_MODES),
	@echo "paths: $(corner) corner, mode $(mode), from $(1)"
	$(call run_script_with,scripts/endpoint_paths.tcl,$(1),$(3)/$(corner)_$(mode).log,$(GRADE_SETTINGS),\
	    PATHS_CORNER=$(corner) PATHS_MODE=$(mode) PATHS_SDC=$(PATHS_SDC_$(mode)) PATHS_SPEF=$(2) \
	    PATHS_TABLE=$(3)/$(corner)_$(mode).tsv)
	@grep '^paths:' $(3)/$(corner)_$(mode).log))
	$(PYTHON) scripts/endpoint_classes.py $(foreach corner,$(PATHS_CORNERS),$(foreach mode,$(PATHS_MODES),\
	    $(3)/$(corner)_$(mode).tsv)) --out $(3)/classes.txt
endef

# Release 1.0's layout under the grade's constraints, and the grade's layout
paths-release-$(GRADE): $(FLOW)/final.odb $(FLOW)/final.spef
	$(call endpoint_paths,$(FLOW)/final.odb,$(FLOW)/final.spef,$(GRADE_BUILD)/paths/release)

paths-$(GRADE): $(GRADE_FLOW)/final.odb $(GRADE_FLOW)/final.spef
	$(call endpoint_paths,$(GRADE_FLOW)/final.odb,$(GRADE_FLOW)/final.spef,$(GRADE_BUILD)/paths/final)

# Hand-off views of the grade. The abstract stays release 1.0's, which the
# grade's sign-off holds frozen. The abstract written from the grade's layout
# must equal the committed one, obstructions included.
views-$(GRADE): $(GRADE_VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(GRADE_VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(GRADE_VIEWS)/$(TOP)_%.lib) $(GRADE_VIEWS)/$(TOP).lef
	@cmp -s $(GRADE_VIEWS)/$(TOP).lef views/$(TOP).lef \
	    || { echo "views-$(GRADE): FAIL, the abstract of the grade's layout differs from views/$(TOP).lef"; exit 1; }
	@echo "views-$(GRADE): the abstract of the grade's layout equals views/$(TOP).lef"

$(eval $(call view_rules,$(GRADE_FLOW),$(GRADE_VIEWS),$(GRADE_SETTINGS)))

views-commit-$(GRADE): views-$(GRADE)
	mkdir -p views/$(GRADE)
	cp $(VIEW_CORNERS:%=$(GRADE_VIEWS)/$(TOP)_%.lib) views/$(GRADE)/

# Project checks on the grade's layout. The floorplan is release 1.0's.
GRADE_CHECK_FILES := FINAL_GDS=$(GRADE_FLOW)/final.gds FINAL_DEF=$(GRADE_FLOW)/final.def \
	FINAL_NETLIST=$(GRADE_FLOW)/final.v FINAL_DB=$(GRADE_FLOW)/final.odb FINAL_SPEF=$(GRADE_FLOW)/final.spef \
	CLOCK_BUILD=$(GRADE_BUILD)/checks/clock SCAN_BUILD=$(GRADE_BUILD)/checks/scan CLOCK_SDC=$(PATHS_SDC_func)

layout-checks-$(GRADE): $(GRADE_FLOW)/final.gds $(GRADE_FLOW)/final.def $(GRADE_FLOW)/final.v $(GRADE_FLOW)/final.spef \
	$(FLOORPLAN_DEF)
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) $(GRADE_CHECK_FILES)
	$(MAKE) --no-print-directory check-feed-points-$(TOP)_$(GRADE)

GRADE_SIGNOFF_INPUTS := $(NETLIST) $(FLOW)/final.def $(GRADE_FLOW)/final.def $(GRADE_FLOW)/final.gds $(MACRO_POWER_VIEWS)

grade-$(GRADE): final-$(GRADE) paths-$(GRADE) views-$(GRADE)

signoff-$(GRADE): layout-checks-$(GRADE) $(GRADE_SIGNOFF_INPUTS) views-$(GRADE) paths-$(GRADE)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full-$(GRADE) $(SIGNOFF_FLAGS)

# Continuous integration of the grade: its configuration, the bench at its
# clock, and the early sign-off of its constraints on release 1.0's placed
# design. Its layout, timing and views are left to make signoff-$(GRADE).
ci-$(GRADE): $(FLOW)/global_place.odb
	signoff validate $(GRADE_CONFIG)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci-function-$(GRADE)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(FLOW)/global_place.def --out $(BUILD)/signoff/ci-early-$(GRADE)

signoff-slack-$(GRADE): $(GRADE_SIGNOFF_INPUTS)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack-$(GRADE)

# Compact outline: release 1.0's synthesized netlist laid out anew in a
# smaller die, with spare cells, under its own settings and build folder
COMPACT := compact
COMPACT_BUILD := $(BUILD)/$(COMPACT)
COMPACT_FLOW := $(COMPACT_BUILD)/flow
COMPACT_VIEWS := $(COMPACT_BUILD)/views
COMPACT_SETTINGS := flow/settings_$(COMPACT).tcl
COMPACT_SOURCES := $(FLOW_SOURCES) $(COMPACT_SETTINGS)
COMPACT_CONFIG := signoff/$(TOP)_$(COMPACT).toml
COMPACT_UTILIZATION_PCT := 58

.PHONY: floorplan-$(COMPACT) place-$(COMPACT) place-report-$(COMPACT) final-$(COMPACT) views-$(COMPACT) \
	views-commit-$(COMPACT) check-floorplan-$(COMPACT) layout-checks-$(COMPACT) signoff-$(COMPACT) \
	signoff-slack-$(COMPACT) ci-$(COMPACT)

# One stage of the derivative: $(1) stage, $(2) inputs, the database first
define compact_stage
$(COMPACT_FLOW)/$(1).sum: flow/$(1).tcl $(COMPACT_SOURCES) $(2) FORCE
	$$(stamp)

$(COMPACT_FLOW)/$(1).odb: $(COMPACT_FLOW)/$(1).sum
	$$(call run_stage_with,$(1),$(firstword $(2)),$(COMPACT_FLOW)/logs/$(1).log,$(COMPACT_SETTINGS))
endef

$(eval $(call compact_stage,floorplan,$(NETLIST) $(STACK_LEF)))
$(eval $(call compact_stage,macros,$(COMPACT_FLOW)/floorplan.odb))
$(eval $(call compact_stage,pins,$(COMPACT_FLOW)/macros.odb))
$(eval $(call compact_stage,taps,$(COMPACT_FLOW)/pins.odb))
$(eval $(call compact_stage,spares,$(COMPACT_FLOW)/taps.odb))
$(eval $(call compact_stage,grid,$(COMPACT_FLOW)/spares.odb))
$(eval $(call compact_stage,scan_swap,$(COMPACT_FLOW)/grid.odb))
$(eval $(call compact_stage,first_place,$(COMPACT_FLOW)/scan_swap.odb))
$(eval $(call compact_stage,scan_stitch,$(COMPACT_FLOW)/first_place.odb))
$(eval $(call compact_stage,global_place,$(COMPACT_FLOW)/scan_stitch.odb))
$(eval $(call compact_stage,place,$(COMPACT_FLOW)/global_place.odb))
$(eval $(call compact_stage,cts,$(COMPACT_FLOW)/place.odb))
$(eval $(call compact_stage,repair,$(COMPACT_FLOW)/cts.odb flow/corners.tcl))
$(eval $(call compact_stage,global_route,$(COMPACT_FLOW)/repair.odb flow/corners.tcl))
$(eval $(call compact_stage,route,$(COMPACT_FLOW)/global_route.odb flow/corners.tcl))
$(eval $(call compact_stage,eco,$(COMPACT_FLOW)/route.odb flow/corners.tcl))
$(eval $(call compact_stage,final,$(COMPACT_FLOW)/eco.odb flow/corners.tcl))

floorplan-$(COMPACT): $(COMPACT_FLOW)/grid.odb
place-$(COMPACT): $(COMPACT_FLOW)/place.odb
final-$(COMPACT): $(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.gds $(COMPACT_FLOW)/$(TOP)_final.png

$(COMPACT_FLOW)/grid.def: $(COMPACT_FLOW)/grid.odb
	@test -f $@ || { echo "$@ was not written by the grid stage"; exit 1; }

$(COMPACT_FLOW)/global_place.def $(COMPACT_FLOW)/global_place.v: $(COMPACT_FLOW)/global_place.odb
	@test -f $@ || { echo "$@ was not written by the global placement stage"; exit 1; }

$(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.v $(COMPACT_FLOW)/final.spef: $(COMPACT_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(COMPACT_FLOW)/gds.sum: flow/gds.py $(COMPACT_FLOW)/final.def $(STACK_LEF) FORCE
	$(stamp)

$(COMPACT_FLOW)/final.gds: $(COMPACT_FLOW)/gds.sum
	$(call run_gds,$(COMPACT_FLOW)/final.def,$@)

$(COMPACT_FLOW)/final_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(COMPACT_FLOW)/final.def FORCE
	$(stamp)

$(COMPACT_FLOW)/$(TOP)_final.png: $(COMPACT_FLOW)/final_picture.sum
	$(call run_picture,$(COMPACT_FLOW)/final.def,$@)

# Placed timing, region densities, congestion and a picture of the placed
# derivative
place-report-$(COMPACT): $(COMPACT_FLOW)/place_report.done $(COMPACT_FLOW)/$(TOP)_placed.png

$(COMPACT_FLOW)/place_report.sum: flow/report.tcl $(COMPACT_SOURCES) $(COMPACT_FLOW)/place.odb FORCE
	$(stamp)

$(COMPACT_FLOW)/place_report.done: $(COMPACT_FLOW)/place_report.sum
	$(call run_stage_with,report,$(COMPACT_FLOW)/place.odb,$(COMPACT_FLOW)/logs/place_report.log,$(COMPACT_SETTINGS))
	@touch $@

$(COMPACT_FLOW)/placed_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(COMPACT_FLOW)/place.odb FORCE
	$(stamp)

$(COMPACT_FLOW)/$(TOP)_placed.png: $(COMPACT_FLOW)/placed_picture.sum
	$(call run_picture,$(COMPACT_FLOW)/place.def,$@)

# Floorplan and scan check of the placed derivative, against its own
# utilization target
check-floorplan-$(COMPACT): export CHECK_DB := $(COMPACT_FLOW)/global_place.odb
check-floorplan-$(COMPACT): export CHECK_NETLIST := $(NETLIST)
check-floorplan-$(COMPACT): export FLOW_SETTINGS := $(COMPACT_SETTINGS)
check-floorplan-$(COMPACT): export CHECK_UTILIZATION := 0.$(COMPACT_UTILIZATION_PCT)

check-floorplan-$(COMPACT): $(COMPACT_FLOW)/global_place.odb $(NETLIST)
	$(call run_script,scripts/check_floorplan.tcl,$(COMPACT_FLOW)/logs/check_floorplan.log)

# Hand-off views of the derivative, with its own abstract
views-$(COMPACT): $(COMPACT_VIEWS)/$(TOP).lef $(COMPACT_VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(COMPACT_VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(COMPACT_VIEWS)/$(TOP)_%.lib)

$(eval $(call view_rules,$(COMPACT_FLOW),$(COMPACT_VIEWS),$(COMPACT_SETTINGS)))

views-commit-$(COMPACT): views-$(COMPACT)
	mkdir -p views/$(COMPACT)
	cp $(COMPACT_VIEWS)/$(TOP).lef $(VIEW_CORNERS:%=$(COMPACT_VIEWS)/$(TOP)_%.lib) views/$(COMPACT)/

# Project checks on the derivative's layout, spare cells included
COMPACT_CHECK_FILES := FINAL_GDS=$(COMPACT_FLOW)/final.gds FINAL_DEF=$(COMPACT_FLOW)/final.def \
	FINAL_NETLIST=$(COMPACT_FLOW)/final.v FINAL_DB=$(COMPACT_FLOW)/final.odb FINAL_SPEF=$(COMPACT_FLOW)/final.spef \
	FLOORPLAN_DEF=$(COMPACT_FLOW)/grid.def UTILIZATION_TARGET_PCT=$(COMPACT_UTILIZATION_PCT) \
	CLOCK_BUILD=$(COMPACT_BUILD)/checks/clock SCAN_BUILD=$(COMPACT_BUILD)/checks/scan

layout-checks-$(COMPACT): $(COMPACT_FLOW)/final.gds $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.v \
	$(COMPACT_FLOW)/final.spef $(COMPACT_FLOW)/grid.def
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) check-spare-cells $(COMPACT_CHECK_FILES)
	$(MAKE) --no-print-directory check-feed-points-$(TOP)_$(COMPACT)

# Make the spare cell check fail on copies of the placed derivative with one
# group short of its XOR2, and with a spare inverter's output joined to a tie
# net
.PHONY: selftest-spare-cells
selftest-spare-cells: $(COMPACT_FLOW)/global_place.def
	mkdir -p $(CHECKS_BUILD)/selftest
	sed -e 's/spare_3_2_xor2/logic_3_2_xor2/g' $< > $(CHECKS_BUILD)/selftest/spare_missing.def
	$(EXPECT_FAIL) --check spare_cells -- $(CHECKS_MAKE) check-spare-cells \
		SPARE_DEF=$(CHECKS_BUILD)/selftest/spare_missing.def
	sed -e 's/( spare_0_0_tie_0 L )/( spare_0_0_tie_0 L ) ( spare_0_0_inv_0 Y )/' $< \
		> $(CHECKS_BUILD)/selftest/spare_output.def
	$(EXPECT_FAIL) --check spare_cells -- $(CHECKS_MAKE) check-spare-cells \
		SPARE_DEF=$(CHECKS_BUILD)/selftest/spare_output.def

COMPACT_SIGNOFF_INPUTS := $(NETLIST) $(FLOW)/final.def $(COMPACT_FLOW)/final.def $(COMPACT_FLOW)/final.gds \
	$(MACRO_POWER_VIEWS)

signoff-$(COMPACT): layout-checks-$(COMPACT) $(COMPACT_SIGNOFF_INPUTS) views-$(COMPACT)
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full-$(COMPACT) $(SIGNOFF_FLAGS)

signoff-slack-$(COMPACT): $(COMPACT_SIGNOFF_INPUTS)
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack-$(COMPACT)

# Continuous integration of the derivative: its configuration, its
# floorplan through global placement with the floorplan check, and the early
# sign-off of its constraints and taps. Its routing, timing and views are
# left to make signoff-$(COMPACT).
ci-$(COMPACT): $(COMPACT_FLOW)/global_place.odb $(MACRO_POWER_VIEWS)
	signoff validate $(COMPACT_CONFIG)
	$(MAKE) --no-print-directory check-floorplan-$(COMPACT)
	$(MAKE) --no-print-directory check-utilization $(COMPACT_CHECK_FILES)
	$(MAKE) --no-print-directory check-spare-cells SPARE_DEF=$(COMPACT_FLOW)/global_place.def
	$(MAKE) --no-print-directory selftest-spare-cells
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --early $(COMPACT_FLOW)/global_place.def \
	    --out $(BUILD)/signoff/ci-early-$(COMPACT)

# Metal revision of the compact outline: the dispatch throttle made from the
# spare cells of release 1.2's routed layout. The RTL and bench changes are
# patches in eco/, applied to copies of rtl/ and tb/ in the level's build
# folder, so that rtl/ and tb/ stay as the releases before it built them.
ECO := compact_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_FLOW := $(ECO_BUILD)/flow
ECO_VIEWS := $(ECO_BUILD)/views
ECO_SETTINGS := flow/settings_$(ECO).tcl
ECO_SOURCES := $(COMPACT_SOURCES) $(ECO_SETTINGS)
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml
ECO_PATCHES := eco/throttle_bench.patch eco/throttle_rtl.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_BENCH := $(patsubst tb/%,$(ECO_BUILD)/tb/%,$(sort $(wildcard tb/*.sv)))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP)_synth.v
ECO_SPARE_NETLIST := $(ECO_BUILD)/spare_synth/$(TOP)_synth.v
ECO_SPARE_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
	AOI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R ICGx1_ASAP7_75t_R \
	TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R

.PHONY: sources-$(ECO) synth-$(ECO) eco-$(ECO) final-$(ECO) views-$(ECO) views-commit-$(ECO) \
	layout-checks-$(ECO) signoff-$(ECO) signoff-slack-$(ECO) ci-$(ECO) final-compact-eco views-compact-eco \
	signoff-compact-eco

# Copy rtl/ and tb/ and apply the patches in name order
sources-$(ECO): $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.sum: $(RTL) $(sort $(wildcard tb/*.sv)) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sum
	$(if $(ECO_PATCHES),,$(error no patches in eco/))
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -r rtl tb $(ECO_BUILD)/
	@for patch in $(ECO_PATCHES); do \
	    echo "sources: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_BUILD) < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_BUILD)/sources.done

# The level's synthesis netlist, and the same RTL mapped onto the spare
# cells' kinds alone, from which the ECO stage copies the new cones
synth-$(ECO): $(ECO_NETLIST) $(ECO_SPARE_NETLIST)

$(ECO_BUILD)/synth/inputs.sum: tools/synth.tcl $(ECO_RTL) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_NETLIST): RTL := $(ECO_RTL)
$(ECO_NETLIST): $(ECO_BUILD)/synth/inputs.sum
	$(run_synthesis)

$(ECO_BUILD)/spare_synth/inputs.sum: tools/synth.tcl $(ECO_RTL) $(SDC_FILES) FORCE
	$(stamp)

$(ECO_SPARE_NETLIST): RTL := $(ECO_RTL)
$(ECO_SPARE_NETLIST): export SYNTH_ONLY_CELLS := $(ECO_SPARE_CELLS)
$(ECO_SPARE_NETLIST): export SYNTH_KEEP_NETS := u_dispatch.allow
$(ECO_SPARE_NETLIST): export SYNTH_EFFORT := low
$(ECO_SPARE_NETLIST): $(ECO_BUILD)/spare_synth/inputs.sum
	$(run_synthesis)

# The cones of the four new registers and of the allow net, mapped onto the
# spare kinds. Buffers and inverter pairs are left out.
ECO_CONES := $(ECO_BUILD)/cones.tsv
ECO_REGISTERS := 'u_dispatch.throttle[[]0]*' 'u_dispatch.throttle[[]1]*' 'u_dispatch.phase[[]0]*' 'u_dispatch.phase[[]1]*'
ECO_KEPT_NETS := u_dispatch.allow

$(ECO_CONES): scripts/eco_cones.py scripts/checks/verilog_netlist.py $(ECO_SPARE_NETLIST)
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_SPARE_NETLIST) --registers $(ECO_REGISTERS) \
	    --kept $(ECO_KEPT_NETS) --gates $(filter-out DFF% ICG% TIE%,$(ECO_SPARE_CELLS)) --output $@.new
	@mv -f $@.new $@

# The ECO stage on a copy of release 1.2's routed and filled database, then
# the final stage, which finds no gap to fill, writes the layout and extracts
$(ECO_FLOW)/throttle_eco.sum: flow/throttle_eco.tcl $(ECO_SOURCES) flow/corners.tcl $(COMPACT_FLOW)/final.odb \
	$(ECO_CONES) FORCE
	$(stamp)

$(ECO_FLOW)/throttle_eco.odb: export ECO_CONES := $(ECO_CONES)
$(ECO_FLOW)/throttle_eco.odb: $(ECO_FLOW)/throttle_eco.sum
	$(call run_stage_with,throttle_eco,$(COMPACT_FLOW)/final.odb,$(ECO_FLOW)/logs/throttle_eco.log,$(ECO_SETTINGS))

$(ECO_FLOW)/final.sum: flow/final.tcl $(ECO_SOURCES) flow/corners.tcl $(ECO_FLOW)/throttle_eco.odb FORCE
	$(stamp)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.sum
	$(call run_stage_with,final,$(ECO_FLOW)/throttle_eco.odb,$(ECO_FLOW)/logs/final.log,$(ECO_SETTINGS))

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(ECO_FLOW)/gds.sum: flow/gds.py $(ECO_FLOW)/final.def $(STACK_LEF) FORCE
	$(stamp)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.sum
	$(call run_gds,$(ECO_FLOW)/final.def,$@)

$(ECO_FLOW)/final_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(ECO_FLOW)/final.def FORCE
	$(stamp)

$(ECO_FLOW)/$(TOP)_final.png: $(ECO_FLOW)/final_picture.sum
	$(call run_picture,$(ECO_FLOW)/final.def,$@)

# The nets routed again and the used spares over the die. The selection
# commands need the viewer's window, which runs off screen.
$(ECO_FLOW)/$(TOP)_patch.png: flow/patch_picture.tcl $(ECO_FLOW)/final.def $(ECO_FLOW)/throttle_eco.odb
	@PICTURE_DEF=$(ECO_FLOW)/final.def PICTURE_PNG=$@ PICTURE_NETS=$(ECO_FLOW)/throttle_eco/rerouted.txt \
	    PICTURE_CELLS=$(ECO_FLOW)/throttle_eco/used_spares.tsv FLOW_SETTINGS=$(ECO_SETTINGS) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -gui -threads $(THREADS) -no_splash -exit flow/patch_picture.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	@grep '^flow:' $(basename $@).log

eco-$(ECO): $(ECO_FLOW)/throttle_eco.odb
final-$(ECO) final-compact-eco: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds $(ECO_FLOW)/$(TOP)_final.png \
	$(ECO_FLOW)/$(TOP)_patch.png $(ECO_NETLIST)

$(ECO_FLOW)/throttle_eco/used_spares.tsv: $(ECO_FLOW)/throttle_eco.odb
	@test -f $@ || { echo "$@ was not written by the ECO stage"; exit 1; }

# Hand-off views of the revision. The abstract must equal release 1.2's,
# since no pin or obstruction moves; the timing models are its own.
views-$(ECO) views-compact-eco: $(ECO_VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(ECO_VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(ECO_VIEWS)/$(TOP)_%.lib) $(ECO_VIEWS)/$(TOP).lef
	@cmp -s $(ECO_VIEWS)/$(TOP).lef views/$(COMPACT)/$(TOP).lef \
	    || { echo "views-$(ECO): FAIL, the abstract of the revision differs from views/$(COMPACT)/$(TOP).lef"; exit 1; }
	@echo "views-$(ECO): the abstract of the revision equals views/$(COMPACT)/$(TOP).lef"

$(eval $(call view_rules,$(ECO_FLOW),$(ECO_VIEWS),$(ECO_SETTINGS)))

views-commit-$(ECO): views-$(ECO)
	mkdir -p views/$(ECO)
	cp $(VIEW_CORNERS:%=$(ECO_VIEWS)/$(TOP)_%.lib) views/$(ECO)/

# Project checks on the revision's layout: the used spares count as logic,
# and the new flops as members of their chain
ECO_USED_SPARES := $(ECO_FLOW)/throttle_eco/used_spares.tsv
ECO_CHECK_FILES := FINAL_GDS=$(ECO_FLOW)/final.gds FINAL_DEF=$(ECO_FLOW)/final.def \
	FINAL_NETLIST=$(ECO_FLOW)/final.v FINAL_DB=$(ECO_FLOW)/final.odb FINAL_SPEF=$(ECO_FLOW)/final.spef \
	FLOORPLAN_DEF=$(COMPACT_FLOW)/grid.def UTILIZATION_TARGET_PCT=$(COMPACT_UTILIZATION_PCT) \
	CLOCK_BUILD=$(ECO_BUILD)/checks/clock SCAN_BUILD=$(ECO_BUILD)/checks/scan SPARE_USED=$(ECO_USED_SPARES) \
	RTL_FILES="$(ECO_RTL)"

check-floorplan-$(ECO): export CHECK_DB := $(ECO_FLOW)/final.odb
check-floorplan-$(ECO): export CHECK_NETLIST := $(NETLIST)
check-floorplan-$(ECO): export FLOW_SETTINGS := $(ECO_SETTINGS)
check-floorplan-$(ECO): export CHECK_UTILIZATION := 0.$(COMPACT_UTILIZATION_PCT)
check-floorplan-$(ECO): export CHECK_USED_SPARES := $(ECO_USED_SPARES)

.PHONY: check-floorplan-$(ECO) selftest-$(ECO)
check-floorplan-$(ECO): $(ECO_FLOW)/final.odb $(NETLIST)
	$(call run_script,scripts/check_floorplan.tcl,$(ECO_FLOW)/logs/check_floorplan.log)

layout-checks-$(ECO): $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef \
	$(COMPACT_FLOW)/grid.def $(ECO_USED_SPARES) $(ECO_RTL)
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) check-spare-cells $(ECO_CHECK_FILES)
	$(MAKE) --no-print-directory check-floorplan-$(ECO)
	$(MAKE) --no-print-directory selftest-$(ECO)
	$(MAKE) --no-print-directory check-feed-points-$(TOP)_$(ECO)

# Make the spare cell check fail on a list that calls a tied spare used, and
# the chain trace fail on a netlist whose spare flop for phase[1] takes its
# scan input from a tie net
ECO_FREE_SPARE := spare_0_0_nand2_0
selftest-$(ECO): $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_USED_SPARES)
	mkdir -p $(ECO_BUILD)/checks/selftest
	grep -q '^$(ECO_FREE_SPARE)\b' $(ECO_USED_SPARES) && { echo "selftest: $(ECO_FREE_SPARE) is used"; exit 1; } || true
	{ cat $(ECO_USED_SPARES); printf '$(ECO_FREE_SPARE)\t$(ECO_FREE_SPARE)\tNAND2x1_ASAP7_75t_R\tno logic\n'; } \
		> $(ECO_BUILD)/checks/selftest/used_tied.tsv
	$(EXPECT_FAIL) --check spare_cells -- $(CHECKS_MAKE) check-spare-cells SPARE_DEF=$(ECO_FLOW)/final.def \
		SPARE_USED=$(ECO_BUILD)/checks/selftest/used_tied.tsv
	flop=$$(awk -F '\t' '$$4 ~ /^register u_dispatch.phase.1/ { print $$1 }' $(ECO_USED_SPARES)); \
	    test -n "$$flop" || { echo "selftest: no spare flop holds the phase"; exit 1; }; \
	    sed -e "/ $$flop (/,/;/ s/\.SI([^)]*)/.SI(spare_0_0_low_0)/" $(ECO_FLOW)/final.v \
		> $(ECO_BUILD)/checks/selftest/flop_off_chain.v
	cmp -s $(ECO_FLOW)/final.v $(ECO_BUILD)/checks/selftest/flop_off_chain.v \
		&& { echo "selftest: the netlist was not changed"; exit 1; } || true
	$(EXPECT_FAIL) --check scan_chains -- $(CHECKS_MAKE) check-scan-shift SPARE_USED=$(ECO_USED_SPARES) \
		FINAL_NETLIST=$(ECO_BUILD)/checks/selftest/flop_off_chain.v SCAN_BUILD=$(ECO_BUILD)/checks/selftest/scan

ECO_SIGNOFF_INPUTS := $(ECO_NETLIST) $(COMPACT_FLOW)/final.def $(ECO_FLOW)/final.def $(ECO_FLOW)/final.gds \
	$(MACRO_POWER_VIEWS) $(ECO_RTL) $(ECO_BENCH)

signoff-$(ECO) signoff-compact-eco: layout-checks-$(ECO) $(ECO_SIGNOFF_INPUTS) views-$(ECO)
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full-$(ECO) $(SIGNOFF_FLAGS)

signoff-slack-$(ECO): $(ECO_SIGNOFF_INPUTS)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack-$(ECO)

# Continuous integration of the revision: the patches, its configuration, and
# the function checks of the patched RTL and bench. Its layout, timing and
# views are left to make signoff-compact-eco.
ci-$(ECO): $(ECO_RTL) $(ECO_BENCH)
	signoff validate $(ECO_CONFIG)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci-function-$(ECO)

# Power recovery of the compact outline: release 1.3's function laid out anew
# on the compact floorplan from a synthesis of the throttle's RTL with the
# power patch on top. rtl/, tb/ and the revision's patches stay as release 1.3
# built them.
LP := compact_lp
LP_BUILD := $(BUILD)/$(LP)
LP_FLOW := $(LP_BUILD)/flow
LP_VIEWS := $(LP_BUILD)/views
LP_SETTINGS := flow/settings_$(LP).tcl
LP_SOURCES = $(COMPACT_SOURCES) $(LP_SETTINGS) $(LP_POWER_HOOK) $(LP_POWER_VCD)
LP_CONFIG := signoff/$(TOP)_$(LP).toml
LP_PATCHES := $(ECO_PATCHES) eco/power_rtl.patch eco/ageout_rtl.patch eco/ageout_bench.patch
LP_RTL := $(patsubst rtl/%,$(LP_BUILD)/rtl/%,$(RTL))
LP_BENCH := $(patsubst tb/%,$(LP_BUILD)/tb/%,$(sort $(wildcard tb/*.sv)))
LP_NETLIST := $(LP_BUILD)/synth/$(TOP)_synth.v

include tools/power.mk

.PHONY: sources-$(LP) synth-$(LP) place-$(LP) cts-$(LP) final-$(LP) views-$(LP) views-commit-$(LP) timing-ageout-$(LP) \
	layout-checks-$(LP) signoff-$(LP) signoff-slack-$(LP) ci-$(LP) final-compact-lp views-compact-lp \
	signoff-compact-lp

# Copy rtl/ and tb/ and apply the throttle's patches, then the power patch
sources-$(LP): $(LP_BUILD)/sources.done

$(LP_BUILD)/sources.sum: $(RTL) $(sort $(wildcard tb/*.sv)) $(LP_PATCHES) FORCE
	$(stamp)

$(LP_BUILD)/sources.done: $(LP_BUILD)/sources.sum
	rm -rf $(LP_BUILD)/rtl $(LP_BUILD)/tb
	mkdir -p $(LP_BUILD)
	cp -r rtl tb $(LP_BUILD)/
	@for patch in $(LP_PATCHES); do \
	    echo "sources: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(LP_BUILD) < $$patch || exit 1; \
	done
	@touch $@

$(LP_RTL) $(LP_BENCH): $(LP_BUILD)/sources.done

# The level's synthesis netlist
synth-$(LP): $(LP_NETLIST)

$(LP_BUILD)/synth/inputs.sum: tools/synth.tcl $(LP_RTL) $(SDC_FILES) FORCE
	$(stamp)

$(LP_NETLIST): RTL := $(LP_RTL)
$(LP_NETLIST): $(LP_BUILD)/synth/inputs.sum
	$(run_synthesis)

# One stage of the level: $(1) stage, $(2) inputs, the database first
define lp_stage
$(LP_FLOW)/$(1).sum: flow/$(1).tcl $(LP_SOURCES) $(2) FORCE
	$$(stamp)

$(LP_FLOW)/$(1).odb: $(LP_FLOW)/$(1).sum
	$$(call run_stage_with,$(1),$(firstword $(2)),$(LP_FLOW)/logs/$(1).log,$(LP_SETTINGS))
endef

$(eval $(call lp_stage,floorplan,$(LP_NETLIST) $(STACK_LEF)))
$(eval $(call lp_stage,macros,$(LP_FLOW)/floorplan.odb))
$(eval $(call lp_stage,pins,$(LP_FLOW)/macros.odb))
$(eval $(call lp_stage,taps,$(LP_FLOW)/pins.odb))
$(eval $(call lp_stage,spares,$(LP_FLOW)/taps.odb))
$(eval $(call lp_stage,grid,$(LP_FLOW)/spares.odb))
$(eval $(call lp_stage,scan_swap,$(LP_FLOW)/grid.odb))
$(eval $(call lp_stage,first_place,$(LP_FLOW)/scan_swap.odb))
$(eval $(call lp_stage,scan_stitch,$(LP_FLOW)/first_place.odb))
$(eval $(call lp_stage,global_place,$(LP_FLOW)/scan_stitch.odb))
$(eval $(call lp_stage,place,$(LP_FLOW)/global_place.odb))
$(eval $(call lp_stage,cts,$(LP_FLOW)/place.odb))
$(eval $(call lp_stage,repair,$(LP_FLOW)/cts.odb flow/corners.tcl))
$(eval $(call lp_stage,global_route,$(LP_FLOW)/repair.odb flow/corners.tcl))
$(eval $(call lp_stage,route,$(LP_FLOW)/global_route.odb flow/corners.tcl))
$(eval $(call lp_stage,eco,$(LP_FLOW)/route.odb flow/corners.tcl))
$(eval $(call lp_stage,final,$(LP_FLOW)/eco.odb flow/corners.tcl))

place-$(LP): $(LP_FLOW)/place.odb
cts-$(LP): $(LP_FLOW)/cts.odb
final-$(LP) final-compact-lp: $(LP_FLOW)/final.odb $(LP_FLOW)/final.gds $(LP_FLOW)/$(TOP)_final.png

$(LP_FLOW)/grid.def: $(LP_FLOW)/grid.odb
	@test -f $@ || { echo "$@ was not written by the grid stage"; exit 1; }

$(LP_FLOW)/global_place.def: $(LP_FLOW)/global_place.odb
	@test -f $@ || { echo "$@ was not written by the global placement stage"; exit 1; }

$(LP_FLOW)/final.def $(LP_FLOW)/final.v $(LP_FLOW)/final.spef: $(LP_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(LP_FLOW)/gds.sum: flow/gds.py $(LP_FLOW)/final.def $(STACK_LEF) FORCE
	$(stamp)

$(LP_FLOW)/final.gds: $(LP_FLOW)/gds.sum
	$(call run_gds,$(LP_FLOW)/final.def,$@)

$(LP_FLOW)/final_picture.sum: flow/picture.tcl flow/common.tcl flow/settings.tcl $(LP_FLOW)/final.def FORCE
	$(stamp)

$(LP_FLOW)/$(TOP)_final.png: $(LP_FLOW)/final_picture.sum
	$(call run_picture,$(LP_FLOW)/final.def,$@)

# Setup paths from the age-out counts and the settings register, the two sides
# of the compare that the age-out mend puts into the select loop
timing-ageout-$(LP): export FLOW_SETTINGS := $(LP_SETTINGS)
timing-ageout-$(LP): export AGEOUT_TIMING_DB := $(LP_FLOW)/final
timing-ageout-$(LP): $(LP_FLOW)/final.odb $(LP_FLOW)/final.spef
	$(call run_script,scripts/ageout_timing.tcl,$(LP_BUILD)/timing/ageout.log)

# Hand-off views of the level. Its abstract is its own, since its supply
# pins are the edge-fed grid's M6 and M7 straps.
views-$(LP) views-compact-lp: $(LP_VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(LP_VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(LP_VIEWS)/$(TOP)_%.lib) $(LP_VIEWS)/$(TOP).lef

$(eval $(call view_rules,$(LP_FLOW),$(LP_VIEWS),$(LP_SETTINGS)))

views-commit-$(LP): views-$(LP)
	mkdir -p views/$(LP)
	cp $(LP_VIEWS)/$(TOP).lef $(VIEW_CORNERS:%=$(LP_VIEWS)/$(TOP)_%.lib) views/$(LP)/

# Project checks on the level's layout, spare cells included and all free
LP_CHECK_FILES := FINAL_GDS=$(LP_FLOW)/final.gds FINAL_DEF=$(LP_FLOW)/final.def \
	FINAL_NETLIST=$(LP_FLOW)/final.v FINAL_DB=$(LP_FLOW)/final.odb FINAL_SPEF=$(LP_FLOW)/final.spef \
	FLOORPLAN_DEF=$(LP_FLOW)/grid.def UTILIZATION_TARGET_PCT=$(COMPACT_UTILIZATION_PCT) \
	CLOCK_BUILD=$(LP_BUILD)/checks/clock SCAN_BUILD=$(LP_BUILD)/checks/scan RTL_FILES="$(LP_RTL)"

check-floorplan-$(LP): export CHECK_DB := $(LP_FLOW)/global_place.odb
check-floorplan-$(LP): export CHECK_NETLIST := $(LP_NETLIST)
check-floorplan-$(LP): export FLOW_SETTINGS := $(LP_SETTINGS)
check-floorplan-$(LP): export CHECK_UTILIZATION := 0.$(COMPACT_UTILIZATION_PCT)

.PHONY: check-floorplan-$(LP)
check-floorplan-$(LP): $(LP_FLOW)/global_place.odb $(LP_NETLIST)
	$(call run_script,scripts/check_floorplan.tcl,$(LP_FLOW)/logs/check_floorplan.log)

layout-checks-$(LP): $(LP_FLOW)/final.gds $(LP_FLOW)/final.def $(LP_FLOW)/final.v $(LP_FLOW)/final.spef \
	$(LP_FLOW)/grid.def $(LP_RTL)
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS) check-spare-cells $(LP_CHECK_FILES)
	$(MAKE) --no-print-directory check-floorplan-$(LP)
	$(MAKE) --no-print-directory check-feed-points-$(TOP)_$(LP)

LP_SIGNOFF_INPUTS := $(LP_NETLIST) $(ECO_FLOW)/final.def $(LP_FLOW)/final.def $(LP_FLOW)/final.gds \
	$(MACRO_POWER_VIEWS) $(LP_RTL) $(LP_BENCH)

# Power of the level against release 1.3's, from each layout's sign-off power
# and workload activity: the breakdown by class, unit and register group, and
# the leakage at the slow corner (0.63 V, 100 C), which may not rise
LP_POWER_RUN := $(BUILD)/signoff/full-$(LP)
ECO_POWER_RUN := $(BUILD)/signoff/power-$(ECO)
LP_POWER_REPORTS := $(LP_BUILD)/power

.PHONY: power-$(ECO) power-report-$(LP) selftest-hot-leakage
power-$(ECO): $(ECO_SIGNOFF_INPUTS)
	signoff run $(ECO_CONFIG) -j $(THREADS) --only power --out $(ECO_POWER_RUN)

# Leakage at the slow corner of a sign-off run's layout: $(1) run folder, $(2) report
define hot_leakage
	@mkdir -p $(dir $(2))
	@HOT_DB=$(1)/layout/final.odb HOT_SPEF=$(1)/parasitics/TT.spef HOT_ACTIVITY=$(1)/activity/activity.tcl \
	    HOT_MACRO_LIBS="$(MACRO_POWER_VIEWS)" HOT_REPORT=$(2) \
	    $(VIEWER) -no_splash -no_init -threads $(THREADS) -exit scripts/hot_leakage.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
	@grep '^HOT_LEAKAGE' $(2)
endef

# Breakdown of a sign-off run's power: $(1) run folder, $(2) netlist, $(3) report, $(4) label
define power_breakdown
	$(PYTHON) scripts/power_breakdown.py --instances $(1)/power/instances.tsv --activity $(1)/activity/activity.tcl \
	    --netlist $(2) --output $(3) --label "$(4)"
endef

power-report-$(LP): $(MACRO_POWER_VIEWS)
	@test -f $(LP_POWER_RUN)/power/instances.tsv || { echo "power-report: no power of the level in $(LP_POWER_RUN)"; exit 1; }
	@test -f $(ECO_POWER_RUN)/power/instances.tsv || { echo "power-report: no power of release 1.3 in $(ECO_POWER_RUN)"; exit 1; }
	$(call power_breakdown,$(LP_POWER_RUN),$(LP_FLOW)/final.v,$(LP_POWER_REPORTS)/breakdown.rst,release 1.4)
	$(call power_breakdown,$(ECO_POWER_RUN),$(ECO_FLOW)/final.v,$(LP_POWER_REPORTS)/breakdown_1.3.rst,release 1.3)
	$(PYTHON) scripts/clock_wire.py --def $(LP_FLOW)/final.def --label "release 1.4"
	$(PYTHON) scripts/clock_wire.py --def $(ECO_FLOW)/final.def --label "release 1.3"
	$(call hot_leakage,$(LP_POWER_RUN),$(LP_POWER_REPORTS)/hot_leakage.rpt)
	$(call hot_leakage,$(ECO_POWER_RUN),$(LP_POWER_REPORTS)/hot_leakage_1.3.rpt)
	$(PYTHON) scripts/compare_leakage.py --level $(LP_POWER_REPORTS)/hot_leakage.rpt \
	    --reference $(LP_POWER_REPORTS)/hot_leakage_1.3.rpt
	$(MAKE) --no-print-directory selftest-hot-leakage
	$(PYTHON) tests/cases/power/breakdown_case.py

# Estimates of the level's power at placement, after the tree and after
# routing, on release 1.3's register and port activity, by which the flow's
# settings were judged before routing
LP_ESTIMATE_STAGES := place cts final

.PHONY: power-estimates-$(LP)
power-estimates-$(LP): $(LP_ESTIMATE_STAGES:%=$(LP_FLOW)/%.odb) $(MACRO_POWER_VIEWS)
	@test -f $(ECO_POWER_RUN)/activity/activity.tcl || { echo "power-estimates: run make power-$(ECO) first"; exit 1; }
	@mkdir -p $(LP_POWER_REPORTS)
	@for stage in $(LP_ESTIMATE_STAGES); do \
	    spef=; test $$stage = final && spef=$(LP_FLOW)/final.spef; \
	    ESTIMATE_ACTIVITY=$(ECO_POWER_RUN)/activity/activity.tcl ESTIMATE_MACRO_LIBS="$(MACRO_POWER_VIEWS)" \
	    ESTIMATE_SPEF=$$spef ESTIMATE_REPORT=$(LP_POWER_REPORTS)/estimate_$$stage.txt \
	    FLOW_SETTINGS=$(LP_SETTINGS) FLOW_STAGE=power_estimate FLOW_INPUT=$(LP_FLOW)/$$stage.odb \
	    $(ROUTER_BATCH) flow/power_estimate.tcl > $(LP_POWER_REPORTS)/estimate_$$stage.log 2>&1 \
	        || { tail -20 $(LP_POWER_REPORTS)/estimate_$$stage.log; exit 1; }; \
	    grep '^flow: estimate' $(LP_POWER_REPORTS)/estimate_$$stage.log; \
	done

# Make the leakage comparison fail with the two layouts swapped, unless they
# leak exactly alike
selftest-hot-leakage:
	$(EXPECT_FAIL) --check hot_leakage -- $(PYTHON) scripts/compare_leakage.py \
	    --level $(LP_POWER_REPORTS)/hot_leakage_1.3.rpt --reference $(LP_POWER_REPORTS)/hot_leakage.rpt

signoff-$(LP) signoff-compact-lp: layout-checks-$(LP) check-port-compare selftest-port-compare \
	check-ageout selftest-ageout timing-ageout-$(LP) $(LP_SIGNOFF_INPUTS) views-$(LP) power-$(ECO)
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(LP_POWER_RUN) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory power-report-$(LP)

signoff-slack-$(LP): $(LP_SIGNOFF_INPUTS)
	signoff run $(LP_CONFIG) -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack-$(LP)

# Continuous integration of the level: the patches, its configuration, and
# the function checks of the patched RTL and bench. Its layout, timing,
# power and views are left to make signoff-compact-lp.
ci-$(LP): $(LP_RTL) $(LP_BENCH)
	signoff validate $(LP_CONFIG)
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci-function-$(LP)

# Supply feed points of each level, at the outer ends of its M6 and M7
# straps, which the level's sign-off configuration includes from signoff/feed/.
# feed-points-LEVEL writes them from the level's final layout, and
# check-feed-points-LEVEL fails unless the committed file is what that layout
# gives. $(1) level, $(2) final database
FEED_BUILD := $(BUILD)/feed

define feed_points
.PHONY: feed-points-$(1) check-feed-points-$(1)
feed-points-$(1) check-feed-points-$(1): export FEED_DB := $(2)
feed-points-$(1) check-feed-points-$(1): export FEED_OUTPUT := $(FEED_BUILD)/$(1).toml

feed-points-$(1): $(2)
	$$(call run_script,scripts/edge_feed.tcl,$(FEED_BUILD)/$(1).log)
	mkdir -p signoff/feed
	cp $(FEED_BUILD)/$(1).toml signoff/feed/$(1).toml

check-feed-points-$(1): $(2)
	$$(call run_script,scripts/edge_feed.tcl,$(FEED_BUILD)/$(1).log)
	@$(MAKE) --no-print-directory compare-feed-points FEED_BUILT=$(FEED_BUILD)/$(1).toml \
	    FEED_COMMITTED=signoff/feed/$(1).toml
endef

$(eval $(call feed_points,$(TOP),$(FLOW)/final.odb))
$(eval $(call feed_points,$(TOP)_$(GRADE),$(GRADE_FLOW)/final.odb))
$(eval $(call feed_points,$(TOP)_$(COMPACT),$(COMPACT_FLOW)/final.odb))
$(eval $(call feed_points,$(TOP)_$(ECO),$(ECO_FLOW)/final.odb))
$(eval $(call feed_points,$(TOP)_$(LP),$(LP_FLOW)/final.odb))

.PHONY: compare-feed-points selftest-feed-points
compare-feed-points:
	@test -s "$(FEED_BUILT)" || { echo "feed points: ERROR no built file $(FEED_BUILT)"; exit 2; }
	@test -s "$(FEED_COMMITTED)" || { echo "feed points: ERROR no committed file $(FEED_COMMITTED)"; exit 2; }
	@grep -q '^sources\.VDD = ' $(FEED_BUILT) && grep -q '^sources\.VSS = ' $(FEED_BUILT) \
	    || { echo "feed points: ERROR $(FEED_BUILT) lacks the sources of VDD or VSS"; exit 2; }
	@if cmp -s $(FEED_BUILT) $(FEED_COMMITTED); then \
	    echo "feed points: PASS $(FEED_COMMITTED) equals the points of the layout ($$(grep -c '^    \[' $(FEED_BUILT)) points)"; \
	else \
	    diff $(FEED_COMMITTED) $(FEED_BUILT) | head -20; \
	    echo "feed points: FAIL $(FEED_COMMITTED) differs from the layout's points; make feed-points-LEVEL rewrites it"; \
	    exit 1; \
	fi

# Move one point of a committed file and expect the comparison to fail
selftest-feed-points:
	@mkdir -p $(FEED_BUILD)/selftest
	@sed '0,/^    \["M7", /s/^    \["M7", \([0-9.]*\), /    ["M7", 1\1, /' signoff/feed/$(TOP).toml > $(FEED_BUILD)/selftest/moved.toml
	@! cmp -s signoff/feed/$(TOP).toml $(FEED_BUILD)/selftest/moved.toml \
	    || { echo "selftest feed points: ERROR the point was not moved"; exit 2; }
	$(EXPECT_FAIL) --check "feed points" -- $(MAKE) --no-print-directory compare-feed-points \
	    FEED_BUILT=$(FEED_BUILD)/selftest/moved.toml FEED_COMMITTED=signoff/feed/$(TOP).toml

# Age-out fix of releases 1.0 to 1.3. Each release is laid out again by its
# own targets in a copy of the project whose rtl/ and tb/ carry the fix, so
# that rtl/, tb/ and the releases' scripts stay as they built them. In the
# copy, release 1.3's targets apply the throttle's patches on top, as they do
# here. The copy builds in its own build folder, below this one.
FIX := fix
FIX_TREE := $(BUILD)/$(FIX)
FIX_PATCHES := eco/ageout_rtl.patch eco/ageout_bench_base.patch eco/ageout_throttle_settings.patch
FIX_FILES := $(wildcard $(shell git ls-files --cached --others --exclude-standard 2>/dev/null))
FIX_MAKE = $(MAKE) --no-print-directory -C $(FIX_TREE) THREADS=$(THREADS)
FIX_RTL := $(patsubst rtl/%,$(FIX_TREE)/rtl/%,$(RTL))
FIX_BENCH := $(patsubst tb/%,$(FIX_TREE)/tb/%,$(sort $(wildcard tb/*.sv)))
FIX_ECO_RTL := $(patsubst rtl/%,$(FIX_TREE)/$(ECO_BUILD)/rtl/%,$(RTL))
FIX_ECO_BENCH = $(AGEOUT_BENCH_ORDER:%=$(FIX_TREE)/$(ECO_BUILD)/tb/%.sv)

# Copy the project's files and apply the fix
.PHONY: tree-$(FIX)
tree-$(FIX): $(FIX_TREE)/tree.done

$(FIX_TREE)/tree.sum: $(FIX_FILES) $(FIX_PATCHES) FORCE
	$(stamp)

# The copy is made in a staging folder, and only the files whose content
# differs are written into it, so that a run that reads the copy is not
# disturbed by a change elsewhere in the project.
$(FIX_TREE)/tree.done: $(FIX_TREE)/tree.sum
	$(if $(FIX_FILES),,$(error the copy for the age-out fix needs git to list the project's files))
	rm -rf $(FIX_TREE)/staging
	mkdir -p $(FIX_TREE)/staging
	@echo "sources: copying $(words $(FIX_FILES)) files of the project"
	@tar -cf - $(FIX_FILES) | tar -xf - -C $(FIX_TREE)/staging
	@for patch in $(FIX_PATCHES); do \
	    echo "sources: applying $$patch to the copy"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(FIX_TREE)/staging < $$patch || exit 1; \
	done
	@cd $(FIX_TREE)/staging && find . -type f | sort > ../staging.list && while read -r file; do \
	    cmp -s "$$file" "../$$file" || { mkdir -p "../$$(dirname "$$file")"; cp -p "$$file" "../$$file"; echo "sources: $${file#./}"; }; \
	done < ../staging.list
	@cd $(FIX_TREE) && find . -path ./build -prune -o -path ./staging -prune -o -type f -print | sort \
	    | comm -23 - staging.list | grep -v -x -e ./tree.sum -e ./tree.done -e ./staging.list \
	    | while read -r file; do rm -f "$$file"; echo "sources: removed $${file#./}"; done || true
	rm -rf $(FIX_TREE)/staging
	@touch $@

$(FIX_RTL) $(FIX_BENCH): $(FIX_TREE)/tree.done

# Any file of the copy's build is made by the copy's own targets
$(FIX_TREE)/$(BUILD)/%: $(FIX_TREE)/tree.done FORCE
	+$(FIX_MAKE) $(BUILD)/$*

# One level of the fix: $(1) level, $(2) suffix of the release's targets, $(3)
# the release's final folder in the copy, $(4) its settings
define fix_level
.PHONY: final-$(1) views-$(1) layout-checks-$(1) timing-ageout-$(1) signoff-$(1) signoff-slack-$(1)
final-$(1): $(FIX_TREE)/tree.done
	+$(FIX_MAKE) final$(2)

views-$(1): $(FIX_TREE)/tree.done
	+$(FIX_MAKE) views$(2)

layout-checks-$(1): $(FIX_TREE)/tree.done
	+$(FIX_MAKE) layout-checks$(2)

timing-ageout-$(1): export FLOW_SETTINGS := $(4)
timing-ageout-$(1): export AGEOUT_TIMING_DB := $(FIX_TREE)/$(3)/final
timing-ageout-$(1): $(FIX_TREE)/$(3)/final.odb $(FIX_TREE)/$(3)/final.spef
	$$(call run_script,scripts/ageout_timing.tcl,$(FIX_TREE)/timing/$(1)_ageout.log)

$$(eval $$(call feed_points,$(1),$(FIX_TREE)/$(3)/final.odb))
endef

$(eval $(call fix_level,$(TOP)_$(FIX),,$(FLOW),flow/settings.tcl))
$(eval $(call fix_level,$(TOP)_$(GRADE)_$(FIX),-$(GRADE),$(GRADE_FLOW),$(GRADE_SETTINGS)))
$(eval $(call fix_level,$(TOP)_$(COMPACT)_$(FIX),-$(COMPACT),$(COMPACT_FLOW),$(COMPACT_SETTINGS)))
$(eval $(call fix_level,$(TOP)_$(ECO)_$(FIX),-$(ECO),$(ECO_FLOW),$(ECO_SETTINGS)))

# The age-out test on the fixed RTL of releases 1.0 to 1.2, which share it,
# and of release 1.3, and its self-test on each without the fix
FIX_AGEOUT_BUILD := $(FIX_TREE)/ageout
.PHONY: check-ageout-$(FIX) selftest-ageout-$(FIX)
check-ageout-$(FIX): $(FIX_RTL) $(FIX_BENCH) $(FIX_TREE)/$(ECO_BUILD)/sources.done
	$(MAKE) --no-print-directory check-ageout AGEOUT_RTL="$(FIX_RTL)" \
	    AGEOUT_BENCH="$(AGEOUT_BENCH_ORDER:%=$(FIX_TREE)/tb/%.sv)" \
	    AGEOUT_RUN=$(FIX_AGEOUT_BUILD)/check
	$(MAKE) --no-print-directory check-ageout AGEOUT_RTL="$(FIX_ECO_RTL)" AGEOUT_BENCH="$(FIX_ECO_BENCH)" \
	    AGEOUT_RUN=$(FIX_AGEOUT_BUILD)/check_$(ECO)

selftest-ageout-$(FIX):
	$(MAKE) --no-print-directory selftest-ageout AGEOUT_UNMENDED_PATCHES="eco/ageout_bench_base.patch" \
	    AGEOUT_BUILD=$(FIX_AGEOUT_BUILD)/release
	$(MAKE) --no-print-directory selftest-ageout \
	    AGEOUT_UNMENDED_PATCHES="eco/ageout_bench_base.patch $(ECO_PATCHES)" \
	    AGEOUT_BUILD=$(FIX_AGEOUT_BUILD)/release_$(ECO)

# Sign-off of one level of the fix: $(1) level, $(2) suffix of the release's
# targets, $(3) the release's final folder in the copy, $(4) the layout at
# which its frozen check starts
# Build this tree's stack as well, which the configurations read. Release
# 1.3.1's layouts are built in the copy alone, so nothing else builds it.
FIX_SIGNOFF_COMMON := $(STACK_LEF) $(MACRO_POWER_VIEWS) check-ageout-$(FIX) selftest-ageout-$(FIX)

define fix_signoff
signoff-$(1): layout-checks-$(1) views-$(1) check-feed-points-$(1) timing-ageout-$(1) $(FIX_SIGNOFF_COMMON) \
	$(FIX_TREE)/$(3)/final.def $(FIX_TREE)/$(3)/final.gds $(4)
	signoff run signoff/$(1).toml -j $(THREADS) --out $(BUILD)/signoff/full-$(1) $(SIGNOFF_FLAGS)

signoff-slack-$(1): $(FIX_TREE)/$(3)/final.def $(FIX_TREE)/$(3)/final.gds $(STACK_LEF) $(MACRO_POWER_VIEWS)
	signoff run signoff/$(1).toml -j $(THREADS) --only slack,electrical --out $(BUILD)/signoff/slack-$(1)
endef

$(eval $(call fix_signoff,$(TOP)_$(FIX),,$(FLOW),$(FLOW)/final.def))
$(eval $(call fix_signoff,$(TOP)_$(GRADE)_$(FIX),-$(GRADE),$(GRADE_FLOW),$(GRADE_FLOW)/final.def))
$(eval $(call fix_signoff,$(TOP)_$(COMPACT)_$(FIX),-$(COMPACT),$(COMPACT_FLOW),$(COMPACT_FLOW)/final.def))
$(eval $(call fix_signoff,$(TOP)_$(ECO)_$(FIX),-$(ECO),$(ECO_FLOW),$(FIX_TREE)/$(COMPACT_FLOW)/final.def))

# The fix's timing models, for committing. Each abstract must equal the
# release's, since no pin or obstruction moves.
FIX_VIEW_FOLDERS := $(VIEWS):views:$(FIX) $(GRADE_VIEWS):views:$(GRADE)_$(FIX) \
	$(COMPACT_VIEWS):views/$(COMPACT):$(COMPACT)_$(FIX) $(ECO_VIEWS):views/$(COMPACT):$(ECO)_$(FIX)

.PHONY: views-commit-$(FIX)
views-commit-$(FIX): views-$(TOP)_$(FIX) views-$(TOP)_$(GRADE)_$(FIX) views-$(TOP)_$(COMPACT)_$(FIX) \
	views-$(TOP)_$(ECO)_$(FIX)
	@for entry in $(FIX_VIEW_FOLDERS); do \
	    IFS=: read -r built abstract folder <<< "$$entry"; \
	    cmp -s $(FIX_TREE)/$$built/$(TOP).lef $$abstract/$(TOP).lef \
	        || { echo "views: FAIL $(FIX_TREE)/$$built/$(TOP).lef differs from $$abstract/$(TOP).lef"; exit 1; }; \
	    mkdir -p views/$$folder; \
	    cp $(VIEW_CORNERS:%=$(FIX_TREE)/$$built/$(TOP)_%.lib) views/$$folder/; \
	    echo "views: $$folder from $(FIX_TREE)/$$built"; \
	done

# Continuous integration of the fix: the copy, the levels' configurations,
# the age-out test and its self-test, and the function checks of the fixed
# RTL and bench of releases 1.0 and 1.3. Their layouts, timing and views are
# left to make signoff-LEVEL.
.PHONY: ci-$(FIX)
ci-$(FIX): check-ageout-$(FIX) selftest-ageout-$(FIX) $(FIX_RTL) $(FIX_BENCH) $(FIX_TREE)/$(ECO_BUILD)/sources.done
	for level in $(TOP)_$(FIX) $(TOP)_$(GRADE)_$(FIX) $(TOP)_$(COMPACT)_$(FIX) $(TOP)_$(ECO)_$(FIX); do \
	    signoff validate signoff/$$level.toml || exit 1; \
	done
	signoff run signoff/$(TOP)_$(FIX).toml -j $(THREADS) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci-function-$(TOP)_$(FIX)
	signoff run signoff/$(TOP)_$(ECO)_$(FIX).toml -j $(THREADS) --only lock,design,bench \
	    --out $(BUILD)/signoff/ci-function-$(TOP)_$(ECO)_$(FIX)

# Port comparison of the power-patched RTL with the throttle-patched RTL. Both
# carry the age-out mend, so that only the power patch differs between them.
COMPARE_BUILD := $(LP_BUILD)/port_compare
COMPARE_REF_BUILD := $(LP_BUILD)/compare_reference
COMPARE_REF_PATCHES := eco/throttle_rtl.patch eco/ageout_rtl.patch
COMPARE_REF_RTL := $(patsubst rtl/%,$(COMPARE_REF_BUILD)/rtl/%,$(RTL))

$(COMPARE_REF_BUILD)/sources.sum: $(RTL) $(COMPARE_REF_PATCHES) FORCE
	$(stamp)

$(COMPARE_REF_BUILD)/sources.done: $(COMPARE_REF_BUILD)/sources.sum
	rm -rf $(COMPARE_REF_BUILD)/rtl
	mkdir -p $(COMPARE_REF_BUILD)
	cp -r rtl $(COMPARE_REF_BUILD)/
	@for patch in $(COMPARE_REF_PATCHES); do \
	    echo "sources: applying $$patch to the comparison's reference"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(COMPARE_REF_BUILD) < $$patch || exit 1; \
	done
	@touch $@

$(COMPARE_REF_RTL): $(COMPARE_REF_BUILD)/sources.done

include tools/compare.mk
include tools/ageout.mk

clean-flow:
	rm -rf $(BUILD)/stack $(BUILD)/synth $(FLOW) $(VIEWS) $(BUILD)/macros $(GRADE_BUILD) $(COMPACT_BUILD) $(ECO_BUILD) $(LP_BUILD) \
	    $(FIX_TREE)
