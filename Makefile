# Eyrie-FRM

include tools/tools.mk

# layout flow through detailed placement, with its checks
include flow/flow.mk

# own checks on the layout and its netlist
include scripts/checks.mk
include scripts/sim.mk

# sign-off checks on the sources alone
SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml
SIGNOFF_JOBS ?= 8

.PHONY: bench ci
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# the whole sign-off: layout from a clean build, the hand-off views on the
# sign-off extraction, the sign-off command with the committed record
# compared, and the project's own checks with their failure tests
SIGNOFF_OWN_CHECKS = model-selftest layout-checks sim-checks check-handoff test-layout-checks test-scan-shift \
  test-reset-x test-check-handoff test-antenna-check test-clock-stages equiv-final test-equiv-final eco-report
.PHONY: signoff signoff-record extraction
signoff: extraction
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS)

# The same run renews runs/signoff.csv, to be committed, after a change that
# moves the main figures.
signoff-record: extraction
	$(MAKE) handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# The sign-off extraction alone, which the hand-off views take their
# parasitics from.
extraction: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only parasitics --out $(SIGNOFF_RUN)

# continuous integration: the README's test command
ci: model-selftest bench ci-flow equiv early check-floorplan test-check-floorplan test-check-floorplan-supply test-ci-checks
