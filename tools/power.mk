# Router power pricing of the power recovery level

LP_POWER_HOOK := tools/hooks/power_test.tcl
LP_POWER_BUILD := $(LP_BUILD)/power
LP_POWER_VCD := $(LP_POWER_BUILD)/workload_ports.vcd
LP_POWER_BENCH := $(addprefix $(LP_BUILD)/tb/,isq_pins.sv isq_random.sv isq_ref_model.sv isq_rename.sv \
	isq_cluster.sv isq_bench.sv isq_tb.sv)

# Dump the ports in the bench's workload run of the level's RTL
$(LP_POWER_BUILD)/ports.sum: $(LP_RTL) $(LP_POWER_BENCH) $(MACRO_MODELS) tests/power/workload_ports.sv FORCE
	$(stamp)

$(LP_POWER_VCD): $(LP_POWER_BUILD)/ports.sum $(CELL_MODELS)
	cd $(LP_POWER_BUILD) && poppy sim --threads $(SIM_THREADS) --top isq_tb --top workload_ports \
	    $(abspath $(CELL_MODELS) $(LP_RTL) $(MACRO_MODELS) $(LP_POWER_BENCH) tests/power/workload_ports.sv) \
	    +test=workload > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(LP_POWER_BUILD)/sim.log || { echo "workload run did not pass"; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	@echo "power test: $@"

# Stages of the level price the workload's power through the hook
$(LP_FLOW)/%.odb: export FLOW_HOOK := $(LP_POWER_HOOK)
$(LP_FLOW)/%.odb: export POWER_TEST_VCD := $(abspath $(LP_POWER_VCD))
