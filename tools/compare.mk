# Simulator runs of the port comparison

# Inputs, set by the including Makefile to the power level's and the
# throttle level's patched copies. Include this file after those levels'
# variables, since the prerequisites below are expanded where it is read.
COMPARE_DUT_RTL ?= $(LP_RTL)
COMPARE_REF_RTL ?= $(ECO_RTL)
COMPARE_BENCH ?= $(foreach name,isq_pins isq_random isq_ref_model isq_rename isq_cluster isq_bench, \
	$(filter %/$(name).sv,$(ECO_BENCH)))
COMPARE_BUILD ?= build/port_compare
COMPARE_CYCLES ?= 1000000
COMPARE_SEEDS ?= 1 2 3 4
COMPARE_TIMEOUT ?= 600
COMPARE_CELL_MODELS ?= $(CELL_MODELS)
COMPARE_MACRO_MODELS ?= $(sort $(wildcard macros/*.v))
PYTHON ?= python3
EXPECT_FAIL ?= $(PYTHON) scripts/checks/expect_fail.py

# Four threads a simulation, of which three build the model while one
# simulates: four simulating threads gained under 5% on one seed. Two seeds
# run side by side.
COMPARE_JOBS ?= 2
COMPARE_POPPY_OPTIONS := --threads 1 --build-threads 3 -nospecify

# Planted fault of the self-test: one entry's cached bit moved behind the
# gate that opens on allocation alone, so it misses an eviction
COMPARE_PLANT := $(COMPARE_BUILD)/selftest
COMPARE_PLANT_RTL = $(addprefix $(COMPARE_PLANT)/rtl/,$(notdir $(COMPARE_DUT_RTL)))
COMPARE_SELFTEST_CYCLES ?= 200000
COMPARE_SELFTEST_SEEDS ?= 1

COMPARE_MAKEFILE := $(lastword $(MAKEFILE_LIST))
COMPARE_SOURCES := tests/port_compare/isq_compare_bench.sv tests/port_compare/isq_compare_tb.sv
COMPARE_INPUTS = $(COMPARE_CELL_MODELS) $(COMPARE_MACRO_MODELS) $(COMPARE_DUT_RTL) $(COMPARE_REF_RTL) \
	$(COMPARE_BENCH) $(COMPARE_SOURCES)

.PHONY: check-port-compare selftest-port-compare

# Rename the reference's modules, then run each seed's share of the cycles
check-port-compare: $(COMPARE_INPUTS)
	@command -v poppy > /dev/null || { echo "port_compare: ERROR the simulator is not installed"; exit 2; }
	@test -n "$(strip $(COMPARE_DUT_RTL))" || { echo "port_compare: ERROR no design RTL files"; exit 2; }
	@test -n "$(strip $(COMPARE_REF_RTL))" || { echo "port_compare: ERROR no reference RTL files"; exit 2; }
	@test -n "$(strip $(COMPARE_BENCH))" || { echo "port_compare: ERROR no bench files"; exit 2; }
	@test -n "$(strip $(COMPARE_SEEDS))" || { echo "port_compare: ERROR no seeds"; exit 2; }
	@for file in $(COMPARE_INPUTS); do \
	    test -f $$file || { echo "port_compare: ERROR $$file not found"; exit 2; }; \
	done
	rm -rf $(COMPARE_BUILD)/reference $(COMPARE_BUILD)/runs
	mkdir -p $(COMPARE_BUILD)/runs
	$(PYTHON) tests/port_compare/rename_reference.py --reference $(COMPARE_REF_RTL) --design $(COMPARE_DUT_RTL) \
		--output $(COMPARE_BUILD)/reference --list $(COMPARE_BUILD)/reference.f
	@printf '%s\n' $(COMPARE_CELL_MODELS) $(COMPARE_MACRO_MODELS) $(filter %_pkg.sv,$(COMPARE_DUT_RTL)) \
	    $(filter-out %_pkg.sv,$(COMPARE_DUT_RTL)) > $(COMPARE_BUILD)/sources.f
	@cat $(COMPARE_BUILD)/reference.f >> $(COMPARE_BUILD)/sources.f
	@printf '%s\n' $(COMPARE_BENCH) $(COMPARE_SOURCES) >> $(COMPARE_BUILD)/sources.f
	@cycles=$$(( ($(COMPARE_CYCLES) + $(words $(COMPARE_SEEDS)) - 1) / $(words $(COMPARE_SEEDS)) )); \
	start=$$(date +%s); \
	running=0; \
	for seed in $(COMPARE_SEEDS); do \
	    echo "port_compare: seed $$seed, $$cycles cycles, log $(COMPARE_BUILD)/runs/seed_$$seed.log"; \
	    ( timeout $(COMPARE_TIMEOUT) poppy sim $(COMPARE_POPPY_OPTIONS) --top isq_compare_tb --seed $$seed \
	        -f $(COMPARE_BUILD)/sources.f +seed=$$seed +cycles=$$cycles \
	        > $(COMPARE_BUILD)/runs/seed_$$seed.log 2>&1; \
	      echo $$? > $(COMPARE_BUILD)/runs/seed_$$seed.exit; \
	      echo "port_compare: seed $$seed ended after $$(( $$(date +%s) - start )) s" ) & \
	    running=$$((running + 1)); \
	    if [ $$running -ge $(COMPARE_JOBS) ]; then wait; running=0; fi; \
	done; \
	wait
	$(PYTHON) tests/port_compare/collect_runs.py --cycles $(COMPARE_CYCLES) --timeout $(COMPARE_TIMEOUT) \
		$(foreach seed,$(COMPARE_SEEDS),--run $(seed) $(COMPARE_BUILD)/runs/seed_$(seed).log \
		$(COMPARE_BUILD)/runs/seed_$(seed).exit)

# Plant the fault in a copy of the design and expect the comparison to fail on a mismatch
selftest-port-compare: $(COMPARE_INPUTS)
	rm -rf $(COMPARE_PLANT)
	mkdir -p $(COMPARE_PLANT)/rtl
	cp $(COMPARE_DUT_RTL) $(COMPARE_PLANT)/rtl/
	@queue=$(COMPARE_PLANT)/rtl/isq_queue.sv; \
	for pattern in '^ *cached_q <= cached_next;$$' '^ *always_ff @(posedge entry_clk) begin$$'; do \
	    count=$$(grep -c "$$pattern" $$queue); \
	    test "$$count" = 1 || { echo "port_compare: ERROR expected one line '$$pattern' in $$queue, found $$count"; exit 2; }; \
	done; \
	sed -i -e '/^ *cached_q <= cached_next;$$/d' \
	    -e 's/^\( *\)always_ff @(posedge entry_clk) begin$$/&\n\1  cached_q <= cached_next;/' $$queue; \
	grep -A1 '^ *always_ff @(posedge entry_clk) begin$$' $$queue | grep -q '^ *cached_q <= cached_next;$$' \
	    || { echo "port_compare: ERROR the cached bit was not moved in $$queue"; exit 2; }; \
	echo "port_compare: planted the cached bit behind the allocation gate in $$queue"
	$(EXPECT_FAIL) --check port_compare -- $(MAKE) --no-print-directory -f $(COMPARE_MAKEFILE) check-port-compare \
		COMPARE_DUT_RTL="$(COMPARE_PLANT_RTL)" COMPARE_REF_RTL="$(COMPARE_REF_RTL)" COMPARE_BENCH="$(COMPARE_BENCH)" \
		COMPARE_CELL_MODELS="$(COMPARE_CELL_MODELS)" COMPARE_BUILD=$(COMPARE_PLANT)/compare \
		COMPARE_CYCLES=$(COMPARE_SELFTEST_CYCLES) COMPARE_SEEDS="$(COMPARE_SELFTEST_SEEDS)" \
		PYTHON=$(PYTHON) > $(COMPARE_PLANT)/selftest.log 2>&1; \
	status=$$?; \
	cat $(COMPARE_PLANT)/selftest.log; \
	test $$status = 0 || exit 1; \
	grep -q '^port_compare: FAIL .*mismatches=[1-9]' $(COMPARE_PLANT)/selftest.log \
	    || { echo "selftest port_compare: FAIL the comparison failed without a mismatch"; exit 1; }
