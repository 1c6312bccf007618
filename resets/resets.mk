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

# Every reset held low from power-up and released together, which sign-off
# also runs as an extra bench of release 2.1. A reset that is low from time 0
# has no falling edge in two states, so the bench also runs from two-state
# starts. Its test, on release 2.1 alone, opens the counters' gates outside
# the reset instead of inside it. The damage shows only from a start that
# leaves the counters' reset flop low, as both of these starts do.
RESETS_POWER_UP_DAMAGE = tests/cases/power_up_counter_damage.sed
RESETS_POWER_UP_STARTS = random:7 random:11 1
RESETS_POWER_UP_DAMAGE_STARTS = random:7 random:11
resets_start_name = $(if $(filter 1,$(1)),ones,$(subst :,_,$(1)))

# The control port under rst_cfg_n. It has no run without resets/rtl.patch,
# because those sources pass it. Its test gives the port the clk_cfg reset
# that clears the registers, which asserts two clk_sys edges late.
RESETS_CFG_DAMAGE = tests/cases/resets_cfg_port_damage.sed

# Gaps of 17 to 21 clk_sys cycles in clk_tx and clk_rx, whose loss the
# monitor may declare only after the clock has returned, two longer gaps, and
# clk_rx gaps of 22 to 40 cycles, whose drain can end after the return. Its
# test lets a declared loss clear the modem domain at once again, whether or
# not the clock has returned.
RESETS_LOSS_GAP_DAMAGE = tests/cases/resets_loss_gap_damage.sed

define resets_release
resets-checks-$(1): $(foreach b,$(RESETS_BENCHES),resets-$(1)-$(b) resets-before-$(1)-$(b)) \
  resets-loss-hold-$(1) test-resets-loss-hold-$(1) resets-$(1)-cfg_reset test-resets-cfg-port-$(1) \
  resets-$(1)-loss_gap test-resets-loss-gap-$(1) resets-power-up-$(1)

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

resets-power-up-$(1): $(foreach start,$(RESETS_POWER_UP_STARTS),resets-power-up-$(1)-$(call resets_start_name,$(start)))
	$$(call sim_run,resets/$(1)/power_up,power_up_tb,build/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,build/$(1)/design.json) $(RESETS_CHECKS)/power_up_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_verdict,resets/$(1)/power_up,BENCH PASS,$(RESETS_SHOWN)|^BENCH)

resets-power-up-$(1)-%: $(1)-sources
	$$(call sim_run,resets/$(1)/power_up_$$*,power_up_tb,build/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,build/$(1)/design.json) $(RESETS_CHECKS)/power_up_tb.sv,,$(RESETS_PERIOD_$(1)) $$(call SIM_START_STATE,eyrie_frm,$$(subst _,:,$$(subst ones,1,$$*))))
	$$(call sim_verdict,resets/$(1)/power_up_$$*,BENCH PASS,$(RESETS_SHOWN)|^BENCH)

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

test-resets-loss-gap-$(1): $(1)-sources
	@rm -rf $(RESETS_DIR)/loss_gap_damage/$(1) && mkdir -p $(RESETS_DIR)/loss_gap_damage/$(1)
	@cp -r build/$(1)/src $(RESETS_DIR)/loss_gap_damage/$(1)/src
	@sed -i -f $(RESETS_LOSS_GAP_DAMAGE) $(RESETS_DIR)/loss_gap_damage/$(1)/src/rtl/frm_clkrst.sv
	@! grep -Eq 'tx_clock_active \| tx_ticked|rx_lost_q & ~rx_ticked' $(RESETS_DIR)/loss_gap_damage/$(1)/src/rtl/frm_clkrst.sv \
	  || { echo "loss gap bench: $(RESETS_LOSS_GAP_DAMAGE) left a loss term that waits for the clock"; exit 1; }
	@python3 scripts/eco_design.py $(RESETS_DIR)/loss_gap_damage/$(1)/src $(RESETS_DIR)/loss_gap_damage/$(1)/design.json > /dev/null
	$$(call sim_run,resets/$(1)_loss_gap_damage/loss_gap,loss_gap_tb,$(RESETS_DIR)/loss_gap_damage/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,$(RESETS_DIR)/loss_gap_damage/$(1)/design.json) $(RESETS_CHECKS)/loss_gap_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_must_fail,resets/$(1)_loss_gap_damage/loss_gap,RESETS PASS,$$(shell sed -n 's/^# expect: //p' $(RESETS_LOSS_GAP_DAMAGE)))
	@count=$$$$(grep -Ec '$$(shell sed -n 's/^# expect rx: //p' $(RESETS_LOSS_GAP_DAMAGE))' $(SIM_DIR)/resets/$(1)_loss_gap_damage/loss_gap.log); \
	  [ $$$$count -gt 0 ] || { echo "loss gap bench: no clk_rx case failed on $(RESETS_LOSS_GAP_DAMAGE)"; exit 1; }; \
	  echo "loss gap bench: $$$$count clk_rx cases fail as expected too"
	@echo "loss gap bench: fails on $(RESETS_LOSS_GAP_DAMAGE) as expected"

resets-$(1)-%: $(1)-sources
	$$(call sim_run,resets/$(1)/$$*,$$*_tb,build/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,build/$(1)/design.json) $(RESETS_CHECKS)/$$*_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_verdict,resets/$(1)/$$*,RESETS PASS,$(RESETS_SHOWN))

resets-before-$(1)-%: $(RESETS_DIR)/before/$(1)/design.json
	$$(call sim_run,resets/$(1)_before/$$*,$$*_tb,$(RESETS_DIR)/before/$(1)/src/model/frm_model_pkg.sv $$(call resets_files,$(RESETS_DIR)/before/$(1)/design.json) $(RESETS_CHECKS)/$$*_tb.sv,,$(RESETS_PERIOD_$(1)))
	$$(call sim_must_fail,resets/$(1)_before/$$*,RESETS PASS,^case [a-z0-9_]+: FAIL)
	@echo "resets/$(1)_before/$$*: fails without resets/rtl.patch as expected"
endef
$(foreach r,$(RESETS_RELEASES),$(eval $(call resets_release,$(r))))

# the power-up bench on release 2.1's counters with their gates damaged
RESETS_POWER_UP_DAMAGED = $(RESETS_DIR)/power_up_damage/lp2
resets-checks-lp2: test-resets-power-up-lp2

define resets_power_up_damaged
$(call sim_run,resets/lp2_power_up_damage/$(call resets_start_name,$(1)),power_up_tb,$(RESETS_POWER_UP_DAMAGED)/src/model/frm_model_pkg.sv $(call resets_files,$(RESETS_POWER_UP_DAMAGED)/design.json) $(RESETS_CHECKS)/power_up_tb.sv,,$(RESETS_PERIOD_lp2) $(call SIM_START_STATE,eyrie_frm,$(1)))
$(call sim_must_fail,resets/lp2_power_up_damage/$(call resets_start_name,$(1)),BENCH PASS,$(shell sed -n 's/^# expect: //p' $(RESETS_POWER_UP_DAMAGE)))

endef

.PHONY: test-resets-power-up-lp2
test-resets-power-up-lp2: lp2-sources
	@rm -rf $(RESETS_POWER_UP_DAMAGED) && mkdir -p $(RESETS_POWER_UP_DAMAGED)
	@cp -r build/lp2/src $(RESETS_POWER_UP_DAMAGED)/src
	@sed -i -f $(RESETS_POWER_UP_DAMAGE) $(RESETS_POWER_UP_DAMAGED)/src/rtl/frm_regs.sv
	@! cmp -s build/lp2/src/rtl/frm_regs.sv $(RESETS_POWER_UP_DAMAGED)/src/rtl/frm_regs.sv \
	  || { echo "power-up bench: $(RESETS_POWER_UP_DAMAGE) changed nothing"; exit 1; }
	@python3 scripts/eco_design.py $(RESETS_POWER_UP_DAMAGED)/src $(RESETS_POWER_UP_DAMAGED)/design.json > /dev/null
	$(foreach start,$(RESETS_POWER_UP_DAMAGE_STARTS),$(call resets_power_up_damaged,$(start)))
	@echo "power-up bench: fails on $(RESETS_POWER_UP_DAMAGE) as expected"
