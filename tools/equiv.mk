# Equivalence check of the placed netlist

EQUIV_CHECKER := eqcheck
EQUIV_NAME := equiv
EQUIV := $(BUILD)/$(EQUIV_NAME)
EQUIV_SCAN_OUT := scan_out
EQUIV_BUDGET := 300

# Slow-corner libraries as synthesis reads them, macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
              $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib
EQUIV_SPACE := $() $()
EQUIV_COMMA := ,
EQUIV_LIBERTY := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

# The checker takes paths below its working folder only, so the synthesis
# stages are named from the build folder
EQUIV_STAGES := $(dir $(NETLIST))stages
EQUIV_HINTS := $(patsubst $(BUILD)/%,%,$(EQUIV_STAGES))

.PHONY: equiv-ci equiv-selftest

# Write the reference, without the scan outputs that the RTL ties low
$(EQUIV)/reference.v: $(RTL) $(NETLIST)
	@mkdir -p $(@D)
	@echo "equiv: reference of $(TOP) from $(words $(RTL)) source files"
	@$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUT) \
	    --findings $(EQUIV)/findings.txt --threads $(THREADS) -o $@ $(RTL) > $(EQUIV)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV)/reference.log; exit 1; }
	@sed -nE 's/^(x|z|undriven|full_case|parallel_case) /equiv: reference finding: &/p' $(EQUIV)/findings.txt

# Copy the placed netlist without the scan outputs and without the cells that
# connect to nothing (taps)
$(EQUIV)/netlist.v: $(FLOW)/global_place.odb
	@mkdir -p $(@D)
	@sed -E -e '/^ +$(EQUIV_SCAN_OUT),$$/d' \
	    -e '/^ *output (\[[0-9]+:[0-9]+\] )?$(EQUIV_SCAN_OUT);$$/d' \
	    -e 's/\($(EQUIV_SCAN_OUT)(\[[0-9]+\])?\)/()/g' \
	    -e '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' \
	    $(<:.odb=.v) > $@.new
	@if grep -qw $(EQUIV_SCAN_OUT) $@.new; then \
	    echo "equiv: FAIL, $(EQUIV_SCAN_OUT) is still in the netlist copy"; exit 1; \
	fi
	@mv -f $@.new $@
	@echo "equiv: netlist copy of $(<:.odb=.v), $$(grep -cE '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$$' $(<:.odb=.v)) unconnected cells left out"

# Fill the job template: $(1) job, $(2) netlist, both in $(EQUIV)
define write_job
	@test -f $(EQUIV_STAGES)/hints.lec || { echo "equiv: FAIL, no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	@sed -e "s|@REFERENCE@|$(EQUIV_NAME)/reference.v|g" -e "s|@NETLIST@|$(EQUIV_NAME)/$(2)|" \
	    -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    -e "s|@REPORT@|$(EQUIV_NAME)/$(basename $(1)).json|" -e "s|@LOG@|$(EQUIV_NAME)/$(basename $(1)).log|" \
	    tools/equiv_job.yaml > $(EQUIV)/$(1)
endef

# Run the checker on a job in the real build folder, because it refuses paths
# through a symbolic link: $(1) job, $(2) output. The exit code is left in
# status, and a time-out gives 124.
define run_checker
cd "$$(realpath $(BUILD))" || exit 1; \
echo "equiv: $(EQUIV_CHECKER) --config $(EQUIV_NAME)/$(1) in $$PWD, output in $(EQUIV_NAME)/$(2)"; \
timeout $$(($(EQUIV_BUDGET) + 120)) $(EQUIV_CHECKER) --config $(EQUIV_NAME)/$(1) > $(EQUIV_NAME)/$(2) 2>&1; \
status=$$?; \
grep -o 'Verdict: .*' $(EQUIV_NAME)/$(2) || tail -20 $(EQUIV_NAME)/$(2)
endef

# Prove the placed netlist equal to the RTL in functional mode
equiv-ci: $(FLOW)/global_place.odb $(EQUIV)/reference.v $(EQUIV)/netlist.v
	$(call write_job,job.yaml,netlist.v)
	@$(call run_checker,job.yaml,check.out); \
	if [ $$status -eq 0 ]; then echo "equiv: PASS"; else echo "equiv: FAIL, exit $$status"; exit 1; fi

# Make the check fail on a copy of the netlist with one AND gate turned into an
# OR. Under the strict reading of x the checker may end without an answer
# (exit 2) rather than with a difference (exit 1); equiv-ci passes only on
# exit 0, so either refuses the netlist.
equiv-selftest: $(EQUIV)/reference.v $(EQUIV)/netlist.v
	@sed -E '0,/^ AND2x2_(ASAP7_75t_[A-Z]+) /s// OR2x2_\1 /' $(EQUIV)/netlist.v > $(EQUIV)/selftest_netlist.v
	@if diff $(EQUIV)/netlist.v $(EQUIV)/selftest_netlist.v > $(EQUIV)/selftest.diff; then \
	    echo "equiv self-test: FAIL, no AND2x2 gate to change"; exit 1; \
	fi
	@sed -n -e 's/^< */equiv self-test: was /p' -e 's/^> */equiv self-test: now /p' $(EQUIV)/selftest.diff
	$(call write_job,selftest_job.yaml,selftest_netlist.v)
	@$(call run_checker,selftest_job.yaml,selftest.out); \
	if [ $$status -eq 1 ] || [ $$status -eq 2 ]; then \
	    echo "equiv self-test: PASS, the changed netlist was refused (exit $$status)"; \
	else echo "equiv self-test: FAIL, exit $$status where 1 or 2 was expected"; exit 1; fi
