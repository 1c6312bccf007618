# Release 2.0's own check of the SRAM clock gates

LP_CHECK_DIR = $(LP_DIR)/checks
# the release whose frm_sram is checked (release 3.0 passes its own)
SRAM_GATE_SRC = $(LP_DIR)/src
SRAM_GATE_BENCH = lp/checks/sram_gate_tb.sv
sram_gate_files = $(1)/rtl/frm_sram.sv $(1)/rtl/frm_clock_gate.sv $(SRAM_GATE_BENCH)
SRAM_GATE_SHOWN = ^SRAM GATE

# The bench runs in four states and then from two-state starts of frm_sram,
# since the gate latches have no reset and the first selected cycle must be
# right from any power-up state.
SRAM_GATE_STARTS = random:1 random:2 1
sram_gate_log = gate/$(if $(filter 1,$(1)),ones,$(subst :,_,$(1)))

.PHONY: lp-gate-check test-lp-gate-check sram-gate-start-state

sram-gate-start-state:
	@test -n "$(call SIM_START_STATE,frm_sram,1)" \
	  || { echo "lp gate check: tools/tools.mk defines no SIM_START_STATE for a two-state start"; exit 1; }

lp-gate-check: SIM_DIR = $(LP_CHECK_DIR)
lp-gate-check: lp-sources sram-gate-start-state
	$(call sim_run,gate/four_state,sram_gate_tb,$(call sram_gate_files,$(SRAM_GATE_SRC)))
	$(call sim_verdict,gate/four_state,SRAM GATE PASS,$(SRAM_GATE_SHOWN))
	$(foreach start,$(SRAM_GATE_STARTS),$(call sram_gate_start,$(start)))

define sram_gate_start
$(call sim_run,$(call sram_gate_log,$(1)),sram_gate_tb,$(call sram_gate_files,$(SRAM_GATE_SRC)),,$(call SIM_START_STATE,frm_sram,$(1)))
$(call sim_verdict,$(call sram_gate_log,$(1)),SRAM GATE PASS,$(SRAM_GATE_SHOWN))

endef

# The fault gate_enable_late, built in a folder of its own: release 2.0's
# patches with the faulted copy of lp/rtl.patch in its place.
GATE_FAULT = lp/faults/gate_enable_late.patch
GATE_FAULT_DIR = $(LP_CHECK_DIR)/fault_src
GATE_FAULT_EXPECTED = clk1: missed rising edge at [0-9.]+ ns with the port selected

test-lp-gate-check: SIM_DIR = $(LP_CHECK_DIR)
test-lp-gate-check:
	@mkdir -p $(GATE_FAULT_DIR)
	@cp lp/rtl.patch $(GATE_FAULT_DIR)/rtl.patch
	@patch --batch --forward --no-backup-if-mismatch -d $(GATE_FAULT_DIR) -p2 -i $(CURDIR)/$(GATE_FAULT) \
	  > $(GATE_FAULT_DIR)/fault.log 2>&1 && ! grep -qE 'FAILED|fuzz' $(GATE_FAULT_DIR)/fault.log \
	  || { cat $(GATE_FAULT_DIR)/fault.log; echo "lp gate check: $(GATE_FAULT) does not apply cleanly"; exit 1; }
	@scripts/eco_sources.sh $(GATE_FAULT_DIR) $(patsubst lp/rtl.patch,$(GATE_FAULT_DIR)/rtl.patch,$(LP_PATCHES)) \
	  > $(GATE_FAULT_DIR)/sources.log || { cat $(GATE_FAULT_DIR)/sources.log; exit 1; }
	$(call sim_run,gate/fault,sram_gate_tb,$(call sram_gate_files,$(GATE_FAULT_DIR)/src))
	$(call sim_must_fail,gate/fault,SRAM GATE PASS,$(GATE_FAULT_EXPECTED))
	@echo "lp gate check: fails on $(GATE_FAULT) as expected"
