# Tool invocations for the isq build

SYNTHESIS := gatesyn
ROUTER := laypnr
VIEWER := openroad

ROUTER_BATCH = $(ROUTER) -threads $(THREADS) -no_splash -exit

# Synthesize the RTL into $@ with tools/synth.tcl
define run_synthesis
	@mkdir -p $(@D)
	@echo "synthesis: $(words $(RTL)) source files, log in $(@D)/synth.log"
	@SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@.new SYNTH_REPORTS=$(@D) SYNTH_THREADS=$(THREADS) \
	    SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	    $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@mv -f $@.new $@
	@grep -E '^(synth:|cells |registers |area |worst slack|total negative)' $(@D)/synth.log
endef

# Run a script in the router: $(1) script, $(2) log
define run_script
	@mkdir -p $(dir $(2))
	@$(ROUTER_BATCH) $(1) > $(2) 2>&1 || { grep -v '^read \|ODB-0227' $(2) | tail -30; exit 1; }
	@grep -E '^(flow|stack|check):' $(2) || true
endef

# Run one layout stage in the router: $(1) stage, $(2) input netlist or database
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "stage $(1) from $(2)"
	@FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(ROUTER_BATCH) flow/$(1).tcl > $(FLOW)/logs/$(1).log 2>&1 \
	    || { grep -v '^read \|ODB-0227' $(FLOW)/logs/$(1).log | tail -30; exit 1; }
	@grep '^flow:' $(FLOW)/logs/$(1).log
endef

# Run one layout stage with another settings file, into a database of another
# name: $(1) stage, $(2) input database, $(3) log, $(4) settings file
define run_stage_with
	@mkdir -p $(dir $(3))
	@echo "stage $(1) from $(2) with $(4)"
	@FLOW_SETTINGS=$(4) FLOW_STAGE=$(1) FLOW_INPUT=$(2) FLOW_OUTPUT=$@ $(ROUTER_BATCH) flow/$(1).tcl > $(3) 2>&1 \
	    || { grep -v '^read \|ODB-0227' $(3) | tail -30; exit 1; }
	@grep '^flow:' $(3)
endef

# Run a script in the router with a settings file and an input database: $(1)
# script, $(2) input database, $(3) log, $(4) settings file, $(5) more
# environment settings
define run_script_with
	@mkdir -p $(dir $(3))
	@$(5) FLOW_SETTINGS=$(4) FLOW_STAGE=$(notdir $(basename $(1))) FLOW_INPUT=$(2) $(ROUTER_BATCH) $(1) > $(3) 2>&1 \
	    || { grep -v '^read \|ODB-0227' $(3) | tail -30; exit 1; }
endef

# Draw a DEF into a PNG, with a congestion picture beside it: $(1) DEF, $(2) PNG
define run_picture
	@mkdir -p $(dir $(2))
	@PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	    $(VIEWER) -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(basename $(2)).log 2>&1 \
	    || { tail -20 $(basename $(2)).log; exit 1; }
	@echo "picture: $(2)"
endef

GDS_WRITER := klayout

# Merge the kit's cell layouts into a routed DEF with flow/gds.py: $(1) DEF, $(2) GDS
define run_gds
	@mkdir -p $(dir $(2))
	@echo "gds: $(2) from $(1)"
	@$(GDS_WRITER) -zz -r flow/gds.py -rd def_file=$(1) -rd gds_out=$(2).new -rd top_name=$(TOP) \
	    -rd technology_file=$(GDS_TECHNOLOGY) -rd "lef_files=$(abspath $(GDS_LEFS))" \
	    -rd "cell_gds_files=$(abspath $(GDS_CELLS))" -rd "allow_empty=$(GDS_ALLOW_EMPTY)" \
	    > $(basename $(2)).gds.log 2>&1 || { tail -20 $(basename $(2)).gds.log; exit 1; }
	@mv -f $(2).new $(2)
	@grep '^gds:' $(basename $(2)).gds.log
endef

# Run one session of the hand-off views in the router: $(1) view (abstract, a
# mode, a corner, or a step of the model comparison and its corner), $(2) log,
# $(3) script, flow/views.tcl if empty, $(4) folder of the final layout, $(5)
# views folder, $(6) settings file
define run_views
	@mkdir -p $(dir $(2))
	@echo "views: $(1) from $(4)/final.odb"
	@FLOW_SETTINGS=$(6) FLOW_STAGE=views FLOW_INPUT=$(4)/final.odb VIEWS_DIR=$(5) VIEWS_SPEF=$(4)/final.spef \
	    VIEWS_PORT_ORDER=$(5)/port_order.txt VIEW=$(1) \
	    $(ROUTER_BATCH) $(or $(3),flow/views.tcl) > $(2) 2>&1 || { grep -v '^read \|ODB-0227' $(2) | tail -30; exit 1; }
	@grep -E '^(flow|model):' $(2)
endef
