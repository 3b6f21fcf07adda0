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
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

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
        cts repair route eco final gds views layout-checks signoff signoff-slack \
        ir-strap-ends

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

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc) \
	$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)

$(VIEWS)/views.sum: flow/views.tcl flow/corners.tcl scripts/compare_model.tcl scripts/liberty_hold.tcl scripts/checks/port_table.py \
	$(FLOW_SOURCES) $(PORT_TABLE) $(FLOW)/final.odb $(FLOW)/final.spef $(FLOW)/final.v FORCE
	$(stamp)

# Abstract, netlist and parasitics, with the pins in the order of the port
# table, which must list every port of the design
$(VIEWS)/$(TOP).lef: $(VIEWS)/views.sum
	@$(PYTHON) scripts/checks/port_table.py --table $(PORT_TABLE) --netlist $(FLOW)/final.v --top $(TOP) \
		--order $(VIEWS)/port_order.txt
	$(call run_views,abstract,$(VIEWS)/logs/abstract.log)

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/views.sum
	$(call run_views,$*,$(VIEWS)/logs/$*.log)

# Write the model, time the flat block, raise the model's hold constraints
# where it reads better than the flat block, and check the result
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/views.sum $(VIEWS)/$(TOP).lef
	$(call run_views,$*,$(VIEWS)/logs/$*.log)
	$(call run_views,flat:$*,$(VIEWS)/logs/$*_flat.log,scripts/compare_model.tcl)
	$(call run_views,margin:$*,$(VIEWS)/logs/$*_margin.log,scripts/compare_model.tcl)
	$(call run_views,check:$*,$(VIEWS)/logs/$*_check.log,scripts/compare_model.tcl)

$(VIEWS)/$(TOP).gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Check one corner's model against the flat block again
.PHONY: views-compare views-selftest
views-compare:
	$(call run_views,check:$(VIEW_CORNER),$(VIEWS)/logs/$(VIEW_CORNER)_check.log,scripts/compare_model.tcl)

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
# early sign-off of its constraints and taps, and the checks' self-tests
.PHONY: ci ci-function ci-early
ci: ci-function flow-ci equiv-ci equiv-selftest ci-early selftest-checks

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
	$(MAKE) --no-print-directory $(LAYOUT_CHECKS)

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

# Static IR drop with each M7 strap fed only at its two ends, the figure that
# the integration notes give for a chip that meets the straps at the block's
# north and south edges alone
STRAP_END_CONFIG := $(BUILD)/feed/$(TOP)-strap-ends.toml

ir-strap-ends: export FEED_DB := $(FLOW)/final.odb
ir-strap-ends: export FEED_CONFIG := $(STRAP_END_CONFIG)
ir-strap-ends: export FEED_BASE_CONFIG := signoff/$(TOP).toml
ir-strap-ends: $(SIGNOFF_INPUTS)
	$(call run_script,scripts/strap_end_feed.tcl,$(BUILD)/feed/strap_end_feed.log)
	@echo "ir-strap-ends: the drop is a figure for the chip, so a verdict of FAIL is expected"
	signoff run $(STRAP_END_CONFIG) -j $(THREADS) --only ir --out $(BUILD)/signoff/ir-strap-ends \
	    || test $$? -eq 1
	@grep -E '"name": "drop/' $(BUILD)/signoff/ir-strap-ends/report.json > /dev/null \
	    || { echo "ir-strap-ends: FAIL, no drop figure in the report"; exit 1; }

clean-flow:
	rm -rf $(BUILD)/stack $(BUILD)/synth $(FLOW) $(VIEWS) $(BUILD)/macros
