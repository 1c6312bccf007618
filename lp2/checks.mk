# Release 2.1's own checks of its load enables

LP2_CHECKS = lp2/checks

# Units whose banks only gained a gate in front of their hold, each proved
# equal to release 2.0's unit. Its test takes the scrambler's clear out of
# the encapsulator's history enable.
LP2_EQUIV_UNITS = frm_regs frm_rx_buffer frm_tx_ingress frm_tx_encap frm_tx_mapper frm_rx_reasm frm_rx_egress
LP2_EQUIV_DIR = $(LP2_DIR)/equiv_releases
LP2_EQUIV_DAMAGE = tests/cases/lp2_equiv_damage.sed
LP2_EQUIV_DAMAGE_DIR = $(LP2_DIR)/equiv_damage

.PHONY: lp2-equiv-releases test-lp2-equiv-releases
lp2-equiv-releases: lp-sources lp2-sources
	@rm -rf $(LP2_EQUIV_DIR) && mkdir -p $(LP2_EQUIV_DIR)
	@NUM_CORES=4 $(EQUIV_RELEASES) $(LP_DIR)/design.json $(LP2_DIR)/design.json $(LP2_EQUIV_DIR)/units \
	  $(LP2_EQUIV_UNITS) > $(LP2_EQUIV_DIR)/equiv_releases.log 2>&1 || { tail -30 $(LP2_EQUIV_DIR)/equiv_releases.log; exit 1; }
	@grep -E '^equiv: ' $(LP2_EQUIV_DIR)/equiv_releases.log

test-lp2-equiv-releases: lp-sources lp2-sources
	@rm -rf $(LP2_EQUIV_DAMAGE_DIR) && mkdir -p $(LP2_EQUIV_DAMAGE_DIR)
	@cp -r $(LP2_DIR)/src $(LP2_EQUIV_DAMAGE_DIR)/src
	@sed -i -f $(LP2_EQUIV_DAMAGE) $(LP2_EQUIV_DAMAGE_DIR)/src/rtl/frm_tx_encap.sv
	@! cmp -s $(LP2_DIR)/src/rtl/frm_tx_encap.sv $(LP2_EQUIV_DAMAGE_DIR)/src/rtl/frm_tx_encap.sv \
	  || { echo "equivalence of release 2.1: $(LP2_EQUIV_DAMAGE) changed nothing"; exit 1; }
	@python3 scripts/eco_design.py $(LP2_EQUIV_DAMAGE_DIR)/src $(LP2_EQUIV_DAMAGE_DIR)/design.json > /dev/null
	@if NUM_CORES=4 $(EQUIV_RELEASES) $(LP_DIR)/design.json $(LP2_EQUIV_DAMAGE_DIR)/design.json \
	  $(LP2_EQUIV_DAMAGE_DIR)/units frm_tx_encap > $(LP2_EQUIV_DAMAGE_DIR)/equiv_releases.log 2>&1; then \
	  echo "equivalence of release 2.1 passed $(LP2_EQUIV_DAMAGE)"; exit 1; fi
	@grep -F "$$(sed -n 's/^# expect: //p' $(LP2_EQUIV_DAMAGE))" $(LP2_EQUIV_DAMAGE_DIR)/equiv_releases.log \
	  || { tail -5 $(LP2_EQUIV_DAMAGE_DIR)/equiv_releases.log; exit 1; }
	@echo "equivalence of release 2.1: fails on $(LP2_EQUIV_DAMAGE) as expected"

# Units whose banks used to load values that nothing reads, now held: each
# chain of them runs in release 2.0's form and release 2.1's side by side.
# Release 2.0's modules are copied under names of their own, and the units
# that both releases share must be the same file in each.
LP2_PAIR_DIR = $(LP2_DIR)/checks/pair
LP2_PAIR_UNITS = frm_rx_delin frm_rx_descramble frm_rx_reasm frm_pkt_buffer frm_rx_egress
LP2_PAIR_SHELLS = rx_frame_chain rx_egress_chain
LP2_PAIR_SHARED = frm_pkg frm_reset_sync frm_clock_gate frm_sram
lp2_release_2_0_names = $(foreach name,$(LP2_PAIR_UNITS) $(LP2_PAIR_SHELLS),-e 's/\<$(name)\>/$(name)_2_0/g')

lp2_pair_rtl = $(addprefix $(1)/rtl/,$(addsuffix .sv,frm_pkg frm_reset_sync frm_clock_gate))
LP2_FRAME_PAIR_FILES = $(LP2_DIR)/src/model/frm_model_pkg.sv $(call lp2_pair_rtl,$(LP2_DIR)/src) \
  $(addprefix $(LP2_PAIR_DIR)/,frm_rx_delin_2_0.sv frm_rx_descramble_2_0.sv frm_rx_reasm_2_0.sv rx_frame_chain_2_0.sv) \
  $(LP2_DIR)/src/rtl/frm_rx_descramble.sv $(LP2_DIR)/src/rtl/frm_rx_reasm.sv $(LP2_CHECKS)/rx_frame_chain.sv \
  $(LP2_CHECKS)/rx_frame_pair_tb.sv
LP2_EGRESS_PAIR_FILES = $(LP2_DIR)/src/model/frm_model_pkg.sv $(call lp2_pair_rtl,$(LP2_DIR)/src) \
  $(LP2_DIR)/src/rtl/frm_sram.sv \
  $(addprefix $(LP2_PAIR_DIR)/,frm_pkt_buffer_2_0.sv frm_rx_egress_2_0.sv rx_egress_chain_2_0.sv) \
  $(LP2_DIR)/src/rtl/frm_pkt_buffer.sv $(LP2_CHECKS)/rx_egress_chain.sv $(LP2_CHECKS)/rx_egress_pair_tb.sv
LP2_PAIR_SEEDS = 1 2

# The damage for each pair: the delineation check stage's enable without
# the flush, and the egress output stage's without the word that arrives.
LP2_FRAME_DAMAGE = tests/cases/lp2_check_load_damage.sed
LP2_EGRESS_DAMAGE = tests/cases/lp2_egress_output_damage.sed
LP2_PAIR_SHOWN = ^(RX|EGRESS) PAIR

.PHONY: lp2-pair-sources lp2-pair-checks test-lp2-pair-checks
lp2-pair-sources: lp-sources lp2-sources
	@rm -rf $(LP2_PAIR_DIR) && mkdir -p $(LP2_PAIR_DIR)
	@for unit in $(LP2_PAIR_SHARED); do cmp -s $(LP_DIR)/src/rtl/$$unit.sv $(LP2_DIR)/src/rtl/$$unit.sv \
	  || { echo "lp2 pair checks: $$unit differs between releases 2.0 and 2.1"; exit 1; }; done
	@for unit in $(LP2_PAIR_UNITS); do \
	  sed $(lp2_release_2_0_names) $(LP_DIR)/src/rtl/$$unit.sv > $(LP2_PAIR_DIR)/$${unit}_2_0.sv; done
	@for shell in $(LP2_PAIR_SHELLS); do \
	  sed -f $(LP2_CHECKS)/shells_2_0.sed $(LP2_CHECKS)/$$shell.sv | sed $(lp2_release_2_0_names) \
	    > $(LP2_PAIR_DIR)/$${shell}_2_0.sv; done

lp2-pair-checks: SIM_DIR = $(LP2_DIR)/checks
lp2-pair-checks: lp2-pair-sources
	$(foreach seed,$(LP2_PAIR_SEEDS),$(call lp2_pair_run,frame_$(seed),rx_frame_pair_tb,$(LP2_DIR)/src/rtl/frm_rx_delin.sv $(LP2_FRAME_PAIR_FILES),$(seed),RX PAIR PASS))
	$(foreach seed,$(LP2_PAIR_SEEDS),$(call lp2_pair_run,egress_$(seed),rx_egress_pair_tb,$(LP2_EGRESS_PAIR_FILES) $(LP2_DIR)/src/rtl/frm_rx_egress.sv,$(seed),EGRESS PAIR PASS))

define lp2_pair_run
$(call sim_run,pair/$(1),$(2),$(3),,+seed=$(4))
$(call sim_verdict,pair/$(1),$(5),$(LP2_PAIR_SHOWN))

endef

test-lp2-pair-checks: SIM_DIR = $(LP2_DIR)/checks
test-lp2-pair-checks: lp2-pair-sources
	@sed -f $(LP2_FRAME_DAMAGE) $(LP2_DIR)/src/rtl/frm_rx_delin.sv > $(LP2_PAIR_DIR)/frm_rx_delin_damaged.sv
	@! cmp -s $(LP2_DIR)/src/rtl/frm_rx_delin.sv $(LP2_PAIR_DIR)/frm_rx_delin_damaged.sv \
	  || { echo "lp2 pair checks: $(LP2_FRAME_DAMAGE) changed nothing"; exit 1; }
	$(call sim_run,pair/frame_damage,rx_frame_pair_tb,$(LP2_PAIR_DIR)/frm_rx_delin_damaged.sv $(LP2_FRAME_PAIR_FILES),,+seed=1)
	$(call sim_must_fail,pair/frame_damage,RX PAIR PASS,$(shell sed -n 's/^# expect: //p' $(LP2_FRAME_DAMAGE)))
	@sed -f $(LP2_EGRESS_DAMAGE) $(LP2_DIR)/src/rtl/frm_rx_egress.sv > $(LP2_PAIR_DIR)/frm_rx_egress_damaged.sv
	@! cmp -s $(LP2_DIR)/src/rtl/frm_rx_egress.sv $(LP2_PAIR_DIR)/frm_rx_egress_damaged.sv \
	  || { echo "lp2 pair checks: $(LP2_EGRESS_DAMAGE) changed nothing"; exit 1; }
	$(call sim_run,pair/egress_damage,rx_egress_pair_tb,$(LP2_EGRESS_PAIR_FILES) $(LP2_PAIR_DIR)/frm_rx_egress_damaged.sv,,+seed=1)
	$(call sim_must_fail,pair/egress_damage,EGRESS PAIR PASS,$(shell sed -n 's/^# expect: //p' $(LP2_EGRESS_DAMAGE)))
	@echo "lp2 pair checks: fail on $(LP2_FRAME_DAMAGE) and $(LP2_EGRESS_DAMAGE) as expected"

# Reset runs on release 2.1's RTL: the four-state run in which no control
# output is unknown after reset, with its test, and a bench that holds every
# reset from power-up and then reads the counters and the gated banks with a
# reset, in four states and from two-state starts of the whole design. Its
# test leaves the reset term out of the counters' enable.
LP2_RESET_STARTS = random:4 random:1 random:2 1
LP2_RESET_DAMAGE = tests/cases/lp2_reset_damage.sed
# In most starts some event flop powers up high and clocks its counter once
# in reset, which clears it without the reset term. From start random:4,
# 13 of the 16 counters see no such edge.
LP2_RESET_DAMAGE_START = random:4
LP2_RESET_SHOWN = ^RESET START
lp2_reset_files = $(filter-out %/frm_regs.sv,$(SIM_RTL_FILES)) $(1) $(LP2_CHECKS)/reset_start_tb.sv
lp2_reset_log = reset/$(if $(filter 1,$(1)),ones,$(subst :,_,$(1)))

.PHONY: lp2-reset-x lp2-reset-start test-lp2-reset-start
lp2-reset-x: lp2-sources
	$(MAKE) --no-print-directory $(lp2_level) reset-x test-reset-x

lp2-reset-start: lp2-sources sram-gate-start-state
	$(MAKE) --no-print-directory $(lp2_level) lp2-reset-start-level

test-lp2-reset-start: lp2-sources sram-gate-start-state
	$(MAKE) --no-print-directory $(lp2_level) test-lp2-reset-start-level

.PHONY: lp2-reset-start-level test-lp2-reset-start-level
lp2-reset-start-level:
	$(call sim_run,reset/four_state,reset_start_tb,$(call lp2_reset_files,$(SRC_DIR)/rtl/frm_regs.sv))
	$(call sim_verdict,reset/four_state,RESET START PASS,$(LP2_RESET_SHOWN))
	$(foreach start,$(LP2_RESET_STARTS),$(call lp2_reset_start,$(start),$(SRC_DIR)/rtl/frm_regs.sv))

define lp2_reset_start
$(call sim_run,$(call lp2_reset_log,$(1)),reset_start_tb,$(call lp2_reset_files,$(2)),,$(call SIM_START_STATE,eyrie_frm,$(1)))
$(call sim_verdict,$(call lp2_reset_log,$(1)),RESET START PASS,$(LP2_RESET_SHOWN))

endef

test-lp2-reset-start-level:
	@mkdir -p $(SIM_DIR)/reset
	@sed -f $(LP2_RESET_DAMAGE) $(SRC_DIR)/rtl/frm_regs.sv > $(SIM_DIR)/reset/frm_regs_damaged.sv
	@! cmp -s $(SRC_DIR)/rtl/frm_regs.sv $(SIM_DIR)/reset/frm_regs_damaged.sv \
	  || { echo "lp2 reset start: $(LP2_RESET_DAMAGE) changed nothing"; exit 1; }
	$(call sim_run,reset/damage,reset_start_tb,$(call lp2_reset_files,$(SIM_DIR)/reset/frm_regs_damaged.sv),,$(call SIM_START_STATE,eyrie_frm,$(LP2_RESET_DAMAGE_START)))
	$(call sim_must_fail,reset/damage,RESET START PASS,$(shell sed -n 's/^# expect: //p' $(LP2_RESET_DAMAGE)))
	@echo "lp2 reset start: fails on $(LP2_RESET_DAMAGE) as expected"

# every check of this file with its failure test
.PHONY: lp2-checks
lp2-checks: lp2-equiv-releases test-lp2-equiv-releases lp2-pair-checks test-lp2-pair-checks lp2-reset-x \
  lp2-reset-start test-lp2-reset-start
