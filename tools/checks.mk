# Simulator runs of the scan and reset checks

SIM_THREADS ?= 4
POPPY_OPTIONS := --threads $(SIM_THREADS) -nospecify
RESET_DEFINES ?=

.PHONY: check-scan-shift check-reset-x check-reset-x-rtl check-reset-x-netlist
.PHONY: selftest-scan-shift selftest-reset-x

# Trace the chains of the netlist, then shift patterns through all of them
check-scan-shift: $(CELL_MODELS)
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/checks/scan_chains.py --netlist $(FINAL_NETLIST) \
		--chains-include $(SCAN_BUILD)/scan_chains.svh --instance-include $(SCAN_BUILD)/scan_instance.svh \
		$(if $(SPARE_USED),--used $(SPARE_USED))
	poppy sim $(POPPY_OPTIONS) +incdir+$(SCAN_BUILD) --top scan_shift_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(FINAL_NETLIST) tests/scan/scan_shift_tb.sv

# Four-state reset run of the RTL and of a netlist
check-reset-x: check-reset-x-rtl check-reset-x-netlist

check-reset-x-rtl: $(CELL_MODELS)
	@test -n "$(RTL_FILES)" || { echo "reset_xcheck: ERROR no RTL files"; exit 2; }
	poppy sim $(POPPY_OPTIONS) $(RESET_DEFINES) --top reset_xcheck_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tests/reset/reset_xcheck_tb.sv

check-reset-x-netlist: $(CELL_MODELS)
	@test -f "$(RESET_NETLIST)" || { echo "reset_xcheck: ERROR netlist $(RESET_NETLIST) not found"; exit 2; }
	poppy sim $(POPPY_OPTIONS) $(RESET_DEFINES) --top reset_xcheck_tb \
		$(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST) tests/reset/reset_xcheck_tb.sv

# Run each on its bad input: a flop whose clock is tied low, and a reset that never reaches the RTL
selftest-scan-shift: $(CELL_MODELS)
	$(EXPECT_FAIL) --check scan_shift -- $(CHECKS_MAKE) check-scan-shift \
		FINAL_NETLIST=tests/cases/checks/scan_clock_stuck.v SCAN_BUILD=$(CHECKS_BUILD)/selftest/scan

selftest-reset-x: $(CELL_MODELS)
	$(EXPECT_FAIL) --check reset_xcheck -- $(CHECKS_MAKE) check-reset-x-rtl RESET_DEFINES=+define+RESET_WITHHELD
