# Release 2.1's own stages and checks, in the make that has the level's
# variables (on top of release 2.0's in lp/level.mk)

# Detailed placement keeps the output ports' nets.
$(FLOW_DIR)/7_dpl.odb: $(call content,lp2/detail_place.tcl)

# each output port on a net of its own, and the check's test on a damaged copy
PORT_NETS_DAMAGE = tests/cases/port_nets_damage.tcl
.PHONY: check-port-nets test-check-port-nets
check-port-nets: $(FLOW_DIR)/final/$(DESIGN_NAME).odb
	@mkdir -p $(LOG_DIR)
	@$(PNR) lp2/check_port_nets.tcl > $(LOG_DIR)/check_port_nets.log 2>&1 \
	  || { grep -E '^port nets|^Error' $(LOG_DIR)/check_port_nets.log; exit 1; }
	@grep '^port nets: clean' $(LOG_DIR)/check_port_nets.log

test-check-port-nets: $(FLOW_DIR)/final/$(DESIGN_NAME).odb $(PORT_NETS_DAMAGE)
	@mkdir -p $(LOG_DIR)
	@if CHECK_DAMAGE=$(PORT_NETS_DAMAGE) $(PNR) lp2/check_port_nets.tcl > $(LOG_DIR)/check_port_nets_damage.log 2>&1; then \
	  echo "port net check passed $(PORT_NETS_DAMAGE)"; exit 1; fi
	@grep -qF "port nets: $$(sed -n 's/^# expect: //p' $(PORT_NETS_DAMAGE))" $(LOG_DIR)/check_port_nets_damage.log \
	  || { tail -5 $(LOG_DIR)/check_port_nets_damage.log; exit 1; }
	@echo "port net check: fails on $(PORT_NETS_DAMAGE) as expected"

LEVEL_OWN_CHECKS += check-port-nets test-check-port-nets lp2-checks

# The clock tree step copies the bank gates to their register clusters.
$(FLOW_DIR)/8_cts.odb: $(call content,lp2/gate_copies.tcl lp/scan_delays.tcl lp2/clock_divider.tcl)

# The repairs behind the tree and on the global routes keep both modes.
$(FLOW_DIR)/9_cts_func.odb $(FLOW_DIR)/9_cts.odb $(FLOW_DIR)/10_grt.odb: $(call content,flow/scenes.tcl)

# The ECO keeps a hold margin of its own.
$(FLOW_DIR)/11_eco.odb: $(call content,lp2/settings.tcl)
