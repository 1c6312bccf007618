# Release 2.0's own stages and checks, in the make that has the level's
# variables; release 3.0, the 91 MHz grade, runs them in its own level too
# (SIGNOFF_CONFIG and LEVEL_LIMITS name its configuration and limits)

.PHONY: lp-level
lp-level: $(FINAL_DIR)/$(DESIGN_NAME).gds

# Every stage reads the release's settings, and detailed placement its step
# that moves the SRAM clock gates.
$(FLOW_DIR)/synth/$(DESIGN_NAME).v: $(call content,lp/settings.tcl $(FLOW_SETTINGS))
$(FLOW_DIR)/7_dpl.odb: $(call content,lp/sram_gates.tcl lp/detail_place.tcl)

# The clock tree step lays out the clk_sys trunk, puts a delay in front of the
# other muxes' scan inputs and evens out the trunk's taps.
$(FLOW_DIR)/8_cts.odb: $(call content,speed/clock_trunk.tcl lp/scan_delays.tcl speed/clock_balance.tcl)

# The final netlist's equivalence test must fail on release 1.2's
# synthesized netlist, whose macro pins take the clocks ungated. The ECOs'
# names are not known yet where this file is read, so release 1.2's level is
# named here, and its make takes neither this level nor its settings (nor
# the 91 MHz grade's constraints). The sources come first in a make of their
# own, because a make reads the list of RTL files when it starts.
ECO_BEFORE_SYNTH = build/eco/rx_overflow/flow/synth/$(DESIGN_NAME).v
ECO_BEFORE_LEVEL = LP_LEVEL= SPEED_LEVEL= FLOW_SETTINGS= CONSTRAINTS_DIR=constraints LEVEL_LIMITS= \
  $(call eco_level,rx_overflow)
$(ECO_BEFORE_SYNTH): FORCE
	$(MAKE) --no-print-directory $(ECO_BEFORE_LEVEL) eco-sources-rx_overflow
	$(MAKE) --no-print-directory $(ECO_BEFORE_LEVEL) $@

# each SRAM clock gate at its pin, driving it alone
SRAM_GATE_DAMAGE = tests/cases/sram_gate_damage.tcl
.PHONY: sram-gate-check test-sram-gate-check
sram-gate-check: $(CHECK_LAYOUT) lp/check_sram_gates.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@$(CHECK_ENV) $(PNR) lp/check_sram_gates.tcl > $(CHECK_LOG_DIR)/check_sram_gates.log 2>&1 \
	  || { grep -E '^fault|^Error' $(CHECK_LOG_DIR)/check_sram_gates.log || tail -5 $(CHECK_LOG_DIR)/check_sram_gates.log; exit 1; }
	@grep -E '^sram gate' $(CHECK_LOG_DIR)/check_sram_gates.log

test-sram-gate-check: $(CHECK_LAYOUT) lp/check_sram_gates.tcl $(SRAM_GATE_DAMAGE)
	$(call damaged_session,lp/check_sram_gates.tcl,$(SRAM_GATE_DAMAGE),$(CHECK_LOG_DIR)/check_sram_gates_damage.log,sram gate check)

# power by group from the sign-off run, which must add up to its figure
POWER_RUN = build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
POWER_DAMAGE_DIR = $(FLOW_DIR)/reports/power_damage
.PHONY: power-breakdown test-power-breakdown
power-breakdown: $(FINAL_DIR)/$(DESIGN_NAME).v scripts/power_breakdown.py
	@mkdir -p $(FLOW_DIR)/reports
	@python3 scripts/power_breakdown.py $(POWER_RUN) $(FINAL_DIR)/$(DESIGN_NAME).v > $(FLOW_DIR)/reports/power_breakdown.txt \
	  || { cat $(FLOW_DIR)/reports/power_breakdown.txt; exit 1; }
	@grep -E '^(power breakdown|total|part|registers:|  )' $(FLOW_DIR)/reports/power_breakdown.txt

# The same on a copy of the run's instance table without its clkbuf_16
# cells must find that the groups no longer add up.
test-power-breakdown: $(FINAL_DIR)/$(DESIGN_NAME).v scripts/power_breakdown.py
	@rm -rf $(POWER_DAMAGE_DIR) && mkdir -p $(POWER_DAMAGE_DIR)/power $(POWER_DAMAGE_DIR)/activity
	@cp $(POWER_RUN)/report.json $(POWER_DAMAGE_DIR)/
	@cp $(POWER_RUN)/activity/activity.tcl $(POWER_DAMAGE_DIR)/activity/
	@grep -v 'sky130_fd_sc_hd__clkbuf_16' $(POWER_RUN)/power/instances.tsv > $(POWER_DAMAGE_DIR)/power/instances.tsv
	@if python3 scripts/power_breakdown.py $(POWER_DAMAGE_DIR) $(FINAL_DIR)/$(DESIGN_NAME).v > $(POWER_DAMAGE_DIR)/log.txt; then \
	  echo "power breakdown passed a table without its clkbuf_16 cells"; exit 1; fi
	@grep 'the groups add up to' $(POWER_DAMAGE_DIR)/log.txt || { tail -3 $(POWER_DAMAGE_DIR)/log.txt; exit 1; }
	@echo "power breakdown: fails on a table without its clkbuf_16 cells as expected"

# the level's own checks in make signoff, beside the project's
LEVEL_OWN_CHECKS = rx-overflow-loss lp-gate-check test-lp-gate-check sram-gate-check test-sram-gate-check power-breakdown test-power-breakdown
# the reset-path benches on this release's RTL, with and without their mend
LEVEL_OWN_CHECKS += resets-checks-$(notdir $(patsubst %/,%,$(dir $(DESIGN_JSON))))

# static IR drop of VDD and VSS at the SRAMs' measured power, without the
# specification's 4.0 mW a macro, from the sign-off run's power and activity
IR_RUN = $(POWER_RUN)
IR_DIR = $(FLOW_DIR)/reports/ir_measured
IR_LOG = $(IR_DIR)/ir_measured.log
IR_DAMAGE = tests/cases/ir_damage.tcl
LEVEL_LIMITS ?= signoff/$(DESIGN_NAME).limits.toml
IR_CONFIG_FILES = $(SIGNOFF_CONFIG) signoff/$(DESIGN_NAME).shared.toml $(LEVEL_LIMITS)
.PHONY: ir-measured test-ir-measured
ir-measured test-ir-measured: export IR_RUN := $(IR_RUN)
ir-measured test-ir-measured: export IR_DIR := $(IR_DIR)
ir-measured test-ir-measured: export IR_CONFIG := $(SIGNOFF_CONFIG)
ir-measured: $(CHECK_LAYOUT) scripts/ir_measured.tcl $(IR_CONFIG_FILES)
	@mkdir -p $(IR_DIR)
	@$(CHECK_ENV) $(PNR) scripts/ir_measured.tcl > $(IR_LOG) 2>&1 \
	  || { grep -E '^fault|^Error' $(IR_LOG) || tail -5 $(IR_LOG); exit 1; }
	@grep -q '^measured IR check: clean' $(IR_LOG) || { echo "measured IR check did not finish"; exit 1; }
	@grep -E '^(feed points|sign-off table|VDD|VSS|run time)' $(IR_LOG)

test-ir-measured: $(CHECK_LAYOUT) scripts/ir_measured.tcl $(IR_CONFIG_FILES) $(IR_DAMAGE)
	@mkdir -p $(IR_DIR)
	$(call damaged_session,scripts/ir_measured.tcl,$(IR_DAMAGE),$(IR_DIR)/ir_measured_damage.log,measured IR check)

LEVEL_OWN_CHECKS += ir-measured test-ir-measured

# slew round
# The router's timer reads the slew at the end of a long wire well under
# sign-off's timer on the same parasitics, and the ECO stage then passes nets
# that sign-off finds over 0.75 ns at ss. OpenROAD's timer checks the routed
# DEF, and each net that it finds over the limit gets a buffer halfway and is
# routed again, for up to three rounds.
SLEW_SOURCES = flow/slew_check.tcl flow/slew_eco.tcl flow/write_def.tcl flow/settings.tcl $(SDC_FILES)
SLEW_CHECK = openroad -exit -no_splash flow/slew_check.tcl
SLEW_DIR = $(FLOW_DIR)/slew

# $(call slew_check,ROUND,FOLDER,ENVIRONMENT)
define slew_check
	DEF_IN=$(2)/round$(1).odb DEF_OUT=$(2)/round$(1).def $(PNR) flow/write_def.tcl \
	  > $(2)/def$(1).log 2>&1 || { tail -20 $(2)/def$(1).log; exit 1; }; \
	SLEW_DEF=$(2)/round$(1).def SLEW_SPEF=$(2)/round$(1).spef SLEW_PINS=$(2)/pins$(1).txt $(3) $(SLEW_CHECK) \
	  > $(2)/check$(1).log 2>&1 || { grep '^Error' $(2)/check$(1).log || tail -20 $(2)/check$(1).log; exit 1; }; \
	grep '^slew check: ' $(2)/check$(1).log || { echo "slew check gave no count"; exit 1; }
endef

$(FLOW_DIR)/11_slew.odb: $(FLOW_DIR)/11_eco.odb $(call content,$(SLEW_SOURCES))
	@echo "stage 11_slew"
	@mkdir -p $(LOG_DIR)
	@rm -rf $(SLEW_DIR) && mkdir -p $(SLEW_DIR) && cp $< $(SLEW_DIR)/round0.odb
	@for round in 0 1 2 3; do \
	  $(call slew_check,$$round,$(SLEW_DIR)); \
	  if [ ! -s $(SLEW_DIR)/pins$$round.txt ]; then \
	    cp $(SLEW_DIR)/round$$round.odb $@; echo "slew: clean after $$round rounds" | tee $(LOG_DIR)/11_slew.log; exit 0; \
	  fi; \
	  [ $$round -lt 3 ] || { echo "slew: pins still over the limit after 3 rounds"; exit 1; }; \
	  SLEW_IN=$(SLEW_DIR)/round$$round.odb SLEW_OUT=$(SLEW_DIR)/round$$((round + 1)).odb \
	    SLEW_PINS=$(SLEW_DIR)/pins$$round.txt SLEW_DIR=$(SLEW_DIR) $(PNR) flow/slew_eco.tcl \
	    > $(SLEW_DIR)/eco$$round.log 2>&1 || { tail -20 $(SLEW_DIR)/eco$$round.log; exit 1; }; \
	  grep '^slew eco: ' $(SLEW_DIR)/eco$$round.log; \
	done

# The check must find pins on the ECO's layout under a limit of 0.3 ns.
SLEW_DAMAGE = tests/cases/slew_damage.tcl
.PHONY: test-slew-check
test-slew-check: $(FLOW_DIR)/11_eco.odb $(SLEW_SOURCES) $(SLEW_DAMAGE)
	@rm -rf $(SLEW_DIR)_test && mkdir -p $(SLEW_DIR)_test && cp $< $(SLEW_DIR)_test/round0.odb
	@$(call slew_check,0,$(SLEW_DIR)_test,CHECK_DAMAGE=$(SLEW_DAMAGE))
	@test -s $(SLEW_DIR)_test/pins0.txt || { echo "slew check found nothing under $(SLEW_DAMAGE)"; exit 1; }
	@echo "slew check: fails on $(SLEW_DAMAGE) as expected"

LEVEL_OWN_CHECKS += test-slew-check
