# Release 2.1, load enables and clock gates on the datapath
#
# Its sources are release 2.0's (every ECO's patches and lp/rtl.patch, in
# order) with lp2/rtl.patch on top, copied to build/lp2/src as the other
# releases' are. Its layout is a new one at release 1.2's outline, built by
# the flow of release 1.0 in its own folder with the settings of
# lp2/settings.tcl. A second make with the level's variables runs the
# release's own stages.

LP2_PATCHES = $(LP_PATCHES) lp2/rtl.patch
LP2_DIR = build/lp2
LP2_CONFIG = signoff/$(DESIGN_NAME)_lp2.toml
lp2_level = FLOW_DIR=$(LP2_DIR)/flow DESIGN_JSON=$(LP2_DIR)/design.json SRC_DIR=$(LP2_DIR)/src \
  SIGNOFF_CONFIG=$(LP2_CONFIG) SIGNOFF_RUN=$(LP2_DIR)/signoff/parasitics SIM_DIR=$(LP2_DIR)/sim \
  FLOW_SETTINGS=lp2/settings.tcl LP_CHECK_DIR=$(LP2_DIR)/checks SRAM_GATE_SRC=$(LP2_DIR)/src \
  LP_LEVEL=1 LP2_LEVEL=1

.PRECIOUS: $(LP2_DIR)/patches.txt
$(LP2_DIR)/patches.txt: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(LP2_PATCHES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LP2_DIR)/design.json: $(LP2_DIR)/patches.txt $(call eco_content,$(FROZEN_SOURCES) $(ECO_SOURCE_TOOLS) $(LP2_PATCHES))
	@scripts/eco_sources.sh $(LP2_DIR) $(LP2_PATCHES)

.PHONY: lp2-sources lp2-flow lp2-picture
lp2-sources: $(LP2_DIR)/design.json

# The release's layout through GDS, with release 2.0's own stages
lp2-flow: lp2-sources views
	$(MAKE) --no-print-directory $(lp2_level) lp-level

# the picture of the routed layout in doc/images
lp2-picture: lp2-flow
	$(MAKE) --no-print-directory $(lp2_level) picture-final

# release 1.2's run rx_overflow_loss on release 2.1's sources
.PHONY: lp2-rx-overflow-loss lp2-bench
lp2-rx-overflow-loss: lp2-sources
	$(MAKE) --no-print-directory $(lp2_level) rx-overflow-loss

# register activity on the workload, for the bank table
include lp2/activity/activity.mk

# release 2.1's own proofs, pair benches, reset runs and their failure tests
include lp2/checks.mk

# the locked bench on release 2.1's RTL
lp2-bench: lp2-sources
	signoff run $(LP2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(LP2_DIR)/signoff/bench

# Release 2.0's routed layout re-timed at ss on its sign-off extraction, bank
# by bank, with a bank gate's clock pin seeing the edge 0.6 ns early (a gate
# at a leaf of the builder's tree) and 1.0 ns early (on release 3.0's trunk),
# and the enable slack of every bank that release 2.1 gates (run r21)
RETIME_BANKS_DIR = $(LP2_DIR)/retime
RETIME_BANK_LOSSES = 0.6 1.0
.PHONY: retime-banks
retime-banks: lp-flow
	@mkdir -p $(RETIME_BANKS_DIR)
	@for loss in $(RETIME_BANK_LOSSES); do \
	  FLOW_DIR=$(LP_DIR)/flow FLOW_SETTINGS=lp/settings.tcl RETIME_LAYOUT=$(LP_DIR)/flow/final/$(DESIGN_NAME).odb \
	    RETIME_SPEF=$(RETIME_EXTRACTION)/ss_100C_1v60.spef RETIME_LOSS=$$loss BANK_GATE_EXTRA_SETUP=0.1 \
	    RETIME_OUT=$(RETIME_BANKS_DIR)/banks_$$loss.tsv $(PNR) lp2/retime_banks.tcl > $(RETIME_BANKS_DIR)/banks_$$loss.log 2>&1 \
	    || { tail -5 $(RETIME_BANKS_DIR)/banks_$$loss.log; exit 1; }; \
	  python3 lp2/retime_join.py lp2/banks.csv $(RETIME_BANKS_DIR)/banks_$$loss.tsv > $(RETIME_BANKS_DIR)/join_$$loss.txt \
	    || { cat $(RETIME_BANKS_DIR)/join_$$loss.txt; exit 1; }; \
	  echo "loss $$loss ns:"; head -6 $(RETIME_BANKS_DIR)/join_$$loss.txt; tail -1 $(RETIME_BANKS_DIR)/join_$$loss.txt; \
	done
