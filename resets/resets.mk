# Own benches of the reset paths, on the RTL of releases 2.0, 2.1 and 3.0
#
# Each bench runs on a release's sources, where it must pass, and on the same
# sources without resets/rtl.patch, where it must fail on a case.

RESETS_CHECKS = resets/checks
RESETS_BENCHES = hold_reset rx_reset_loss reset_phase
RESETS_RELEASES = lp lp2 speed
RESETS_DIR = build/resets

# release folders and their patch lists without the mend
RESETS_BEFORE_lp = $(call eco_patches,$(ECO_LATEST)) lp/rtl.patch
RESETS_BEFORE_lp2 = $(RESETS_BEFORE_lp) lp2/rtl.patch
RESETS_BEFORE_speed = $(RESETS_BEFORE_lp) speed/rtl.patch
RESETS_PERIOD_lp = +period_ns=12
RESETS_PERIOD_lp2 = +period_ns=12
RESETS_PERIOD_speed = +period_ns=11

.PRECIOUS: $(RESETS_DIR)/before/%/design.json $(RESETS_DIR)/before/%/patches.txt
$(RESETS_DIR)/before/%/patches.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(RESETS_BEFORE_$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(RESETS_DIR)/before/%/design.json: $(RESETS_DIR)/before/%/patches.txt \
  $(call eco_content,$(FROZEN_SOURCES) $(ECO_SOURCE_TOOLS) $(LP2_PATCHES) $(SPEED_PATCHES))
	@scripts/eco_sources.sh $(RESETS_DIR)/before/$* $(RESETS_BEFORE_$*)

resets_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RESETS_SHOWN = ^case [a-z0-9_]+: (pass|FAIL)|^RESETS

.PHONY: resets-checks $(foreach r,$(RESETS_RELEASES),resets-checks-$(r))
resets-checks: $(foreach r,$(RESETS_RELEASES),resets-checks-$(r))

# The loss reset's hold after clk_rx returns, which sign-off also runs as an
# extra bench of the design. Its test removes the hold.
RESETS_HOLD_DAMAGE = tests/cases/resets_loss_hold_damage.sed

# The control port under rst_cfg_n. It has no run without resets/rtl.patch,
# because those sources pass it. Its test gives the port the clk_cfg reset
# that clears the registers, which asserts two clk_sys edges late.
RESETS_CFG_DAMAGE = tests/cases/resets_cfg_port_damage.sed

define resets_release
resets-checks-$(1): $(foreach b,$(RESETS_BENCHES),resets-$(1)-$(b) resets-before-$(1)-$(b)) \
  resets-loss-hold-$(1) test-resets-loss-hold-$(1) resets-$(1)-cfg_reset test-resets-cfg-port-$(1)

resets-loss-hold-$(1): $(1)-sources
	$$(call sim_run,resets/$(1)/rx_loss_hold,rx_loss_hold_tb,build/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,build/$(1)/design.json) $(RESETS_CHECKS)/rx_loss_hold_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_verdict,resets/$(1)/rx_loss_hold,BENCH PASS,$(RESETS_SHOWN)|^BENCH)

test-resets-loss-hold-$(1): $(1)-sources
	@rm -rf $(RESETS_DIR)/hold_damage/$(1) && mkdir -p $(RESETS_DIR)/hold_damage/$(1)
	@cp -r build/$(1)/src $(RESETS_DIR)/hold_damage/$(1)/src
	@sed -i -f $(RESETS_HOLD_DAMAGE) $(RESETS_DIR)/hold_damage/$(1)/src/rtl/frm_clkrst.sv
	@! cmp -s build/$(1)/src/rtl/frm_clkrst.sv $(RESETS_DIR)/hold_damage/$(1)/src/rtl/frm_clkrst.sv \
	  || { echo "loss hold bench: $(RESETS_HOLD_DAMAGE) changed nothing"; exit 1; }
	@python3 scripts/eco_design.py $(RESETS_DIR)/hold_damage/$(1)/src $(RESETS_DIR)/hold_damage/$(1)/design.json > /dev/null
	$$(call sim_run,resets/$(1)_hold_damage/rx_loss_hold,rx_loss_hold_tb,$(RESETS_DIR)/hold_damage/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,$(RESETS_DIR)/hold_damage/$(1)/design.json) $(RESETS_CHECKS)/rx_loss_hold_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_must_fail,resets/$(1)_hold_damage/rx_loss_hold,BENCH PASS,$$(shell sed -n 's/^# expect: //p' $(RESETS_HOLD_DAMAGE)))
	@echo "loss hold bench: fails on $(RESETS_HOLD_DAMAGE) as expected"

test-resets-cfg-port-$(1): $(1)-sources
	@rm -rf $(RESETS_DIR)/cfg_damage/$(1) && mkdir -p $(RESETS_DIR)/cfg_damage/$(1)
	@cp -r build/$(1)/src $(RESETS_DIR)/cfg_damage/$(1)/src
	@sed -i -f $(RESETS_CFG_DAMAGE) $(RESETS_DIR)/cfg_damage/$(1)/src/rtl/frm_clkrst.sv $(RESETS_DIR)/cfg_damage/$(1)/src/rtl/eyrie_frm.sv
	@! diff -rq build/$(1)/src/rtl $(RESETS_DIR)/cfg_damage/$(1)/src/rtl > /dev/null \
	  || { echo "control port bench: $(RESETS_CFG_DAMAGE) changed nothing"; exit 1; }
	@python3 scripts/eco_design.py $(RESETS_DIR)/cfg_damage/$(1)/src $(RESETS_DIR)/cfg_damage/$(1)/design.json > /dev/null
	$$(call sim_run,resets/$(1)_cfg_damage/cfg_reset,cfg_reset_tb,$(RESETS_DIR)/cfg_damage/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,$(RESETS_DIR)/cfg_damage/$(1)/design.json) $(RESETS_CHECKS)/cfg_reset_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_must_fail,resets/$(1)_cfg_damage/cfg_reset,RESETS PASS,$$(shell sed -n 's/^# expect: //p' $(RESETS_CFG_DAMAGE)))
	@echo "control port bench: fails on $(RESETS_CFG_DAMAGE) as expected"

resets-$(1)-%: $(1)-sources
	$$(call sim_run,resets/$(1)/$$*,$$*_tb,build/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,build/$(1)/design.json) $(RESETS_CHECKS)/$$*_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_verdict,resets/$(1)/$$*,RESETS PASS,$(RESETS_SHOWN))

resets-before-$(1)-%: $(RESETS_DIR)/before/$(1)/design.json
	$$(call sim_run,resets/$(1)_before/$$*,$$*_tb,$(RESETS_DIR)/before/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,$(RESETS_DIR)/before/$(1)/design.json) $(RESETS_CHECKS)/$$*_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_must_fail,resets/$(1)_before/$$*,RESETS PASS,^case [a-z0-9_]+: FAIL)
	@echo "resets/$(1)_before/$$*: fails without resets/rtl.patch as expected"
endef
$(foreach r,$(RESETS_RELEASES),$(eval $(call resets_release,$(r))))
