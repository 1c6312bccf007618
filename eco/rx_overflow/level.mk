# Release 1.2: the receive overflow count, derived from synthesis of the
# patched sources and applied to release 1.1's routed layout

ECO_BEFORE_SYNTH = build/eco/rx_start/flow/synth_eco/$(DESIGN_NAME).v
ECO_BEFORE_DEFS = build/eco/rx_start/flow/11_antenna.def $(BASE_DEF)

# The netlist that sign-off compares the layout with is the synthesis of the
# patched sources, whose registers the derivation matched by name.
ECO_SYNTH = $(FLOW_DIR)/synth/$(DESIGN_NAME).v

DERIVE_BASE_ODB = build/eco/rx_start/flow/11_antenna.odb
DERIVE_BASE_SYNTH = $(ECO_BEFORE_SYNTH)
DERIVE_NEW_SYNTH = $(ECO_SYNTH)
DERIVE_OUT_ODB = $(FLOW_DIR)/11_function.odb
include flow/eco_derive.mk

# the level's own checks in make signoff, beside the project's
ECO_OWN_CHECKS = rx-overflow-loss test-eco-derive test-eco-derive-compare

.PHONY: eco-level
eco-level: $(FLOW_DIR)/11_antenna.def $(FINAL_DIR)/$(DESIGN_NAME).gds

$(FLOW_DIR)/11_antenna.def: $(FLOW_DIR)/11_antenna.odb
	@DEF_IN=$< DEF_OUT=$@ $(PNR) flow/write_def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
