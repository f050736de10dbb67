# FUNCTIONAL ECO
# Included by the Makefile when LDPCD_ECO names an ECO. The build folder then
# holds the ECO's database, and 5_3_eco.odb comes from the start build's
# final database by eco/edit.tcl and eco/repair.tcl. Synthesis, the final layout, the views and
# the checks are the flow's own rules.
ECO_START_BUILD ?= $(abspath build/ldpcd)
ECO_RESULTS := orfs/results/ihp-sg13g2/ldpcd/base
ECO_OPENROAD := LDPCD_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) ECO_PREFIX=eco_$(LDPCD_ECO)_ \
	ECO_START_NETLIST=$(ECO_START_BUILD)/1_synth.v ECO_START_FINAL=$(ECO_START_BUILD)/6_final.v \
	ECO_START_CHAINS=$(ECO_START_BUILD)/reports/scan_chains.txt \
	openroad -no_init -no_splash -exit

$(FLOW_BUILD)/eco_0_start.odb: $(ECO_START_BUILD)/6_final.odb
	@mkdir -p $(FLOW_BUILD)
	cp $< $@

# NETLISTS WITHOUT ABC
define eco_generic
	@mkdir -p $(FLOW_LOGS)
	@ECO_RTLIL=$(1)/$(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil ECO_OUTPUT=$@ TMPDIR=/tmp \
		yosys -q -l $(FLOW_LOGS)/$(notdir $(basename $@)).log -c eco/generic_synth.tcl > /dev/null \
		|| { tail -n 20 $(FLOW_LOGS)/$(notdir $(basename $@)).log; exit 1; }
endef

$(FLOW_BUILD)/eco_start_generic.v: $(ECO_START_BUILD)/1_synth.v eco/generic_synth.tcl
	$(call eco_generic,$(ECO_START_BUILD))

$(FLOW_BUILD)/eco_generic.v: $(FLOW_BUILD)/1_synth.v eco/generic_synth.tcl
	$(call eco_generic,$(FLOW_BUILD))

# EDIT AND ROUTE
INPUTS_eco_edit := eco/edit.tcl eco/eco_common.tcl eco/cone_patch.py flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/eco_5_route.odb: $(FLOW_BUILD)/eco_0_start.odb $(FLOW_BUILD)/1_synth.v $(ECO_START_BUILD)/6_final.v \
		$(FLOW_BUILD)/eco_start_generic.v $(FLOW_BUILD)/eco_generic.v $(FLOW_STAMPS)/eco_edit.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "eco: eco/edit.tcl"
	@$(ECO_OPENROAD) eco/edit.tcl > $(FLOW_LOGS)/eco_edit.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/eco_edit.log; rm -f $@; exit 1; }
	@grep -E '^eco: (cones|scan,|place|route)' $(FLOW_LOGS)/eco_edit.log

# EXTRACTION AND TIMING REPAIR
INPUTS_eco_extract := eco/extract.tcl eco/eco_common.tcl flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/eco_5_route.spef: $(FLOW_BUILD)/eco_5_route.odb $(FLOW_STAMPS)/eco_extract.sha
	@echo "eco: eco/extract.tcl"
	@$(ECO_OPENROAD) eco/extract.tcl > $(FLOW_LOGS)/eco_extract.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/eco_extract.log; rm -f $@; exit 1; }
	@cat $(FLOW_BUILD)/reports/eco_timing_before_repair.rpt

INPUTS_eco_repair := eco/repair.tcl eco/eco_common.tcl flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco_5_route.spef $(FLOW_STAMPS)/eco_repair.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "eco: eco/repair.tcl"
	@$(ECO_OPENROAD) eco/repair.tcl > $(FLOW_LOGS)/eco_repair.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/eco_repair.log; rm -f $@; exit 1; }
	@cat $(FLOW_BUILD)/reports/5_3_eco_drc_count.rpt $(FLOW_BUILD)/reports/5_3_eco_timing.rpt
