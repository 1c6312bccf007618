# Eyrie-FRM

include tools/tools.mk

# A make on one ECO's level needs only ECO_NAME=NAME; the rest follows, so that
# the level's timing ECO never starts from a fresh layout of its sources.
ifdef ECO_NAME
FLOW_DIR ?= build/eco/$(ECO_NAME)/flow
DESIGN_JSON ?= build/eco/$(ECO_NAME)/design.json
SRC_DIR ?= build/eco/$(ECO_NAME)/src
SIM_DIR ?= build/eco/$(ECO_NAME)/sim
SIGNOFF_CONFIG ?= signoff/eyrie_frm_$(ECO_NAME).toml
SIGNOFF_RUN ?= build/eco/$(ECO_NAME)/signoff/parasitics
override ECO_BASE = $(FLOW_DIR)/11_function.odb
endif

# Releases 2.0 and later check the routed layout's slew with sign-off's timer
# between the ECO and the antenna round (lp/level.mk).
ifdef LP_LEVEL
ANTENNA_BASE = $(FLOW_DIR)/11_slew.odb
endif

# layout flow of the frozen design, release 1.0, through GDS
include flow/flow.mk

# release 2.0's own stages, in a make with its level's variables
ifdef LP_LEVEL
include lp/level.mk
endif

# release 3.0's own stages, in a make with its level's variables
ifdef SPEED_LEVEL
include speed/level.mk
endif

# release 2.1's own stages, in a make with its level's variables
ifdef LP2_LEVEL
include lp2/level.mk
endif

# functional ECOs on release 1.0's layout, one level each
include eco/eco.mk

# release 2.0, a new layout of release 1.2's function with gated SRAM clocks
include lp/lp.mk


# own checks on the layout and its netlist
include scripts/checks.mk
include scripts/sim.mk

# release 3.0, the 91 MHz speed grade: release 2.0's function in a new
# layout at clk_sys 11.0 ns
include speed/speed.mk

# release 2.1, release 2.0 with load enables and clock gates on the datapath
include lp2/lp2.mk

# own benches of the reset paths of releases 2.0, 2.1 and 3.0
include resets/resets.mk

SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8
LATEST = $(call eco_level,$(ECO_LATEST))

# sign-off checks of release 2.1 on its sources alone
.PHONY: bench ci ci-level
bench: lp2-sources
	signoff run $(LP2_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# The whole sign-off of release 2.1 from a clean build: its layout, then the
# hand-off views on the sign-off extraction, the sign-off command with the
# committed record compared, and the project's own checks with their
# failure tests. Each level adds its own checks.
SIGNOFF_OWN_CHECKS = model-selftest layout-checks sim-checks check-handoff test-layout-checks test-scan-shift \
  test-reset-x test-check-handoff test-antenna-check test-clock-stages equiv-final test-equiv-final \
  $(LEVEL_OWN_CHECKS)
.PHONY: signoff signoff-record signoff-3.0 signoff-2.0 signoff-1.2 signoff-level signoff-level-record extraction
signoff: lp2-flow
	$(MAKE) --no-print-directory $(lp2_level) signoff-level

signoff-record: lp2-flow
	$(MAKE) --no-print-directory $(lp2_level) signoff-level-record

# release 3.0's whole sign-off, as run r19 made it
signoff-3.0: speed-flow
	$(MAKE) --no-print-directory $(speed_level) signoff-level

# release 2.0's whole sign-off, as run r16 made it
signoff-2.0: lp-flow
	$(MAKE) --no-print-directory $(lp_level) signoff-level

# release 1.2's whole sign-off, as run r11 made it
signoff-1.2: eco-flow-$(ECO_LATEST)
	$(MAKE) --no-print-directory $(LATEST) signoff-level
	$(MAKE) --no-print-directory $(call eco_level,rx_start) eco-derive-trial

# the same on the level that the variables name (release 1.0 without them)
signoff-level: extraction
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS)

# The same run renews runs/signoff.csv, to be committed, after a change that
# moves the main figures.
signoff-level-record: extraction
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# The sign-off extraction alone, which the hand-off views take their
# parasitics from.
extraction: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_RUN)

# Release 1.2 rebuilt from this checkout, each level's DEF digests checked on
# the way (releases 1.0, 1.1 and 1.2 routed and final), and its bench on its
# sources
.PHONY: rebuild-1.2
rebuild-1.2: eco-flow-rx_overflow
	signoff run signoff/$(DESIGN_NAME)_rx_overflow.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	  --out build/signoff/rebuild_1_2

# Continuous integration, the README's test command: release 2.1's bench,
# coverage and mutants, its flow through detailed placement with the stage
# checks in both modes, equivalence of the placed netlist, sign-off's early
# checks and the floorplan checks, each check with its failure test.
ci: lp2-sources views
	$(MAKE) --no-print-directory $(lp2_level) ci-level

ci-level: bench ci-flow equiv early check-floorplan test-check-floorplan test-check-floorplan-supply test-ci-checks \
  model-selftest resets-checks
