# Simulator runs of the age-out change test

AGEOUT_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# Inputs, set by the including Makefile to the power level's patched copies
AGEOUT_BENCH_ORDER := isq_pins isq_random isq_ref_model isq_rename isq_cluster isq_bench isq_tb
AGEOUT_RTL ?= $(LP_RTL)
AGEOUT_BENCH ?= $(foreach name,$(AGEOUT_BENCH_ORDER),$(filter %/$(name).sv,$(LP_BENCH)))
AGEOUT_CELL_MODELS ?= $(CELL_MODELS)
AGEOUT_MACRO_MODELS ?= $(sort $(wildcard macros/*.v))
AGEOUT_BUILD ?= build/ageout
AGEOUT_RUN ?= $(AGEOUT_BUILD)/check
AGEOUT_TIMEOUT ?= 300
PYTHON ?= python3
EXPECT_FAIL ?= $(PYTHON) scripts/checks/expect_fail.py

AGEOUT_POPPY_OPTIONS := --threads 1 --build-threads 2 -nospecify
AGEOUT_PLUSARGS := +test=ageout_change
AGEOUT_ROUNDS := 'case A, limit 10 to 1' 'case A, limit 2 to 3' \
	'case B, limit 1 to 4' 'case B, limit 1 to 8' 'case B, limit 1 to 15'
AGEOUT_INPUTS = $(AGEOUT_CELL_MODELS) $(AGEOUT_MACRO_MODELS) $(AGEOUT_RTL) $(AGEOUT_BENCH)

# Copy of the self-test: the level's patches and the test, without the age-out mend
AGEOUT_UNMENDED := $(AGEOUT_BUILD)/unmended
AGEOUT_UNMENDED_PATCHES ?= eco/throttle_bench.patch eco/throttle_rtl.patch eco/power_rtl.patch eco/ageout_bench.patch
AGEOUT_SOURCE_RTL := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
AGEOUT_SOURCE_BENCH := $(sort $(wildcard tb/*.sv))
AGEOUT_UNMENDED_RTL := $(patsubst rtl/%,$(AGEOUT_UNMENDED)/rtl/%,$(AGEOUT_SOURCE_RTL))
AGEOUT_UNMENDED_BENCH := $(AGEOUT_BENCH_ORDER:%=$(AGEOUT_UNMENDED)/tb/%.sv)

.PHONY: check-ageout selftest-ageout

# Run the test, then judge it by the bench's verdict and by the line of each round
check-ageout: $(AGEOUT_INPUTS)
	@command -v poppy > /dev/null || { echo "ageout_change: ERROR the simulator is not installed"; exit 2; }
	@test -n "$(strip $(AGEOUT_RTL))" || { echo "ageout_change: ERROR no RTL files"; exit 2; }
	@test -n "$(strip $(AGEOUT_BENCH))" || { echo "ageout_change: ERROR no bench files"; exit 2; }
	@for file in $(AGEOUT_INPUTS); do \
	    test -f $$file || { echo "ageout_change: ERROR $$file not found"; exit 2; }; \
	done
	rm -rf $(AGEOUT_RUN)
	mkdir -p $(AGEOUT_RUN)
	@printf '%s\n' $(AGEOUT_INPUTS) > $(AGEOUT_RUN)/sources.f
	@log=$(AGEOUT_RUN)/ageout_change.log; \
	echo "ageout_change: running $(AGEOUT_PLUSARGS), log $$log"; \
	start=$$(date +%s); \
	timeout $(AGEOUT_TIMEOUT) poppy sim $(AGEOUT_POPPY_OPTIONS) --top isq_tb -f $(AGEOUT_RUN)/sources.f \
	    $(AGEOUT_PLUSARGS) > $$log 2>&1; \
	status=$$?; \
	echo "ageout_change: the simulator ended after $$(( $$(date +%s) - start )) s with exit $$status"; \
	grep '^ageout: .*: \(passed\|[0-9]* checks* failed\)$$' $$log; \
	if [ $$status = 124 ]; then echo "ageout_change: ERROR the run passed $(AGEOUT_TIMEOUT) s"; exit 2; fi; \
	if grep -q 'BENCH FAIL' $$log; then \
	    grep '^BENCH FAIL' $$log; \
	    echo "ageout_change: FAIL the bench failed, log $$log"; \
	    exit 1; \
	fi; \
	for round in $(AGEOUT_ROUNDS); do \
	    grep -qxF "ageout: $$round: passed" $$log \
	        || { tail -20 $$log; echo "ageout_change: ERROR no verdict for $$round"; exit 2; }; \
	done; \
	if [ $$status != 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	    tail -20 $$log; \
	    echo "ageout_change: ERROR the run ended without BENCH PASS"; \
	    exit 2; \
	fi; \
	echo "ageout_change: PASS"

# Expect the test to fail on the unmended copy, in every round
selftest-ageout: $(AGEOUT_CELL_MODELS) $(AGEOUT_MACRO_MODELS) $(AGEOUT_SOURCE_RTL) $(AGEOUT_SOURCE_BENCH) \
	$(AGEOUT_UNMENDED_PATCHES)
	rm -rf $(AGEOUT_UNMENDED)
	mkdir -p $(AGEOUT_UNMENDED)
	cp -r rtl tb $(AGEOUT_UNMENDED)/
	@for patch in $(AGEOUT_UNMENDED_PATCHES); do \
	    echo "ageout_change: applying $$patch to $(AGEOUT_UNMENDED)"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(AGEOUT_UNMENDED) < $$patch \
	        || { echo "selftest ageout_change: FAIL $$patch does not apply"; exit 1; }; \
	done
	@$(EXPECT_FAIL) --check ageout_change -- $(MAKE) --no-print-directory -f $(AGEOUT_MAKEFILE) check-ageout \
		AGEOUT_RTL="$(AGEOUT_UNMENDED_RTL)" AGEOUT_BENCH="$(AGEOUT_UNMENDED_BENCH)" \
		AGEOUT_CELL_MODELS="$(AGEOUT_CELL_MODELS)" AGEOUT_MACRO_MODELS="$(AGEOUT_MACRO_MODELS)" \
		AGEOUT_RUN=$(AGEOUT_UNMENDED)/run AGEOUT_TIMEOUT=$(AGEOUT_TIMEOUT) \
		> $(AGEOUT_UNMENDED)/selftest.log 2>&1; \
	status=$$?; \
	cat $(AGEOUT_UNMENDED)/selftest.log; \
	test $$status = 0 || exit 1; \
	for round in $(AGEOUT_ROUNDS); do \
	    grep -q "^ageout: $$round: [0-9]* checks* failed$$" $(AGEOUT_UNMENDED)/run/ageout_change.log \
	        || { echo "selftest ageout_change: FAIL $$round did not fail on the unmended copy"; exit 1; }; \
	done; \
	echo "selftest ageout_change: PASS every round failed on the unmended copy"
