# Release 3.0, the 91 MHz speed grade
#
# Its sources are release 2.0's (every ECO's patches and lp/rtl.patch, in
# order), copied to build/speed/src as the other releases' are, with clk_sys
# at 11.0 ns in its design description and every bench run given
# +period_ns=11. Its layout is a new one, built by the flow of release 1.0 in
# its own folder with the grade's constraints (speed/constraints) and the
# settings of speed/settings.tcl. A second make with the level's variables
# runs the release's own stages.

SPEED_PERIOD = 11.0
SPEED_PATCHES = $(LP_PATCHES) speed/rtl.patch
SPEED_DIR = build/speed
SPEED_CONFIG = signoff/$(DESIGN_NAME)_91.toml
speed_level = FLOW_DIR=$(SPEED_DIR)/flow DESIGN_JSON=$(SPEED_DIR)/design.json SRC_DIR=$(SPEED_DIR)/src \
  SIGNOFF_CONFIG=$(SPEED_CONFIG) SIGNOFF_RUN=$(SPEED_DIR)/signoff/parasitics SIM_DIR=$(SPEED_DIR)/sim \
  FLOW_SETTINGS=speed/settings.tcl CONSTRAINTS_DIR=speed/constraints LEVEL_LIMITS=signoff/$(DESIGN_NAME)_91.limits.toml \
  LP_CHECK_DIR=$(SPEED_DIR)/checks SRAM_GATE_SRC=$(SPEED_DIR)/src LP_LEVEL=1 SPEED_LEVEL=1

.PRECIOUS: $(SPEED_DIR)/patches.txt
$(SPEED_DIR)/patches.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(SPEED_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SPEED_DIR)/design.json: $(SPEED_DIR)/patches.txt speed/grade_design.py \
    $(call eco_content,$(FROZEN_SOURCES) $(ECO_SOURCE_TOOLS) $(SPEED_PATCHES) speed/grade_design.py)
	@scripts/eco_sources.sh $(SPEED_DIR) $(SPEED_PATCHES)
	@python3 speed/grade_design.py $@ $(SPEED_PERIOD) speed/constraints/eyrie_frm_func.sdc

.PHONY: speed-sources
speed-sources: $(SPEED_DIR)/design.json

# release 1.2's run rx_overflow_loss on the grade's sources, at its period
.PHONY: speed-rx-overflow-loss
speed-rx-overflow-loss: speed-sources
	$(MAKE) --no-print-directory $(speed_level) rx-overflow-loss

# The release's layout through GDS, with release 2.0's own stages (the SRAM
# clock gates moved to their pins ahead of legalization).
.PHONY: speed-flow speed-picture
speed-flow: speed-sources views
	$(MAKE) --no-print-directory $(speed_level) lp-level

# the picture of the routed layout in doc/images
speed-picture: speed-flow
	$(MAKE) --no-print-directory $(speed_level) picture-final

# Release 2.0 rebuilt from this checkout: its final DEF must be run r27's,
# and its lock, design and bench checks pass.
LP_FINAL_SHA256 = 67ab5592295cdd7fa8cb4698f9f21769dc019d4a255c91f5c5035e9535ade9f1
.PHONY: rebuild-2.0 lp-digest
lp-digest: lp-flow
	@digest=$$(sha256sum $(LP_DIR)/flow/final/$(DESIGN_NAME).def | cut -d' ' -f1); \
	  if [ "$$digest" != "$(LP_FINAL_SHA256)" ]; then \
	    echo "release 2.0 final: DEF $$digest differs from the released $(LP_FINAL_SHA256)"; exit 1; fi; \
	  echo "release 2.0 final: DEF $$digest, as released"

rebuild-2.0: lp-digest
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/rebuild_2_0

# Release 3.0 rebuilt from this checkout: its final DEF must be run r27's,
# and its lock, design and bench checks pass.
SPEED_FINAL_SHA256 = 086799d54f9a46f2566a1786893f3ffbf734dec5f1851279c45fe8097608b861
.PHONY: rebuild-3.0 speed-digest
speed-digest: speed-flow
	@digest=$$(sha256sum $(SPEED_DIR)/flow/final/$(DESIGN_NAME).def | cut -d' ' -f1); \
	  if [ "$$digest" != "$(SPEED_FINAL_SHA256)" ]; then \
	    echo "release 3.0 final: DEF $$digest differs from the released $(SPEED_FINAL_SHA256)"; exit 1; fi; \
	  echo "release 3.0 final: DEF $$digest, as released"

rebuild-3.0: speed-digest
	signoff run $(SPEED_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/rebuild_3_0

# How close the bench's clk_sys-cycle bounds come at the grade's period: every
# run of the design description, the ten stop-restart seeds and
# rx_overflow_loss, each on the locked bench with the monitor beside it
# (speed/checks/grade_monitor.sv), summed up by speed/margins.py.
MARGIN_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in \
  json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' 2>/dev/null)
MARGIN_EXTRA = $(foreach seed,$(STOP_RESTART_SEEDS),+test=stop_restart,+seed=$(seed),$(BENCH_PERIOD_ARGS)) \
  +test=rx_overflow_loss,+seed=13,$(BENCH_PERIOD_ARGS)
MARGIN_DIR = $(SIM_DIR)/margins
.PHONY: grade-margins speed-margins
grade-margins: $(addprefix margin-run-,$(sort $(MARGIN_RUNS) $(MARGIN_EXTRA)))
	@python3 speed/margins.py $(MARGIN_DIR)/*.log

margin-run-%:
	$(call sim_run,margins/$(subst =,_,$(subst +,,$*)),grade_monitor_top,$(SIM_RTL_FILES) $(BENCH_FILES) speed/checks/grade_monitor.sv,$(BENCH_INCLUDE),$(subst $(comma), ,$*))

comma := ,
speed-margins: speed-sources
	$(MAKE) --no-print-directory $(speed_level) grade-margins

# The summary must fail on a stop-restart run over its bound that gives no
# tx_loss figure (tests/cases/margins_damage.log).
MARGINS_DAMAGE = tests/cases/margins_damage.log
.PHONY: test-grade-margins
test-grade-margins: speed/margins.py $(MARGINS_DAMAGE)
	@mkdir -p $(SIM_DIR)/margins_damage
	@cp $(MARGINS_DAMAGE) $(SIM_DIR)/margins_damage/test_stop_restart,seed_2,period_ns_11.log
	@if python3 speed/margins.py $(SIM_DIR)/margins_damage/*.log > $(SIM_DIR)/margins_damage/summary.txt; then \
	  echo "grade margins passed $(MARGINS_DAMAGE)"; exit 1; fi
	@grep -q 'margins: stop_restart_total 52100 over its bound 50000' $(SIM_DIR)/margins_damage/summary.txt \
	  && grep -q 'margins: no run gives stall_tx_loss' $(SIM_DIR)/margins_damage/summary.txt \
	  || { cat $(SIM_DIR)/margins_damage/summary.txt; exit 1; }
	@echo "grade margins: fails on $(MARGINS_DAMAGE) as expected"

# Release 3.0's RTL against release 2.0's, unit by unit, for the three units
# that its patch restructures; its test damages the counters' carry.
SPEED_EQUIV_UNITS = frm_regs frm_rx_reasm frm_rx_egress
SPEED_EQUIV_DIR = $(SPEED_DIR)/equiv_releases
SPEED_EQUIV_DAMAGE = tests/cases/speed_equiv_damage.sed
.PHONY: speed-equiv-releases test-speed-equiv-releases
speed-equiv-releases: speed-sources lp-sources
	@rm -rf $(SPEED_EQUIV_DIR)/units && mkdir -p $(SPEED_DIR)/logs
	@NUM_CORES=4 $(EQUIV_RELEASES) $(LP_DIR)/design.json $(SPEED_DIR)/design.json $(SPEED_EQUIV_DIR)/units \
	  $(SPEED_EQUIV_UNITS) > $(SPEED_DIR)/logs/equiv_releases.log 2>&1 || { tail -30 $(SPEED_DIR)/logs/equiv_releases.log; exit 1; }
	@grep -E '^equiv: ' $(SPEED_DIR)/logs/equiv_releases.log

test-speed-equiv-releases: speed-sources lp-sources
	@rm -rf $(SPEED_DIR)/equiv_damage && mkdir -p $(SPEED_DIR)/equiv_damage $(SPEED_DIR)/logs
	@cp -r $(SPEED_DIR)/src $(SPEED_DIR)/equiv_damage/src
	@sed -i -f $(SPEED_EQUIV_DAMAGE) $(SPEED_DIR)/equiv_damage/src/rtl/frm_regs.sv
	@! cmp -s $(SPEED_DIR)/src/rtl/frm_regs.sv $(SPEED_DIR)/equiv_damage/src/rtl/frm_regs.sv \
	  || { echo "equivalence of releases: $(SPEED_EQUIV_DAMAGE) changed nothing"; exit 1; }
	@python3 scripts/eco_design.py $(SPEED_DIR)/equiv_damage/src $(SPEED_DIR)/equiv_damage/design.json
	@if NUM_CORES=4 $(EQUIV_RELEASES) $(LP_DIR)/design.json $(SPEED_DIR)/equiv_damage/design.json \
	  $(SPEED_EQUIV_DIR)/damage frm_regs > $(SPEED_DIR)/logs/equiv_releases_damage.log 2>&1; then \
	  echo "equivalence of releases passed $(SPEED_EQUIV_DAMAGE)"; exit 1; fi
	@grep -qF "$$(sed -n 's/^# expect: //p' $(SPEED_EQUIV_DAMAGE))" $(SPEED_DIR)/logs/equiv_releases_damage.log \
	  || { tail -5 $(SPEED_DIR)/logs/equiv_releases_damage.log; exit 1; }
	@echo "equivalence of releases: fails on $(SPEED_EQUIV_DAMAGE) as expected"

# Release 2.0's routed layout re-timed with the grade's constraints and with
# its own, at ss and ff on its sign-off extraction (run r17), one corner and
# constraint set a session
RETIME_DIR = $(SPEED_DIR)/retime
RETIME_EXTRACTION = build/signoff/$(DESIGN_NAME)_lp/parasitics
.PHONY: retime-2.0
retime-2.0: lp-flow
	@mkdir -p $(RETIME_DIR)
	@for corner in slow fast; do for grade in speed/constraints constraints; do \
	  spef=$(RETIME_EXTRACTION)/$$([ $$corner = slow ] && echo ss_100C_1v60 || echo ff_n40C_1v95).spef; \
	  name=func_$${corner}_$$([ $$grade = constraints ] && echo 12 || echo 11); \
	  FLOW_DIR=$(LP_DIR)/flow FLOW_SETTINGS=lp/settings.tcl CONSTRAINTS_DIR=$$grade \
	    RETIME_LAYOUT=$(LP_DIR)/flow/final/$(DESIGN_NAME).odb RETIME_SPEF=$$spef CORNER=$$corner MODE=func \
	    RETIME_OUT=$(RETIME_DIR)/$$name.txt $(PNR) speed/retime.tcl > $(RETIME_DIR)/$$name.log 2>&1 \
	    || { tail -5 $(RETIME_DIR)/$$name.log; exit 1; }; \
	  sed -n '3,6p' $(RETIME_DIR)/$$name.txt; \
	done; done
