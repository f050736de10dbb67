# ==============================================================================
# TESTS AND SIGN-OFF
# ==============================================================================

SIGNOFF_CONFIG := signoff/ldpcd.toml

.PHONY: ci test tables cases signoff signoff-function signoff-early proofs

# The README's test command, run by CI.
ci:
	scripts/ci.sh

test:
	python3 -m pytest -q model
	tests/unit/run.sh
	tests/unit/run_ring.sh
	tests/ring4/run.sh
	tests/reset_x/run.sh
	tb/run.sh

# Generated RTL tables and bench cases, from the reference model.
tables:
	python3 model/gen_tables.py

cases:
	python3 model/make_cases.py

# Reset mutant proofs in Yosys, outside CI. About 25 s.
proofs:
	tests/proofs/run.sh

# Full rebuild to GDS, the sign-off command and the project's own checks. Hours.
signoff:
	scripts/signoff.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/function --only lock,design,bench,coverage,mutants

signoff-early: build/ldpcd/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/early --early build/ldpcd/3_place.odb

# ==============================================================================
# PHYSICAL DESIGN FLOW
# ==============================================================================

LDPCD_BUILD ?= build/ldpcd
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow

FLOW_BUILD := $(abspath $(LDPCD_BUILD))
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_ORFS := $(FLOW_BUILD)/orfs
FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := constraints/ldpcd.sdc
FLOW_SETUP := flow/setup.tcl $(FLOW_SDC) $(LDPCD_SDC)

# A speed grade's core period for synthesis (SPEED GRADE below).
GRADE_PERIOD_PS_150 := 6666
GRADE_ABC_CLOCK_PERIOD_IN_PS := $(GRADE_PERIOD_PS_$(LDPCD_GRADE))

# LDPCD_RTL may name a stand-in netlist source instead of rtl/.
FLOW_ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(NUM_CORES) \
	$(if $(LDPCD_RTL),LDPCD_RTL="$(LDPCD_RTL)") \
	$(if $(LDPCD_GRADE),ABC_CLOCK_PERIOD_IN_PS=$(GRADE_ABC_CLOCK_PERIOD_IN_PS) SDC_FILE=$(abspath $(LDPCD_SDC)))
FLOW_OPENROAD := LDPCD_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) $(if $(LDPCD_GRADE),LDPCD_GRADE=$(LDPCD_GRADE)) \
	openroad -no_init -no_splash -exit

# Runs a stage script with its log, and shows the log's end if it fails.
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@$(FLOW_OPENROAD) $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

# STAMPS
# Each stage depends on a stamp holding the hashes of its inputs and the
# settings below, so content rather than dates decides a rebuild. The stamp
# rule runs on every call but replaces the stamp only when the content
# differs, and make reads the stamp's date after the rule. Its lines carry "+"
# so that -n and -q give a real run's answer. A parse-time $(shell) would
# write stamps on every call, make test included, and cannot stop on a
# missing input.
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_SETTINGS = NUM_CORES=$(NUM_CORES) LDPCD_RTL=$(LDPCD_RTL) LDPCD_SDC=$(LDPCD_SDC) \
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) ABC_AREA=$(ABC_AREA) SYNTH_HIERARCHICAL=$(SYNTH_HIERARCHICAL)$(if \
	$(LDPCD_GRADE), LDPCD_GRADE=$(LDPCD_GRADE) ABC_CLOCK_PERIOD_IN_PS=$(GRADE_ABC_CLOCK_PERIOD_IN_PS))
FLOW_STAMP_NAMES = $(patsubst INPUTS_%,%,$(filter INPUTS_%,$(.VARIABLES)))
stamp_content = { printf '%s\n' '$(strip $(FLOW_SETTINGS))'; sha256sum $(INPUTS_$(1)); }

$(FLOW_STAMPS)/%.sha: FORCE
	+@$(if $(INPUTS_$*),,$(error no inputs listed for stamp $*))mkdir -p $(@D) && $(call stamp_content,$*) > $@.new \
		&& { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; } || { rm -f $@.new; exit 1; }

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan scan pdn global-place place ci-place check-floorplan flow-stamps flow-clean

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_1_scan.odb
pdn: $(FLOW_BUILD)/2_2_pdn.odb
global-place: $(FLOW_BUILD)/3_1_place_gp.odb
place: $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/reports/place.png

# SYNTHESIS
INPUTS_1_synth := $(FLOW_RTL) $(LDPCD_RTL) flow/config.mk $(FLOW_SDC) $(LDPCD_SDC)
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/1_synth.sha
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: synthesis"
	@$(FLOW_ORFS_MAKE) clean_synth > /dev/null
	@$(FLOW_ORFS_MAKE) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -n 30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	cp $(FLOW_ORFS)/results/ihp-sg13g2/ldpcd/base/1_2_yosys.v $@
	cp $(FLOW_ORFS)/reports/ihp-sg13g2/ldpcd/base/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt

# FLOORPLAN, SCAN AND POWER GRID
INPUTS_2_floorplan := flow/floorplan.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v $(FLOW_STAMPS)/2_floorplan.sha
	$(call flow_stage,flow/floorplan.tcl,2_floorplan)

INPUTS_2_1_scan := flow/scan.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_STAMPS)/2_1_scan.sha
	$(call flow_stage,flow/scan.tcl,2_1_scan)

INPUTS_2_2_pdn := flow/pdn.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/2_2_pdn.odb: $(FLOW_BUILD)/2_1_scan.odb $(FLOW_STAMPS)/2_2_pdn.sha
	$(call flow_stage,flow/pdn.tcl,2_2_pdn)

# PLACEMENT
INPUTS_3_1_place_gp := flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/3_1_place_gp.odb: $(FLOW_BUILD)/2_2_pdn.odb $(FLOW_STAMPS)/3_1_place_gp.sha
	$(call flow_stage,flow/global_place.tcl,3_1_place_gp)

INPUTS_3_place := flow/detail_place.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_1_place_gp.odb $(FLOW_STAMPS)/3_place.sha
	$(call flow_stage,flow/detail_place.tcl,3_place)

INPUTS_place_image := flow/image.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/place_image.sha
	@echo "flow: layout image"
	@rm -f $@
	@LDPCD_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/image.tcl \
		> $(FLOW_LOGS)/place_image.log 2>&1; test -f $@ || { tail -n 30 $(FLOW_LOGS)/place_image.log; exit 1; }

# CHECKS
# ci-place stops after global placement. It fails on an unconstrained
# endpoint, a constraint that matches nothing (in every mode), an illegal
# macro and an unconnected supply pin.
ci-place: $(FLOW_BUILD)/3_1_place_gp.odb
	$(call flow_stage,flow/ci_checks.tcl,ci_checks)
	@for mode in flow func shift; do \
		SIGNOFF_MODE=$$mode $(FLOW_OPENROAD) flow/ci_sdc.tcl > $(FLOW_LOGS)/ci_sdc_$$mode.log 2>&1 \
			|| { tail -n 30 $(FLOW_LOGS)/ci_sdc_$$mode.log; exit 1; }; \
	done
	@echo "ci-place: passed"

check-floorplan: $(FLOW_BUILD)/3_place.odb
	@CHECK_DB=$(FLOW_BUILD)/3_place.odb $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP)|check_floorplan' $(FLOW_BUILD)/reports/check_floorplan.txt; exit $$status

# Seeds the missing stamps of a build made before the stamps existed, dating
# each like its newest input so that the next run redoes what the date rules
# would have. It trusts those dates and takes this call's settings, and it
# must run before any other call on the build, because -n and -q write stamps.
flow-stamps:
	@mkdir -p $(FLOW_STAMPS)
	@$(foreach name,$(FLOW_STAMP_NAMES),test -f $(FLOW_STAMPS)/$(name).sha \
		|| { $(call stamp_content,$(name)) > $(FLOW_STAMPS)/$(name).sha \
		&& touch -r $$(ls -t $(INPUTS_$(name)) | head -n 1) $(FLOW_STAMPS)/$(name).sha; } \
		|| { rm -f $(FLOW_STAMPS)/$(name).sha; exit 1; };)

flow-clean:
	rm -rf $(FLOW_BUILD)

# ==============================================================================
# BACK END
# Clock tree, routing and final layout from the placed database, then the
# scan shift check on the final netlist. Stages run one at a time.
# ==============================================================================

.PHONY: cts global-route route finish scan-shift backend

cts: $(FLOW_BUILD)/reports/4_cts_clock.rpt
global-route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/reports/5_2_route_clock.rpt
finish: $(FLOW_BUILD)/6_final.gds
scan-shift: $(FLOW_BUILD)/reports/scan_shift.rpt
backend: finish scan-shift

# CLOCK TREE
INPUTS_4_cts := flow/cts.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(FLOW_STAMPS)/4_cts.sha
	$(call flow_stage,flow/cts.tcl,4_cts)

# A broken clock limit removes the report, so that the next run checks again.
INPUTS_clock_report := scripts/clock_report.tcl flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/reports/%_clock.rpt: $(FLOW_BUILD)/%.odb $(FLOW_STAMPS)/clock_report.sha
	@echo "flow: clock report $*"
	@CLOCK_REPORT_STAGE=$* $(FLOW_OPENROAD) scripts/clock_report.tcl > $(FLOW_LOGS)/$*_clock.log 2>&1 \
		|| { sed -n '/^clock report for/,$$p' $(FLOW_LOGS)/$*_clock.log; rm -f $@; exit 1; }
	@cat $@

# ROUTING
INPUTS_5_1_grt := flow/route.tcl flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/5_1_grt.odb: export ROUTE_STEP = global
$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/reports/4_cts_clock.rpt $(FLOW_STAMPS)/5_1_grt.sha
	$(call flow_stage,flow/route.tcl,5_1_grt)
	@cat $(FLOW_BUILD)/reports/5_1_congestion.rpt $(FLOW_BUILD)/reports/5_1_grt_timing.rpt

# Timing is repaired again on the extracted parasitics of the first route.
INPUTS_5_2_route := $(INPUTS_5_1_grt)
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(FLOW_STAMPS)/5_2_route.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: flow/route.tcl, detail and repair"
	@ROUTE_STEP=detail $(FLOW_OPENROAD) flow/route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/5_2_route.log; rm -f $@; exit 1; }
	@for round in 1 2; do \
		ROUTE_STEP=repair $(FLOW_OPENROAD) flow/route.tcl > $(FLOW_LOGS)/5_2_route_repair_$$round.log 2>&1 \
			|| { tail -n 30 $(FLOW_LOGS)/5_2_route_repair_$$round.log; rm -f $@; exit 1; }; \
	done
	@cat $(FLOW_BUILD)/reports/5_2_route_drc_count.rpt $(FLOW_BUILD)/reports/5_2_route_timing.rpt

# ECO
# Drivers too weak for their routed wires are sized up or buffered, and setup
# is repaired with the margin of the sign-off corner's wire capacitance. The
# second round works on the first round's extraction. A build of a functional
# ECO (LDPCD_ECO, see FUNCTIONAL ECO) makes 5_3_eco.odb from the start
# database instead.
ifeq ($(LDPCD_ECO),)
INPUTS_5_3_eco := flow/eco.tcl flow/route_common.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_STAMPS)/5_3_eco.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: flow/eco.tcl, two rounds"
	@for round in 1 2; do \
		ECO_ROUND=$$round $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/5_3_eco_$$round.log 2>&1 \
			|| { tail -n 30 $(FLOW_LOGS)/5_3_eco_$$round.log; rm -f $@; exit 1; }; \
	done
	@cat $(FLOW_BUILD)/reports/5_3_eco_drc_count.rpt $(FLOW_BUILD)/reports/5_3_eco_timing.rpt
else
include eco/eco.mk
endif

# FINAL LAYOUT
# The stage draws route.png, which needs a GUI session. Without -exit a GUI
# session waits forever after an error.
INPUTS_6_final := flow/finish.tcl $(FLOW_SETUP)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_STAMPS)/6_final.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: flow/finish.tcl"
	@LDPCD_BUILD=$(FLOW_BUILD) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash -exit flow/finish.tcl > $(FLOW_LOGS)/6_final.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/6_final.log; rm -f $@; exit 1; }
	@test -f $@ || { tail -n 30 $(FLOW_LOGS)/6_final.log; exit 1; }
	@cat $(FLOW_BUILD)/reports/6_final_drc_count.rpt

# SCAN SHIFT
# The chains are simulated as the hand-off chain description gives them. The
# description is built with the views (HAND-OFF VIEWS).
SCAN_CHAINS := $(FLOW_BUILD)/views/ldpcd_scan_chains.txt
INPUTS_scan_shift := scripts/scan_shift
$(FLOW_BUILD)/reports/scan_shift.rpt: $(FLOW_BUILD)/6_final.gds $(SCAN_CHAINS) $(FLOW_STAMPS)/scan_shift.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: scan shift"
	@scripts/scan_shift --netlist $(FLOW_BUILD)/6_final.v --chains $(SCAN_CHAINS) \
		--work $(FLOW_BUILD)/scan_shift --report $@ > $(FLOW_LOGS)/scan_shift.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/scan_shift.log; rm -f $@; exit 1; }
	@cat $@

# ==============================================================================
# HAND-OFF VIEWS
# GDS, abstract, SPEF at three corners, Liberty of each mode at three corners,
# netlist, SDC of each mode and pin order, all from the final database. Each
# mode and corner runs in its own session, so they can be built in parallel.
# ==============================================================================

.PHONY: views check-models check-pair check-row check-scan-en

VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_OPENROAD := FLOW_HOME=$(FLOW_HOME) $(FLOW_OPENROAD)
VIEWS_SLOW := $(VIEWS_DIR)/ldpcd_slow.lib $(VIEWS_DIR)/ldpcd_slow.spef $(VIEWS_DIR)/ldpcd.lef \
	$(VIEWS_DIR)/ldpcd.v $(VIEWS_DIR)/ldpcd_func.sdc
VIEWS_TYP := $(VIEWS_DIR)/ldpcd_typ.lib $(VIEWS_DIR)/ldpcd_typ.spef
VIEWS_FAST := $(VIEWS_DIR)/ldpcd_fast.lib $(VIEWS_DIR)/ldpcd_fast.spef
VIEWS_SHIFT_SLOW := $(VIEWS_DIR)/ldpcd_shift_slow.lib $(VIEWS_DIR)/ldpcd_shift.sdc
VIEWS_SHIFT_TYP := $(VIEWS_DIR)/ldpcd_shift_typ.lib
VIEWS_SHIFT_FAST := $(VIEWS_DIR)/ldpcd_shift_fast.lib
VIEWS := $(VIEWS_DIR)/ldpcd.gds $(VIEWS_SLOW) $(VIEWS_TYP) $(VIEWS_FAST) \
	$(VIEWS_SHIFT_SLOW) $(VIEWS_SHIFT_TYP) $(VIEWS_SHIFT_FAST) $(VIEWS_DIR)/ldpcd_pins.csv
# The finish stage writes 6_final.odb and then the GDS, the target of its rule.
VIEWS_FINAL := $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.odb
INPUTS_views := flow/views.tcl $(FLOW_SDC) $(LDPCD_SDC)
INPUTS_views_slow := $(INPUTS_views) scripts/lef_notch.py
INPUTS_views_pins := scripts/pin_order.tcl

views: $(VIEWS)

# Runs flow/views.tcl for one mode and corner; a failed run removes its views.
define views_corner
	@mkdir -p $(FLOW_LOGS)
	@echo "views: $(1) $(2)"
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) $(VIEWS_OPENROAD) flow/views.tcl > $(FLOW_LOGS)/views_$(1)_$(2).log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/views_$(1)_$(2).log; rm -f $(3); exit 1; }
endef

$(VIEWS_DIR)/ldpcd.gds: $(FLOW_BUILD)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The slow session of each mode also writes that mode's SDC, and the func one
# the abstract and the netlist.
$(VIEWS_SLOW) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views_slow.sha
	$(call views_corner,func,slow,$(VIEWS_SLOW))

$(VIEWS_TYP) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views.sha
	$(call views_corner,func,typ,$(VIEWS_TYP))

$(VIEWS_FAST) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views.sha
	$(call views_corner,func,fast,$(VIEWS_FAST))

$(VIEWS_SHIFT_SLOW) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views.sha
	$(call views_corner,shift,slow,$(VIEWS_SHIFT_SLOW))

$(VIEWS_SHIFT_TYP) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views.sha
	$(call views_corner,shift,typ,$(VIEWS_SHIFT_TYP))

$(VIEWS_SHIFT_FAST) &: $(VIEWS_FINAL) $(FLOW_STAMPS)/views.sha
	$(call views_corner,shift,fast,$(VIEWS_SHIFT_FAST))

$(VIEWS_DIR)/ldpcd_pins.csv: $(VIEWS_FINAL) $(FLOW_STAMPS)/views_pins.sha
	$(call flow_stage,scripts/pin_order.tcl,views_pins)

# SCAN CHAINS
# Traced in the final database, and compared with the stitch step's report.
INPUTS_views_chains := scripts/scan_chains.tcl $(FLOW_SDC) $(LDPCD_SDC)
views: $(SCAN_CHAINS)
$(SCAN_CHAINS): $(VIEWS_FINAL) $(FLOW_BUILD)/reports/scan_chains.txt $(FLOW_STAMPS)/views_chains.sha
	@mkdir -p $(FLOW_LOGS)
	@echo "views: scan chains"
	@$(VIEWS_OPENROAD) scripts/scan_chains.tcl > $(FLOW_LOGS)/views_chains.log 2>&1 \
		|| { tail -n 30 $(FLOW_LOGS)/views_chains.log; rm -f $@; exit 1; }

# CHECKS ON THE VIEWS
# check-models compares every arc of each mode's Liberty at each corner with
# the block's own timing in that mode, check-pair times two abutted instances
# in func and in shift from the slow and the fast model of each mode. Every
# run goes ahead, and the target fails if one of them fails.
check-models: $(VIEWS)
	@mkdir -p $(FLOW_LOGS)
	@failed=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
		log=$(FLOW_LOGS)/check_models_$${mode}_$$corner.log; \
		VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_OPENROAD) scripts/check_models.tcl > $$log 2>&1 \
			|| { failed=1; grep -E '^(check_models: FAIL|Error)' $$log | head -n 20; }; \
		grep -E "^check_models: $$mode $$corner[ ,]" $$log \
			|| { failed=1; echo "check-models: no summary line in $$log"; }; \
	done; done; exit $$failed

check-pair: $(VIEWS)
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@failed=0; for mode in func shift; do for corner in slow fast; do \
		run=$${mode}_$$corner; rm -f $(FLOW_BUILD)/reports/abutted_pair_$$run.rpt; \
		VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEWS_OPENROAD) scripts/abutted_pair.tcl > $(FLOW_LOGS)/abutted_pair_$$run.log 2>&1 \
			|| { failed=1; grep -E '^(abutted_pair: FAIL|Error)' $(FLOW_LOGS)/abutted_pair_$$run.log | head -n 20; }; \
		sed -n '/^derate rule/p;/^chain wire/p;/^group/,/^resets/p;/ skew, /p' $(FLOW_BUILD)/reports/abutted_pair_$$run.rpt 2>/dev/null; \
		grep -E "^abutted_pair: $$mode $$corner " $(FLOW_LOGS)/abutted_pair_$$run.log; \
	done; done; exit $$failed

# check-row places four instances from the abstract alone.
check-row: $(VIEWS_DIR)/ldpcd.lef
	@mkdir -p $(FLOW_BUILD)/reports
	@python3 scripts/row_of_four.py $(VIEWS_DIR)/ldpcd.lef > $(FLOW_BUILD)/reports/row_of_four.rpt 2>&1; \
		status=$$?; grep -E '^(FAIL|row_of_four)' $(FLOW_BUILD)/reports/row_of_four.rpt || tail -n 20 $(FLOW_BUILD)/reports/row_of_four.rpt; \
		exit $$status

# check-scan-en counts the scan_en endpoints of each clock in shift and their
# worst slack, at each corner, on the final database.
check-scan-en: $(VIEWS_FINAL)
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@rm -f $(FLOW_BUILD)/reports/scan_en_timing.rpt
	@for corner in $(VIEWS_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEWS_OPENROAD) scripts/scan_en_timing.tcl > $(FLOW_LOGS)/scan_en_timing_$$corner.log 2>&1 \
			|| { grep -E '^Error' $(FLOW_LOGS)/scan_en_timing_$$corner.log; exit 1; }; \
		grep -E '^scan_en_timing: ' $(FLOW_LOGS)/scan_en_timing_$$corner.log | tee -a $(FLOW_BUILD)/reports/scan_en_timing.rpt; \
	done

# ==============================================================================
# FUNCTIONAL ECO
# Release 1.2 adds the LLR saturation count to release 1.1's routed database.
# The patches in eco/saturation/ apply to a copy of the sources in the ECO's
# build folder, which the ECO's sub-make synthesizes, edits into the start
# database and takes through the flow's final stages, views and checks.
# ==============================================================================

.PHONY: eco-source eco eco-frozen eco-views eco-scan-shift eco-image eco-check-models eco-check-pair eco-check-row eco-check-scan-en

ECO_NAME := saturation
ECO_BUILD := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_MAKE = $(MAKE) --no-print-directory LDPCD_ECO=$(ECO_NAME) LDPCD_BUILD=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
	ECO_START_BUILD=$(FLOW_BUILD) LDPCD_RTL="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.sv | tr '\n' ' ')"

# The copy is made again on every call, beside the old one, and replaces it
# only where it differs, since a sign-off run may be reading it.
eco-source:
	@rm -rf $(ECO_SOURCE).new
	@mkdir -p $(ECO_SOURCE).new
	@cp -r rtl model tb tests design.json $(ECO_SOURCE).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch --quiet -d $(ECO_SOURCE).new < $$patch \
			|| { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_json.py $(ECO_SOURCE).new $(ECO_SOURCE)
	@if diff -rq -x build -x __pycache__ -x .pytest_cache $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null 2>&1; then \
		rm -rf $(ECO_SOURCE).new; \
	else \
		rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE); \
	fi
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied to $(ECO_SOURCE)"

eco: backend eco-source
	@$(ECO_MAKE) backend

eco-views: eco
	@$(ECO_MAKE) views

eco-scan-shift: eco-views
	@$(ECO_MAKE) scan-shift

eco-image: eco
	@mkdir -p $(ECO_BUILD)/reports
	@LDPCD_BUILD=$(abspath $(ECO_BUILD)) NUM_CORES=$(NUM_CORES) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_splash eco/image.tcl \
		> $(ECO_BUILD)/logs/eco_image.log 2>&1; test -f $(ECO_BUILD)/reports/eco.png || { tail -n 30 $(ECO_BUILD)/logs/eco_image.log; exit 1; }

# The [frozen] table of the ECO's sign-off configuration, from the start cells
# that the cone comparison lets go.
ECO_FROZEN := signoff/ldpcd_$(ECO_NAME)_frozen.toml
eco-frozen: eco
	python3 eco/frozen_toml.py $(ECO_BUILD)/reports/eco_may_remove.txt --start '$$start/6_final.odb' \
		--flops 'u_loader.saturated*' 'u_loader.beat_saturated*' 'u_loader.taken_to_*' \
		$(foreach bit,42 43 44 45 46 47 48 49 50 51 52 53 54 55 56 57,'u_config_crossing.status_staging[$(bit)]$$_DFF_P_') \
		'u_config_crossing.ring_saturated*' --clock-buffers 'eco_$(ECO_NAME)_clkbuf_*' --output $(ECO_FROZEN)

# The project's checks on the ECO's database.
eco-check-models eco-check-pair eco-check-row eco-check-scan-en: eco-check-%: eco-views
	@$(ECO_MAKE) check-$*

# ==============================================================================
# SPEED GRADE
# Release 1.3 is release 1.2's design (the sources that make eco-source
# writes) at a core clock of 150 MHz. The whole flow runs from synthesis in a
# build folder of its own, with the outline and pins of release 1.1, the
# flow's settings and the constraints in constraints/ldpcd_150.sdc. The grade runs at a thread count of its own, so
# that it can run beside release 1.1, which keeps 8.
# ==============================================================================

.PHONY: grade-source grade-place grade-global-route grade-ci-place grade-early grade grade-views grade-scan-shift grade-image \
	grade-check-models grade-check-pair grade-check-row grade-check-scan-en grade-check-floorplan

GRADE_NAME := 150
GRADE_BUILD := build/ldpcd_$(GRADE_NAME)
GRADE_CORES ?= 6
GRADE_SDC := constraints/ldpcd_$(GRADE_NAME).sdc
GRADE_CONFIG := signoff/ldpcd_$(GRADE_NAME).toml
GRADE_MAKE = $(MAKE) --no-print-directory LDPCD_GRADE=$(GRADE_NAME) LDPCD_BUILD=$(GRADE_BUILD) \
	NUM_CORES=$(GRADE_CORES) LDPCD_SDC=$(GRADE_SDC) \
	LDPCD_RTL="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.sv | tr '\n' ' ')"

# The grade's design description: release 1.2's, with the grade's core
# period and constraints. Written again only where it differs.
grade-source: eco-source
	@mkdir -p $(GRADE_BUILD)
	@python3 scripts/grade_design.py $(ECO_SOURCE)/design.json $(GRADE_BUILD)/design.json \
		--period core_clk=$(GRADE_PERIOD_PS_$(GRADE_NAME)) --sdc $(GRADE_SDC)

grade-place: grade-source
	@$(GRADE_MAKE) place

grade-global-route: grade-source
	@$(GRADE_MAKE) global-route

grade-ci-place: grade-source
	@$(GRADE_MAKE) ci-place

grade-early: grade-source
	@$(GRADE_MAKE) place
	signoff run $(GRADE_CONFIG) -j $(GRADE_CORES) --out build/signoff/grade_early --early $(GRADE_BUILD)/3_place.odb

grade: grade-source
	@$(GRADE_MAKE) backend

grade-views: grade
	@$(GRADE_MAKE) views

grade-scan-shift: grade-views
	@$(GRADE_MAKE) scan-shift

grade-check-models grade-check-pair grade-check-row grade-check-scan-en: grade-check-%: grade-views
	@$(GRADE_MAKE) check-$*

grade-check-floorplan: grade-source
	@$(GRADE_MAKE) check-floorplan

# The final layout and the congestion map of the final global route.
grade-image: grade
	@mkdir -p $(GRADE_BUILD)/reports
	@rm -f $(GRADE_BUILD)/reports/final.png $(GRADE_BUILD)/reports/congestion.png
	@for image in final congestion; do \
		IMAGE=$$image LDPCD_BUILD=$(abspath $(GRADE_BUILD)) LDPCD_GRADE=$(GRADE_NAME) NUM_CORES=$(GRADE_CORES) QT_QPA_PLATFORM=offscreen \
			timeout 900 openroad -gui -no_splash scripts/final_image.tcl > $(GRADE_BUILD)/logs/$${image}_image.log 2>&1; \
		test -f $(GRADE_BUILD)/reports/$$image.png || { tail -n 30 $(GRADE_BUILD)/logs/$${image}_image.log; exit 1; }; \
	done
