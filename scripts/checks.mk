# Clock, utilization and clock slew checks of a layout, with their tests on damaged copies

CHECK_LAYOUT ?= $(FLOW_DIR)/final/$(DESIGN_NAME).odb
# The sign-off run whose extraction the clock sessions read on a routed
# layout. Placed and globally routed stages take the estimate.
CHECK_EXTRACTION ?= $(SIGNOFF_RUN)
CHECK_LOG_DIR ?= $(LOG_DIR)
CHECK_ENV = CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_EXTRACTION=$(CHECK_EXTRACTION)

# One session for each corner and mode, since a generated clock's latency
# mixes the corners where several are loaded. Every session must end clean.
# $(call clock_sessions,SCRIPT,LOG,CHECK)
define clock_sessions
	@mkdir -p $(CHECK_LOG_DIR)
	@failed=0; \
	for corner in slow fast; do for mode in func shift; do \
	  log=$(CHECK_LOG_DIR)/$(2)_$${corner}_$${mode}.log; \
	  CORNER=$$corner MODE=$$mode $(CHECK_ENV) $(PNR) $(1) > $$log 2>&1; status=$$?; \
	  echo "$(3), corner $$corner, mode $$mode"; \
	  grep -E '^(parasitics|clock|scan_clk|fault|  over)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3): clean' $$log; then \
	    grep '^Error' $$log || tail -5 $$log; failed=1; \
	  fi; \
	done; done; \
	exit $$failed
endef

# The check must fail on the damaged copy, end with its count of faults and
# report every fault that the damage file expects, as the start of a line.
# $(call damaged_session,SCRIPT,DAMAGE,LOG,CHECK)
define damaged_session
	@mkdir -p $(CHECK_LOG_DIR)
	@grep -q '^# expect: ' $(2) || { echo "$(2) expects no fault"; exit 1; }
	@if CHECK_DAMAGE=$(2) CORNER=slow MODE=func $(CHECK_ENV) $(PNR) $(1) > $(3) 2>&1; then \
	  echo "$(4) passed a damaged layout"; exit 1; fi
	@grep -q '^Error: $(notdir $(1)).*$(4): [0-9]* faults' $(3) \
	  || { echo "$(4) did not end with its faults"; tail -5 $(3); exit 1; }
	@sed -n 's/^# expect: //p' $(2) | while read -r expected; do \
	  awk -v line="fault: $$expected" 'index($$0, line) == 1 {found = 1} END {exit !found}' $(3) \
	    || { echo "$(4) missed: $$expected"; exit 1; }; \
	done
	@echo "$(4): fails on $(2) as expected"
endef

CLOCK_SCRIPTS = scripts/check_clock_session.tcl flow/settings.tcl $(SDC_FILES)

.PHONY: layout-checks test-layout-checks
layout-checks: check-clocks check-utilization check-clock-slew
test-layout-checks: test-check-clocks test-check-utilization test-check-clock-slew test-clock-extraction

# skew and insertion delay of the functional clocks, and the scan_clk trees
.PHONY: check-clocks test-check-clocks
check-clocks: $(CHECK_LAYOUT) scripts/check_clocks.tcl $(CLOCK_SCRIPTS)
	$(call clock_sessions,scripts/check_clocks.tcl,check_clocks,clock check)

CLOCKS_DAMAGE = tests/cases/clocks_damage.tcl
test-check-clocks: $(CHECK_LAYOUT) scripts/check_clocks.tcl $(CLOCK_SCRIPTS) $(CLOCKS_DAMAGE)
	$(call damaged_session,scripts/check_clocks.tcl,$(CLOCKS_DAMAGE),$(CHECK_LOG_DIR)/check_clocks_damage.log,clock check)

# utilization of cells, taps and SRAMs over the core
.PHONY: check-utilization test-check-utilization
check-utilization: $(CHECK_LAYOUT) scripts/check_utilization.tcl
	@mkdir -p $(CHECK_LOG_DIR)
	@$(CHECK_ENV) $(PNR) scripts/check_utilization.tcl > $(CHECK_LOG_DIR)/check_utilization.log 2>&1 \
	  || { grep -E '^fault|^Error' $(CHECK_LOG_DIR)/check_utilization.log || tail -5 $(CHECK_LOG_DIR)/check_utilization.log; exit 1; }
	@grep -q '^utilization check: clean' $(CHECK_LOG_DIR)/check_utilization.log \
	  || { echo "utilization check did not finish"; exit 1; }
	@grep -E '^(standard cells|SRAMs|fill|core|utilization)' $(CHECK_LOG_DIR)/check_utilization.log

UTILIZATION_DAMAGE = tests/cases/utilization_damage.tcl
test-check-utilization: $(CHECK_LAYOUT) scripts/check_utilization.tcl $(UTILIZATION_DAMAGE)
	$(call damaged_session,scripts/check_utilization.tcl,$(UTILIZATION_DAMAGE),$(CHECK_LOG_DIR)/check_utilization_damage.log,utilization check)

# slew at every pin of the clock trees
.PHONY: check-clock-slew test-check-clock-slew
check-clock-slew: $(CHECK_LAYOUT) scripts/check_clock_slew.tcl $(CLOCK_SCRIPTS)
	$(call clock_sessions,scripts/check_clock_slew.tcl,check_clock_slew,clock slew check)

CLOCK_SLEW_DAMAGE = tests/cases/clock_slew_damage.tcl
test-check-clock-slew: $(CHECK_LAYOUT) scripts/check_clock_slew.tcl $(CLOCK_SCRIPTS) $(CLOCK_SLEW_DAMAGE)
	$(call damaged_session,scripts/check_clock_slew.tcl,$(CLOCK_SLEW_DAMAGE),$(CHECK_LOG_DIR)/check_clock_slew_damage.log,clock slew check)

# stages of the latest clk_sys sinks at the slow corner, cell and wire apart,
# with the layers of their nets; the report must be whole
.PHONY: clock-stages
CLOCK_STAGES_LOG = $(CHECK_LOG_DIR)/clock_stages.log
clock-stages: $(CHECK_LAYOUT) scripts/clock_stages.tcl $(CLOCK_SCRIPTS)
	@mkdir -p $(CHECK_LOG_DIR)
	@CORNER=slow MODE=func $(CHECK_ENV) $(PNR) scripts/clock_stages.tcl > $(CLOCK_STAGES_LOG) 2>&1 \
	  || { grep -E '^(fault|Error)' $(CLOCK_STAGES_LOG) || tail -5 $(CLOCK_STAGES_LOG); exit 1; }
	@grep -q '^clock stages: clean' $(CLOCK_STAGES_LOG) || { echo "clock stages: the report did not finish"; exit 1; }
	@test $$(grep -cE '^sink [0-9]+: ' $(CLOCK_STAGES_LOG)) -eq 20 || { echo "clock stages: not 20 sinks in the report"; exit 1; }
	@for line in '^clock stages of clk_sys' '^  port ' '^  root mux ' '^net clk_sys: ' '^tree of clk_sys: '; do \
	  grep -qE "$$line" $(CLOCK_STAGES_LOG) || { echo "clock stages: no line $$line in the report"; exit 1; }; \
	done
	@sed -n -e '/^clock stages of/p' -e '/^stage classes/,$$p' $(CLOCK_STAGES_LOG)

# the report on a copy whose clk_sys reaches no register
.PHONY: test-clock-stages
CLOCK_STAGES_DAMAGE = tests/cases/clock_stages_damage.tcl
test-clock-stages: $(CHECK_LAYOUT) scripts/clock_stages.tcl $(CLOCK_SCRIPTS) $(CLOCK_STAGES_DAMAGE)
	$(call damaged_session,scripts/clock_stages.tcl,$(CLOCK_STAGES_DAMAGE),$(CHECK_LOG_DIR)/clock_stages_damage.log,clock stages)

# The clock sessions of a routed layout must stop when the extraction is
# missing, cannot be read, leaves routed nets out or is of another layout.
# The broken copies take their file names from the real extraction, which
# must be there.
EXTRACTION_TEST_DIR = $(CHECK_LOG_DIR)/extraction_test
EXTRACTION_SPEFS = $(wildcard $(CHECK_EXTRACTION)/parasitics/*.spef)

# $(call broken_extraction,FOLDER,ERROR)
define broken_extraction
	@if CORNER=slow MODE=func CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_EXTRACTION=$(1) $(PNR) scripts/check_clocks.tcl \
	    > $(1).log 2>&1; then \
	  echo "clock check passed on $(1)"; exit 1; fi
	@grep -q '^Error: check_clocks.tcl.*$(2)' $(1).log \
	  || { echo "clock check on $(1) did not stop with: $(2)"; tail -3 $(1).log; exit 1; }
	@echo "clock check: stops on $(notdir $(1)) as expected"
endef

.PHONY: test-clock-extraction
test-clock-extraction: $(CHECK_LAYOUT) scripts/check_clocks.tcl scripts/check_clock_slew.tcl $(CLOCK_SCRIPTS)
	@test -n "$(EXTRACTION_SPEFS)" -a -f $(CHECK_EXTRACTION)/report.json \
	  || { echo "no extraction in $(CHECK_EXTRACTION) to break"; exit 1; }
	@rm -rf $(EXTRACTION_TEST_DIR)
	@mkdir -p $(addprefix $(EXTRACTION_TEST_DIR)/,missing/parasitics unreadable/parasitics bare/parasitics other/parasitics)

	@if $(MAKE) --no-print-directory -k check-clocks check-clock-slew CHECK_EXTRACTION=$(EXTRACTION_TEST_DIR)/missing \
	    CHECK_LOG_DIR=$(EXTRACTION_TEST_DIR)/missing > $(EXTRACTION_TEST_DIR)/missing.log 2>&1; then \
	  echo "clock checks passed without the extraction"; exit 1; fi
	@for check in check_clocks check_clock_slew; do for corner in slow fast; do for mode in func shift; do \
	  log=$(EXTRACTION_TEST_DIR)/missing/$${check}_$${corner}_$${mode}.log; \
	  grep -q "^Error: $$check.tcl.*its extraction at $$corner, .* is missing" $$log \
	    || { echo "$$log does not stop on the missing extraction"; tail -3 $$log; exit 1; }; \
	done; done; done
	@echo "clock checks: stop without the extraction as expected"

	@for spef in $(EXTRACTION_SPEFS); do \
	  echo "not a SPEF" > $(EXTRACTION_TEST_DIR)/unreadable/parasitics/$$(basename $$spef); \
	  awk '/^\*D_NET/ && ++nets == 2 {exit} {print}' $$spef > $(EXTRACTION_TEST_DIR)/bare/parasitics/$$(basename $$spef); \
	  ln -s $$(realpath $$spef) $(EXTRACTION_TEST_DIR)/other/parasitics/; \
	done
	@cp $(CHECK_EXTRACTION)/report.json $(EXTRACTION_TEST_DIR)/unreadable/
	@cp $(CHECK_EXTRACTION)/report.json $(EXTRACTION_TEST_DIR)/bare/
	@echo '{"inputs": {}}' > $(EXTRACTION_TEST_DIR)/other/report.json
	$(call broken_extraction,$(EXTRACTION_TEST_DIR)/unreadable,cannot be read)
	$(call broken_extraction,$(EXTRACTION_TEST_DIR)/bare,gives no parasitics for)
	$(call broken_extraction,$(EXTRACTION_TEST_DIR)/other,is not the extraction of)

# the [power] sources of the sign-off configuration, from the final layout
.PHONY: power-sources
power-sources: $(CHECK_LAYOUT) scripts/power_sources.tcl
	@POWER_SOURCES_LAYOUT=$(CHECK_LAYOUT) $(PNR) scripts/power_sources.tcl 2>&1 | sed -n '/^sources\.VDD/,$$p'
