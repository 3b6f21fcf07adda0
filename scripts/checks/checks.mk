# Physical and scan checks of the block

# Inputs, set to the build's outputs by the including Makefile
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FINAL_GDS ?= build/flow/final.gds
FINAL_DEF ?= build/flow/final.def
FINAL_NETLIST ?= build/flow/final.v
FLOORPLAN_DEF ?= build/flow/floorplan.def
RESET_NETLIST ?= $(FINAL_NETLIST)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS ?= $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
MACRO_MODELS := $(sort $(wildcard macros/*.v))
MACROS := $(basename $(notdir $(MACRO_MODELS)))

# Targets and the cells that the figures assume
GRID_SHARE_LIMIT_PCT := 30
SLVT_LIMIT_PCT := 25
UTILIZATION_TARGET_PCT := 46
UTILIZATION_TOLERANCE_PCT := 1
PORT_BUFFER ?= BUFx2_ASAP7_75t_R
CLOCK_PORT := clk

# Programs
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
OPENROAD_PYTHON ?= openroad -no_splash -python -exit

# Keep the checks' imports from leaving __pycache__ folders in the source tree
export PYTHONDONTWRITEBYTECODE := 1

CHECKS_BUILD := build/checks
SCAN_BUILD ?= $(CHECKS_BUILD)/scan
CELL_MODELS := $(CHECKS_BUILD)/cells/asap7_cells.v
LEF_OPTIONS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef))
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
EXPECT_FAIL = $(PYTHON) scripts/checks/expect_fail.py

.PHONY: check-gds-layers check-grid-share check-slvt check-utilization selftest-checks
.PHONY: selftest-gds-layers selftest-grid-share selftest-slvt selftest-utilization
.PHONY: clock-arrivals check-clock-insertion check-clock-table selftest-clock-insertion selftest-port-table

# Layers of the final GDS
check-gds-layers:
	$(KLAYOUT_PYTHON) scripts/checks/gds_layers.py --gds $(FINAL_GDS) \
		--layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --technology $(PLATFORM_DIR)/KLayout/asap7.lyt

# Power-grid share of the M6 and M7 tracks
check-grid-share:
	$(OPENROAD_PYTHON) scripts/checks/grid_track_share.py --def $(FINAL_DEF) $(LEF_OPTIONS) \
		--layer M6 --layer M7 --limit-pct $(GRID_SHARE_LIMIT_PCT)

# SLVT share of the final netlist
check-slvt:
	$(PYTHON) scripts/checks/slvt_share.py --netlist $(FINAL_NETLIST) $(foreach macro,$(MACROS),--macro $(macro)) \
		--limit-pct $(SLVT_LIMIT_PCT)

# Floorplan utilization
check-utilization:
	$(OPENROAD_PYTHON) scripts/checks/utilization.py --def $(FLOORPLAN_DEF) $(LEF_OPTIONS) \
		--clock $(CLOCK_PORT) --port-buffer $(PORT_BUFFER) \
		--target-pct $(UTILIZATION_TARGET_PCT) --tolerance-pct $(UTILIZATION_TOLERANCE_PCT)

# Spare cell groups of a layout, on the grid that the derivative's settings
# lay: rows across the core, columns in the regions beside the macro column
SPARE_DEF ?= $(FINAL_DEF)
SPARE_ROWS := 9
SPARE_WEST_COLUMNS := 4
SPARE_EAST_COLUMNS := 2
SPARE_MAX_PITCH_UM := 20
SPARE_FLOPS ?= 1
MACRO_HALO_X_UM := 1.728

.PHONY: check-spare-cells
check-spare-cells:
	$(OPENROAD_PYTHON) scripts/checks/spare_cells.py --def $(SPARE_DEF) $(LEF_OPTIONS) \
		--rows $(SPARE_ROWS) --west-columns $(SPARE_WEST_COLUMNS) --east-columns $(SPARE_EAST_COLUMNS) \
		--max-pitch $(SPARE_MAX_PITCH_UM) --halo $(MACRO_HALO_X_UM) --flops $(SPARE_FLOPS) \
		$(if $(SPARE_USED),--used $(SPARE_USED))

# Clock insertion delay and port register skew of the final layout, one
# router session for each corner
FINAL_DB ?= build/flow/final.odb
FINAL_SPEF ?= build/flow/final.spef
CLOCK_SDC ?= constraints/isq_func.sdc
CLOCK_CORNERS := slow typical fast
CLOCK_BUILD ?= $(CHECKS_BUILD)/clock
CLOCK_REPORTS ?= $(CLOCK_BUILD)
CLOCK_TABLE ?= $(CLOCK_BUILD)/clock_insertion.rpt

check-clock-insertion: clock-arrivals
	$(CHECKS_MAKE) check-clock-table

clock-arrivals:
	mkdir -p $(CLOCK_BUILD)
	@for corner in $(CLOCK_CORNERS); do \
	    echo "clock_insertion: measuring the $$corner corner"; \
	    CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
	        CLOCK_REPORT=$(CLOCK_BUILD)/clock_$$corner.rpt \
	        $(ROUTER_BATCH) scripts/checks/clock_arrivals.tcl > $(CLOCK_BUILD)/clock_$$corner.log 2>&1 \
	        || { grep -v '^read ' $(CLOCK_BUILD)/clock_$$corner.log | tail -20; exit 1; }; \
	    grep '^clock_insertion:' $(CLOCK_BUILD)/clock_$$corner.log; \
	done

check-clock-table:
	$(PYTHON) scripts/checks/clock_insertion.py --reports $(CLOCK_REPORTS) \
		$(foreach corner,$(CLOCK_CORNERS),--corner $(corner)) --output $(CLOCK_TABLE)

# Cell models in every threshold flavour, for the simulations
$(CELL_MODELS): scripts/checks/cell_models.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/checks/cell_models.py --model-dir $(PLATFORM_DIR)/verilog/stdcell --output $@

# Run each check on its bad input
selftest-checks: selftest-gds-layers selftest-grid-share selftest-slvt selftest-utilization \
	selftest-scan-shift selftest-reset-x selftest-clock-insertion selftest-port-table
	@echo "selftest-checks: PASS every check failed on its bad input"

selftest-gds-layers:
	mkdir -p $(CHECKS_BUILD)/selftest
	$(KLAYOUT_PYTHON) tests/cases/checks/layers_case.py $(CHECKS_BUILD)/selftest/layers_case.gds
	$(EXPECT_FAIL) --check gds_layers -- $(CHECKS_MAKE) check-gds-layers FINAL_GDS=$(CHECKS_BUILD)/selftest/layers_case.gds

selftest-grid-share:
	mkdir -p $(CHECKS_BUILD)/selftest
	$(PYTHON) tests/cases/checks/grid_case.py $(CHECKS_BUILD)/selftest/grid_case.def
	$(EXPECT_FAIL) --check grid_track_share -- $(CHECKS_MAKE) check-grid-share FINAL_DEF=$(CHECKS_BUILD)/selftest/grid_case.def

selftest-slvt:
	$(EXPECT_FAIL) --check slvt_share -- $(CHECKS_MAKE) check-slvt FINAL_NETLIST=tests/cases/checks/slvt_heavy.v

selftest-utilization:
	$(EXPECT_FAIL) --check utilization -- \
		$(CHECKS_MAKE) check-utilization FLOORPLAN_DEF=tests/cases/checks/utilization_sparse.def

# Arrival reports without scan_out registers, without the clock port's driver
# or without the ideal-edge means at the fast corner, and a port table that
# leaves out a port and names one that the design lacks
selftest-clock-insertion:
	$(EXPECT_FAIL) --check clock_insertion -- $(CHECKS_MAKE) check-clock-table \
		CLOCK_REPORTS=tests/cases/checks/clock_no_scan_out CLOCK_TABLE=$(CHECKS_BUILD)/selftest/clock_insertion.rpt
	$(EXPECT_FAIL) --check clock_insertion -- $(CHECKS_MAKE) check-clock-table \
		CLOCK_REPORTS=tests/cases/checks/clock_no_driver CLOCK_TABLE=$(CHECKS_BUILD)/selftest/clock_no_driver.rpt
	$(EXPECT_FAIL) --check clock_insertion -- $(CHECKS_MAKE) check-clock-table \
		CLOCK_REPORTS=tests/cases/checks/clock_no_ideal_edge \
		CLOCK_TABLE=$(CHECKS_BUILD)/selftest/clock_no_ideal_edge.rpt

selftest-port-table:
	$(EXPECT_FAIL) --check port_table -- $(PYTHON) scripts/checks/port_table.py \
		--table tests/cases/checks/port_table_short.rst --netlist tests/cases/checks/port_table_design.v --top isq
