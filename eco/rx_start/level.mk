# Release 1.1: the receive port's start, drawn on release 1.0's routed layout

ECO_BEFORE_SYNTH = $(BASE_SYNTH)
ECO_BEFORE_DEFS = $(BASE_DEF)
ECO_SYNTH = $(FLOW_DIR)/synth_eco/$(DESIGN_NAME).v
ECO_FUNCTION_DIR = $(FLOW_DIR)/eco_function

# release 1.1's routed DEF before fill and its final DEF (run r09)
RX_START_ROUTED_SHA256 = bf3ace9e2410519bdd25486e5ff30403a0580147908a06240d114b2749cf3914
RX_START_FINAL_SHA256 = 415e5bc67d382c37888585c1ff4cbc59f1216a0937fe630ea119cd4a5a13b3d7

$(FLOW_DIR)/11_function.odb: $(BASE_ODB) $(SRAM_VIEWS) \
  $(call content,eco/rx_start/layout.tcl eco/rx_start/settings.tcl flow/libraries.tcl flow/settings.tcl)
	@rm -rf $(ECO_FUNCTION_DIR) && mkdir -p $(ECO_FUNCTION_DIR)
	$(call run_stage,eco/rx_start/layout.tcl,11_function,ECO_FUNCTION_IN=$(BASE_ODB) ECO_FUNCTION_OUT=$@ ECO_FUNCTION_DIR=$(ECO_FUNCTION_DIR))
	@grep -E '^eco function: [0-9]+ (instances|nets)' $(LOG_DIR)/11_function.log

# release 1.0's synthesized netlist with the same change, for sign-off
$(ECO_SYNTH): $(BASE_SYNTH) $(call content,eco/rx_start/netlist.py)
	@mkdir -p $(dir $@) $(LOG_DIR)
	@python3 eco/rx_start/netlist.py $< $@ > $(LOG_DIR)/11_function_netlist.log || { cat $(LOG_DIR)/11_function_netlist.log; exit 1; }
	@cat $(LOG_DIR)/11_function_netlist.log

.PHONY: eco-level
eco-level: $(FLOW_DIR)/11_antenna.def $(FINAL_DIR)/released.txt $(ECO_SYNTH) $(FLOW_DIR)/synth/$(DESIGN_NAME).v

$(FLOW_DIR)/11_antenna.def: $(FLOW_DIR)/11_antenna.odb
	$(call write_checked_def,$<,$@,$(RX_START_ROUTED_SHA256),release 1.1 routed)

$(FINAL_DIR)/released.txt: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@digest=$$(sha256sum $(FINAL_DIR)/$(DESIGN_NAME).def | cut -d' ' -f1); \
	  if [ "$$digest" != "$(RX_START_FINAL_SHA256)" ]; then \
	    echo "release 1.1 final: DEF $$digest differs from the released $(RX_START_FINAL_SHA256)"; exit 1; fi; \
	  echo "release 1.1 final: DEF $$digest, as released" | tee $@

# The derived method of flow/eco_derive.mk on the same change, as a trial
# beside the drawn stage: make eco-derive-trial compares the two layouts.
DERIVE_BASE_ODB = $(BASE_ODB)
DERIVE_BASE_SYNTH = $(BASE_SYNTH)
DERIVE_NEW_SYNTH = $(FLOW_DIR)/synth/$(DESIGN_NAME).v
DERIVE_OUT_ODB = $(FLOW_DIR)/derive_trial/11_derive.odb
include flow/eco_derive.mk

.PHONY: eco-derive-trial
eco-derive-trial: REFERENCE_ODB = $(FLOW_DIR)/11_function.odb
eco-derive-trial: $(FLOW_DIR)/11_function.odb eco-derive-compare
