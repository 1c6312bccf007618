# Layout flow: synthesis to detailed placement

DESIGN_NAME = eyrie_frm
export FLOW_DIR ?= build/flow
LOG_DIR = $(FLOW_DIR)/logs
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SRAM_VIEWS = $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
  $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
# The constraints' folder: a speed grade's files may source the frozen ones,
# which count among its inputs too.
export CONSTRAINTS_DIR ?= constraints
FUNC_SDC = $(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
SHIFT_SDC = $(CONSTRAINTS_DIR)/eyrie_frm_shift.sdc
SDC_FILES = $(sort $(FUNC_SDC) $(SHIFT_SDC) $(CONSTRAINTS_DIR)/eyrie_frm_boundary.sdc \
  constraints/eyrie_frm_func.sdc constraints/eyrie_frm_shift.sdc constraints/eyrie_frm_boundary.sdc)

# A stage is redone when the content of a script, setting or source that it
# reads changes, not its date: each such file has a stamp holding its hash,
# which is rewritten only when the hash differs.
STAMP_DIR = $(FLOW_DIR)/stamps
content = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))
$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A stage's log is kept whole; on failure its end is shown.
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "stage $(2)"
	@start=$$(date +%s); $(3) $(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -40 $(LOG_DIR)/$(2).log; exit 1; }; \
	  echo "stage $(2): $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/$(2).time
endef

.PHONY: views synth floorplan pdn scan place stitch dpl cts grt drt eco antenna final

# SRAM views
views: $(SRAM_VIEWS)
$(SRAM_VIEWS) &: $(call content,flow/views.tcl flow/settings.tcl)
	tclsh flow/views.tcl

# synthesis
synth: $(FLOW_DIR)/synth/$(DESIGN_NAME).v

$(FLOW_DIR)/synth/files.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/synth/$(DESIGN_NAME).v: $(FLOW_DIR)/synth/files.txt $(SRAM_VIEWS) $(call content,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl)
	@mkdir -p $(LOG_DIR)
	@echo "stage 1_synth"
	@rm -rf $(FLOW_DIR)/synth/stages
	@start=$$(date +%s); $(SYNTHESIZE) $< $(FUNC_SDC) $@ $(FLOW_DIR)/synth/stages > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/1_synth.log; exit 1; }; \
	  echo "stage 1_synth: $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/1_synth.time

# floorplan, power grid, scan flops
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth/$(DESIGN_NAME).v $(call content,flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl tools/router_options.tcl)
	$(call run_stage,flow/floorplan.tcl,2_floorplan)

pdn: $(FLOW_DIR)/3_pdn.odb
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb $(call content,flow/pdn.tcl)
	$(call run_stage,flow/pdn.tcl,3_pdn)

scan: $(FLOW_DIR)/4_scan.odb
$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_pdn.odb $(call content,flow/scan_swap.tcl)
	$(call run_stage,flow/scan_swap.tcl,4_scan)

# placement and scan chains
place: $(FLOW_DIR)/5_place.odb
$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/4_scan.odb $(call content,flow/place.tcl)
	$(call run_stage,flow/place.tcl,5_place)

stitch: $(FLOW_DIR)/6_stitch.odb
$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_place.odb $(call content,flow/scan_stitch.tcl)
	$(call run_stage,flow/scan_stitch.tcl,6_stitch)

dpl: $(FLOW_DIR)/7_dpl.odb
$(FLOW_DIR)/7_dpl.odb: $(FLOW_DIR)/6_stitch.odb $(call content,flow/detail_place.tcl)
	$(call run_stage,flow/detail_place.tcl,7_dpl)

# clock trees, and repair in each mode behind them
cts: $(FLOW_DIR)/9_cts.odb
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_dpl.odb $(call content,flow/cts.tcl)
	$(call run_stage,flow/cts.tcl,8_cts)

$(FLOW_DIR)/9_cts_func.odb: $(FLOW_DIR)/8_cts.odb $(call content,flow/cts_repair.tcl)
	$(call run_stage,flow/cts_repair.tcl,9_cts_func,MODE=func STAGE_IN=8_cts STAGE_OUT=9_cts_func)

$(FLOW_DIR)/9_cts.odb: $(FLOW_DIR)/9_cts_func.odb $(call content,flow/cts_repair.tcl)
	$(call run_stage,flow/cts_repair.tcl,9_cts,MODE=shift STAGE_IN=9_cts_func STAGE_OUT=9_cts)

# routing
grt: $(FLOW_DIR)/10_grt.odb
$(FLOW_DIR)/10_grt.odb: $(FLOW_DIR)/9_cts.odb $(call content,flow/global_route.tcl)
	$(call run_stage,flow/global_route.tcl,10_grt)

drt: $(FLOW_DIR)/11_drt.odb
$(FLOW_DIR)/11_drt.odb: $(FLOW_DIR)/10_grt.odb $(call content,flow/detail_route.tcl)
	$(call run_stage,flow/detail_route.tcl,11_drt)

# ECO on the routed layout
# Each mode is timed at each corner in a session of its own, because a
# generated clock's latency mixes the corners where several are loaded. A
# second pass of repairs takes what a later mode's repair, or the wires of
# the first pass, left under the margins.
ECO_SCENES = func/slow func/fast shift/slow shift/fast
ECO_SOURCES = flow/eco.tcl flow/libraries.tcl flow/settings.tcl tools/router_options.tcl $(SDC_FILES)

# $(call eco_sessions,STEP,LOG,ENVIRONMENT,PASS)
define eco_sessions
	@for scene in $(ECO_SCENES); do \
	  mode=$${scene%/*}; corner=$${scene#*/}; log=$(LOG_DIR)/$(2)_$(4)_$${mode}_$${corner}.log; \
	  ECO_STEP=$(1) MODE=$$mode CORNER=$$corner $(3) $(PNR) flow/eco.tcl > $$log 2>&1 \
	    || { tail -30 $$log; exit 1; }; \
	  lines=$$(grep '^eco' $$log) || { echo "$$log holds no ECO figures"; exit 1; }; \
	  echo "$$lines" | tee -a $(LOG_DIR)/$(2).log; \
	done
endef

# $(call run_eco,INPUT,OUTPUT,FOLDER,LOG)
define run_eco
	@echo "stage $(4)"
	@rm -rf $(3) $(LOG_DIR)/$(4).log && mkdir -p $(3) $(LOG_DIR) && date +%s > $(3)/start
	$(call eco_sessions,check,$(4),ECO_DIR=$(3) ECO_IN=$(1),check)
	$(call eco_sessions,repair,$(4),ECO_DIR=$(3) ECO_IN=$(1),repair1)
	$(call eco_sessions,repair,$(4),ECO_DIR=$(3) ECO_IN=$(1),repair2)
	@if [ -f $(3)/edited.odb ]; then mv $(3)/edited.odb $(2); \
	else cp $(1) $(2); echo "eco: nothing to repair in any mode or corner, so $(2) is $(1) unchanged" \
	  | tee -a $(LOG_DIR)/$(4).log; fi
	$(call eco_sessions,verify,$(4),ECO_DIR=$(3) ECO_OUT=$(2),verify)
	@echo "stage $(4): $$(( $$(date +%s) - $$(cat $(3)/start) )) s" | tee $(LOG_DIR)/$(4).time
endef

# A functional ECO's level gives its own routed layout as ECO_BASE.
ECO_BASE ?= $(FLOW_DIR)/11_drt.odb
eco: $(FLOW_DIR)/11_eco.odb
$(FLOW_DIR)/11_eco.odb: $(ECO_BASE) $(call content,$(ECO_SOURCES))
	$(call run_eco,$<,$@,$(FLOW_DIR)/eco,11_eco)

# antenna round
# The router's own antenna check credits the driver's diffusion to a net
# that reaches an SRAM pin on met3, where OpenROAD's check, which sign-off
# runs, does not: one such net passed here and failed there. OpenROAD checks
# the routed DEF, and each pin that it finds gets a diode and its net is
# routed again, for up to three rounds.
ANTENNA_SOURCES = flow/antenna_check.tcl flow/antenna_eco.tcl flow/write_def.tcl flow/settings.tcl
ANTENNA_CHECK = openroad -exit -no_splash flow/antenna_check.tcl
ANTENNA_DIR = $(FLOW_DIR)/antenna
ANTENNA_SRAM_LEF = $(word 1,$(SRAM_VIEWS))

# $(call antenna_check,ROUND,SRAM_LEF)
define antenna_check
	DEF_IN=$(ANTENNA_DIR)/round$(1).odb DEF_OUT=$(ANTENNA_DIR)/round$(1).def $(PNR) flow/write_def.tcl \
	  > $(ANTENNA_DIR)/def$(1).log 2>&1 || { tail -20 $(ANTENNA_DIR)/def$(1).log; exit 1; }; \
	ANTENNA_DEF=$(ANTENNA_DIR)/round$(1).def ANTENNA_SRAM_LEF=$(2) ANTENNA_REPORT=$(ANTENNA_DIR)/antenna$(1).rpt \
	  ANTENNA_NETS=$(ANTENNA_DIR)/pins$(1).txt $(ANTENNA_CHECK) > $(ANTENNA_DIR)/check$(1).log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/check$(1).log; exit 1; }; \
	grep '^antenna check: ' $(ANTENNA_DIR)/check$(1).log || { echo "antenna check gave no count"; exit 1; }
endef

# A release may put a stage of its own between the ECO and this round.
ANTENNA_BASE ?= $(FLOW_DIR)/11_eco.odb
antenna: $(FLOW_DIR)/11_antenna.odb
$(FLOW_DIR)/11_antenna.odb: $(ANTENNA_BASE) $(call content,$(ANTENNA_SOURCES))
	@echo "stage 11_antenna"
	@rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR) && cp $< $(ANTENNA_DIR)/round0.odb
	@for round in 0 1 2 3; do \
	  $(call antenna_check,$$round,$(ANTENNA_SRAM_LEF)); \
	  if [ ! -s $(ANTENNA_DIR)/pins$$round.txt ]; then \
	    cp $(ANTENNA_DIR)/round$$round.odb $@; echo "antenna: clean after $$round rounds" | tee $(LOG_DIR)/11_antenna.log; exit 0; \
	  fi; \
	  [ $$round -lt 3 ] || { echo "antenna: pins still violated after 3 rounds"; exit 1; }; \
	  ANTENNA_IN=$(ANTENNA_DIR)/round$$round.odb ANTENNA_OUT=$(ANTENNA_DIR)/round$$((round + 1)).odb \
	    ANTENNA_NETS=$(ANTENNA_DIR)/pins$$round.txt ANTENNA_DIR=$(ANTENNA_DIR) $(PNR) flow/antenna_eco.tcl \
	    > $(ANTENNA_DIR)/eco$$round.log 2>&1 || { tail -20 $(ANTENNA_DIR)/eco$$round.log; exit 1; }; \
	  grep '^antenna eco: ' $(ANTENNA_DIR)/eco$$round.log; \
	done

# The antenna check must find pins on a copy of the SRAM view whose inputs
# have almost no gate area.
ANTENNA_DAMAGE = tests/cases/antenna_damage.tcl
.PHONY: test-antenna-check
test-antenna-check: $(FLOW_DIR)/11_eco.odb $(ANTENNA_SOURCES) $(ANTENNA_DAMAGE)
	@rm -rf $(ANTENNA_DIR)_test && mkdir -p $(ANTENNA_DIR)_test && cp $< $(ANTENNA_DIR)_test/round0.odb
	@tclsh $(ANTENNA_DAMAGE) $(ANTENNA_SRAM_LEF) $(ANTENNA_DIR)_test/damaged.lef
	@$(MAKE) --no-print-directory ANTENNA_DIR=$(ANTENNA_DIR)_test antenna-test-round
	@test -s $(ANTENNA_DIR)_test/pins0.txt || { echo "antenna check found nothing on the damaged view"; exit 1; }
	@echo "antenna check: fails on $(ANTENNA_DAMAGE) as expected"

.PHONY: antenna-test-round
antenna-test-round:
	@$(call antenna_check,0,$(ANTENNA_DIR)/damaged.lef)

# The ECO's own test on a routed copy with setup, hold and slew damage: the
# verification must fail on the copy, the checks must find the damage, the
# repairs must edit, and the verification must then pass.
ECO_DAMAGE = tests/cases/eco_damage.tcl
ECO_TEST_DIR = $(FLOW_DIR)/eco_test
.PHONY: test-eco
test-eco: $(FLOW_DIR)/11_drt.odb $(ECO_SOURCES) $(ECO_DAMAGE)
	@rm -rf $(ECO_TEST_DIR) && mkdir -p $(ECO_TEST_DIR) $(LOG_DIR)
	@ECO_IN=$< ECO_OUT=$(ECO_TEST_DIR)/11_damaged.odb $(PNR) $(ECO_DAMAGE) > $(LOG_DIR)/eco_damage.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/eco_damage.log; exit 1; }
	@grep '^damage:' $(LOG_DIR)/eco_damage.log
	@if ECO_STEP=verify MODE=func CORNER=slow ECO_DIR=$(ECO_TEST_DIR) ECO_OUT=$(ECO_TEST_DIR)/11_damaged.odb \
	  $(PNR) flow/eco.tcl > $(LOG_DIR)/eco_damage_verify.log 2>&1; then \
	  echo "ECO verification passed a damaged layout"; exit 1; fi
	@grep -q 'mode func at corner slow violates' $(LOG_DIR)/eco_damage_verify.log \
	  || { echo "ECO verification did not end on the violation"; tail -5 $(LOG_DIR)/eco_damage_verify.log; exit 1; }
	$(call run_eco,$(ECO_TEST_DIR)/11_damaged.odb,$(ECO_TEST_DIR)/11_eco.odb,$(ECO_TEST_DIR)/eco,11_eco_test)
	@sed -n 's/^# expect: //p' $(ECO_DAMAGE) | while read -r expected; do \
	  grep -qE "$$expected" $(LOG_DIR)/11_eco_test.log || { echo "ECO test missed: $$expected"; exit 1; }; \
	done
	@echo "ECO: repairs $(ECO_DAMAGE) as expected"

# A second pass on the stage's own output must find nothing to repair.
.PHONY: test-eco-again
test-eco-again: $(FLOW_DIR)/11_eco.odb
	$(call run_eco,$<,$(FLOW_DIR)/eco_again/11_eco_again.odb,$(FLOW_DIR)/eco_again/eco,11_eco_again)
	@grep -q '^eco: nothing to repair' $(LOG_DIR)/11_eco_again.log || { echo "a second ECO pass edited the layout"; exit 1; }
	@cmp -s $< $(FLOW_DIR)/eco_again/11_eco_again.odb || { echo "a second ECO pass changed the database"; exit 1; }
	@echo "ECO: a second pass leaves $(notdir $<) unchanged"

# fill, final views and the GDS
FINAL_DIR = $(FLOW_DIR)/final
final: $(FINAL_DIR)/$(DESIGN_NAME).gds
$(FINAL_DIR)/$(DESIGN_NAME).odb: $(FLOW_DIR)/11_antenna.odb $(call content,flow/final.tcl)
	$(call run_stage,flow/final.tcl,12_final)

$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).odb $(call content,flow/gds.py)
	@echo "stage 13_gds"
	@eval "$$(tclsh flow/export_settings.tcl)"; FINAL_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def FINAL_GDS=$@ \
	  klayout -zz -r flow/gds.py > $(LOG_DIR)/13_gds.log 2>&1 || { tail -20 $(LOG_DIR)/13_gds.log; exit 1; }
	@tail -1 $(LOG_DIR)/13_gds.log

.PHONY: FORCE
FORCE:

# placed timing, congestion and a picture
.PHONY: report picture picture-final
report: $(FLOW_DIR)/7_dpl.odb
	@mkdir -p $(LOG_DIR)
	@for mode in func shift; do \
	  MODE=$$mode $(PNR) flow/report_place.tcl > $(LOG_DIR)/report_$$mode.log 2>&1 \
	    || { tail -30 $(LOG_DIR)/report_$$mode.log; exit 1; }; \
	  grep -A4 '^mode' $(LOG_DIR)/report_$$mode.log; \
	done

# OpenROAD draws the picture, from the DEF
picture: $(FLOW_DIR)/reports/7_dpl.png
$(FLOW_DIR)/reports/7_dpl.png: $(FLOW_DIR)/7_dpl.odb $(call content,flow/picture.tcl)
	@mkdir -p $(dir $@) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/7_dpl.def PICTURE_FILE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# hand-off views, and their check in a parent design
include flow/handoff.mk

# release 1.0's routed layout, the base of the functional ECOs
include flow/base.mk

# the routed layout, with its signal wires
picture-final: $(FLOW_DIR)/reports/final.png
$(FLOW_DIR)/reports/final.png: $(FINAL_DIR)/$(DESIGN_NAME).odb $(call content,flow/picture.tcl)
	@mkdir -p $(dir $@) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen PICTURE_ROUTED=1 PICTURE_RESOLUTION=4 PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_FILE=$@ \
	  openroad -exit -no_splash flow/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture_final.log; exit 1; }

# equivalence of the placed netlist with the RTL
.PHONY: equiv
equiv: $(FLOW_DIR)/7_dpl.odb
	@mkdir -p $(LOG_DIR)
	$(EQUIV_CHECK) $(FLOW_DIR)/7_dpl.v $(FLOW_DIR)/synth/files.txt $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equiv \
	  > $(LOG_DIR)/equiv.log 2>&1 || { tail -30 $(LOG_DIR)/equiv.log; exit 1; }
	@tail -3 $(LOG_DIR)/equiv.log

# CI: the flow through detailed placement, with its checks in both modes
define check_stage
	@mkdir -p $(LOG_DIR)
	@STAGE=$(1) MODE=$(2) $(PNR) flow/check_stage.tcl > $(LOG_DIR)/check_$(1)_$(2).log 2>&1 \
	  || { grep -E '^check:|Error' $(LOG_DIR)/check_$(1)_$(2).log; exit 1; }
	@if grep -E '\[(WARNING|ERROR) STA-' $(LOG_DIR)/check_$(1)_$(2).log; then \
	  echo "check: constraints of mode $(2) name objects that the design lacks"; exit 1; fi
	@grep '^check:' $(LOG_DIR)/check_$(1)_$(2).log
endef

.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/7_dpl.odb
	$(call check_stage,7_dpl,func)
	$(call check_stage,7_dpl,shift)

# sign-off's early checks of constraints and taps on the placed DEF
.PHONY: early
early: $(FLOW_DIR)/7_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_dpl.def

# floorplan and scan targets, and the check's own test on a damaged copy
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(FLOW_DIR)/7_dpl.odb
	@mkdir -p $(LOG_DIR)
	@$(PNR) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E '^fault|^floorplan|Error' $(LOG_DIR)/check_floorplan.log; exit 1; }
	@grep -E '^(utilization|scan|floorplan)' $(LOG_DIR)/check_floorplan.log

FLOORPLAN_DAMAGE = tests/cases/floorplan_damage.tcl
test-check-floorplan: $(FLOW_DIR)/7_dpl.odb
	@mkdir -p $(LOG_DIR)
	@if CHECK_DAMAGE=$(FLOORPLAN_DAMAGE) $(PNR) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_damage.log 2>&1; then \
	  echo "floorplan check passed a damaged layout"; exit 1; fi
	@grep -q '^Error: check_floorplan.tcl.*floorplan check: [0-9]* faults' $(LOG_DIR)/check_floorplan_damage.log \
	  || { echo "floorplan check did not end with its faults"; tail -5 $(LOG_DIR)/check_floorplan_damage.log; exit 1; }
	@sed -n 's/^# expect: //p' $(FLOORPLAN_DAMAGE) | while read -r expected; do \
	  grep -qxF "fault: $$expected" $(LOG_DIR)/check_floorplan_damage.log \
	    || { echo "floorplan check missed: $$expected"; exit 1; }; \
	done
	@echo "floorplan check: fails on $(FLOORPLAN_DAMAGE) as expected"

# the supply layer rule, on a copy with supply wires below met4
FLOORPLAN_SUPPLY_DAMAGE = tests/cases/floorplan_supply_damage.tcl
.PHONY: test-check-floorplan-supply
test-check-floorplan-supply: $(FLOW_DIR)/7_dpl.odb scripts/check_floorplan.tcl $(FLOORPLAN_SUPPLY_DAMAGE)
	$(call damaged_session,scripts/check_floorplan.tcl,$(FLOORPLAN_SUPPLY_DAMAGE),$(LOG_DIR)/check_floorplan_supply_damage.log,floorplan check)

# the CI stage checks' own test on a damaged copy
STAGE_DAMAGE = tests/cases/stage_damage.tcl
.PHONY: test-ci-checks
test-ci-checks: $(FLOW_DIR)/7_dpl.odb
	@mkdir -p $(LOG_DIR)
	@if CHECK_DAMAGE=$(STAGE_DAMAGE) STAGE=7_dpl MODE=func $(PNR) flow/check_stage.tcl > $(LOG_DIR)/check_damage.log 2>&1; then \
	  echo "stage checks passed a damaged layout"; exit 1; fi
	@sed -n 's/^# expect: //p' $(STAGE_DAMAGE) | while read -r expected; do \
	  grep -qxF "$$expected" $(LOG_DIR)/check_damage.log \
	    || { echo "stage checks missed: $$expected"; exit 1; }; \
	done
	@echo "stage checks: fail on $(STAGE_DAMAGE) as expected"
