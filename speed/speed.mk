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
SPEED_PATCHES = $(LP_PATCHES)
SPEED_DIR = build/speed
SPEED_CONFIG = signoff/$(DESIGN_NAME)_91.toml
speed_level = FLOW_DIR=$(SPEED_DIR)/flow DESIGN_JSON=$(SPEED_DIR)/design.json SRC_DIR=$(SPEED_DIR)/src \
  SIGNOFF_CONFIG=$(SPEED_CONFIG) SIGNOFF_RUN=$(SPEED_DIR)/signoff/parasitics SIM_DIR=$(SPEED_DIR)/sim \
  FLOW_SETTINGS=speed/settings.tcl CONSTRAINTS_DIR=speed/constraints LEVEL_LIMITS=signoff/$(DESIGN_NAME)_91.limits.toml \
  LP_LEVEL=1 SPEED_LEVEL=1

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

# Release 2.0 rebuilt from this checkout: its final DEF must be run r16's,
# and its lock, design and bench checks pass.
LP_FINAL_SHA256 = 7c61e3857834952184728759e1d1de0fdebe4bd69ca7c7c5bd1c1c669996aa7a
.PHONY: rebuild-2.0 lp-digest
lp-digest: lp-flow
	@digest=$$(sha256sum $(LP_DIR)/flow/final/$(DESIGN_NAME).def | cut -d' ' -f1); \
	  if [ "$$digest" != "$(LP_FINAL_SHA256)" ]; then \
	    echo "release 2.0 final: DEF $$digest differs from the released $(LP_FINAL_SHA256)"; exit 1; fi; \
	  echo "release 2.0 final: DEF $$digest, as released"

rebuild-2.0: lp-digest
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/rebuild_2_0
