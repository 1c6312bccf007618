# Simulation checks: the model's self-test, scan shift, known outputs after reset,
# the stop-restart run

SIM_DIR ?= build/sim
GATE_NETLIST ?= $(FLOW_DIR)/final/eyrie_frm.v
SRC_DIR ?= .
SIM_TIME_LIMIT ?= 600

KIT_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
design_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
SIM_RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"].split())
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_INCLUDE := $(call design_field,["bench"]["inc"])
# $(call bench_plusargs,RUN) gives the plusargs of a bench run in design.json
bench_plusargs = $(shell python3 -c 'import json; print(" ".join(a for a in \
  json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "+test=$(1)" in a.split()))')
STOP_RESTART_ARGS := $(shell python3 -c 'import json; print(" ".join(a for a in \
  json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "test=stop_restart" in a))')

# The SRAM model reports every access; these lines are kept in the log only.
SRAM_CHATTER = ^ *[0-9]+ (Reading|Writing)

# $(call sim_run,LOG,TOP,FILES,INCLUDE_DIRS,PLUSARGS) keeps the whole log and
# the exit status with the run time, and fails only when it cannot start.
define sim_run
	@mkdir -p $(dir $(SIM_DIR)/$(1))
	@command -v $(SIM_TOOL) > /dev/null || { echo "$(1): $(SIM_TOOL) is not installed"; exit 1; }
	@test -n "$(PDK_ROOT)" || { echo "$(1): PDK_ROOT is not set"; exit 1; }
	@for file in $(KIT_MODELS) $(3); do test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
	@start=$$(date +%s); status=0; \
	  timeout $(SIM_TIME_LIMIT) $(call SIMULATE,$(2),$(SIM_CELL_OPTIONS) $(KIT_MODELS) $(3),$(4)) $(5) \
	    > $(SIM_DIR)/$(1).log 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start ))" > $(SIM_DIR)/$(1).status
endef

# $(call sim_verdict,LOG,PASS_LINE,SHOWN_LINES) passes on exit 0 with the pass line
define sim_verdict
	@read status seconds < $(SIM_DIR)/$(1).status; \
	  grep -Ev '$(SRAM_CHATTER)' $(SIM_DIR)/$(1).log | grep -E '$(3)'; \
	  if [ $$status -eq 124 ]; then echo "$(1): out of time after $$seconds s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(2)$$' $(SIM_DIR)/$(1).log; then \
	    grep -iE '^%?(error|fatal)' $(SIM_DIR)/$(1).log | head -5; \
	    echo "$(1): FAIL (exit $$status, $$seconds s), log in $(SIM_DIR)/$(1).log"; exit 1; fi; \
	  echo "$(1): $(2) in $$seconds s"
endef

# $(call sim_must_fail,LOG,PASS_LINE,EXPECTED_LINE) passes when the run failed
# for the expected reason
define sim_must_fail
	@read status seconds < $(SIM_DIR)/$(1).status; \
	  if [ $$status -eq 124 ]; then echo "$(1): out of time after $$seconds s"; exit 1; fi; \
	  if [ $$status -eq 0 ] && grep -q '^$(2)$$' $(SIM_DIR)/$(1).log; then \
	    echo "$(1): passed a damaged input"; exit 1; fi; \
	  grep -Eq '$(3)' $(SIM_DIR)/$(1).log || { echo "$(1): failed, but not with: $(3)"; \
	    grep -Ev '$(SRAM_CHATTER)' $(SIM_DIR)/$(1).log | tail -20; exit 1; }; \
	  grep -E '$(3)' $(SIM_DIR)/$(1).log
endef

.PHONY: model-selftest sim-checks scan-chains scan-shift test-scan-shift reset-x reset-x-gates test-reset-x \
  stop-restart stop-restart-gates rx-overflow-loss

# the reference model against the specification's examples and rules
MODEL_FILES = $(SRC_DIR)/model/frm_model_pkg.sv $(SRC_DIR)/model/frm_model_selftest.sv
model-selftest:
	$(call sim_run,model/selftest,frm_model_selftest,$(MODEL_FILES))
	$(call sim_verdict,model/selftest,MODEL PASS,^MODEL)

sim-checks: scan-shift test-scan-shift reset-x reset-x-gates test-reset-x stop-restart stop-restart-gates

# scan chains walked in the netlist, then shifted through
scan-chains:
	@mkdir -p $(SIM_DIR)/scan
	@rm -f $(SIM_DIR)/scan/chains.args
	@test -f $(GATE_NETLIST) || { echo "scan chains: no netlist $(GATE_NETLIST)"; exit 1; }
	@python3 scripts/scan_chains.py $(GATE_NETLIST) --plusargs $(SIM_DIR)/scan/chains.args \
	  > $(SIM_DIR)/scan/chains.log 2>&1 || { cat $(SIM_DIR)/scan/chains.log; exit 1; }
	@cat $(SIM_DIR)/scan/chains.log

scan-shift: scan-chains
	$(call sim_run,scan/shift,scan_shift_tb,$(GATE_NETLIST) $(SRC_DIR)/tb/scan_shift_tb.sv,,$$(cat $(SIM_DIR)/scan/chains.args))
	$(call sim_verdict,scan/shift,SCAN PASS,^chain [0-9]+: .*(pass|FAIL)$$|^SCAN)

# The chain walk must reject a cut link and a closed loop. A flop that never
# sees scan_en keeps a sound chain, so only the shift can find it.
SCAN_DAMAGE = tests/cases/scan_damage.py
test-scan-shift:
	@mkdir -p $(SIM_DIR)/scan_damage
	@test -f $(GATE_NETLIST) || { echo "scan damage: no netlist $(GATE_NETLIST)"; exit 1; }
	@for kind in cut loop; do \
	  python3 -B $(SCAN_DAMAGE) $$kind $(GATE_NETLIST) $(SIM_DIR)/scan_damage/$$kind.v || exit 1; \
	  if python3 scripts/scan_chains.py $(SIM_DIR)/scan_damage/$$kind.v > $(SIM_DIR)/scan_damage/$$kind.log 2>&1; then \
	    echo "scan chains: passed the $$kind damage"; exit 1; fi; \
	  expected=$$(sed -n "s/^# expect $$kind: //p" $(SCAN_DAMAGE)); \
	  grep -F "$$expected" $(SIM_DIR)/scan_damage/$$kind.log || { echo "scan chains: $$kind damage not found"; \
	    cat $(SIM_DIR)/scan_damage/$$kind.log; exit 1; }; \
	done
	@python3 -B $(SCAN_DAMAGE) enable $(GATE_NETLIST) $(SIM_DIR)/scan_damage/enable.v
	@python3 scripts/scan_chains.py $(SIM_DIR)/scan_damage/enable.v --plusargs $(SIM_DIR)/scan_damage/enable.args \
	  > $(SIM_DIR)/scan_damage/enable.log 2>&1 || { cat $(SIM_DIR)/scan_damage/enable.log; exit 1; }
	$(call sim_run,scan_damage/shift,scan_shift_tb,$(SIM_DIR)/scan_damage/enable.v $(SRC_DIR)/tb/scan_shift_tb.sv,,$$(cat $(SIM_DIR)/scan_damage/enable.args))
	$(call sim_must_fail,scan_damage/shift,SCAN PASS,$(shell sed -n 's/^# expect enable: //p' $(SCAN_DAMAGE)))
	@test $$(grep -Ec '^chain [0-9]+: .*: pass$$' $(SIM_DIR)/scan_damage/shift.log) -eq 7 \
	  || { echo "scan shift: the enable damage failed other chains too"; exit 1; }
	@echo "scan checks: fail on $(SCAN_DAMAGE) as expected"

# control outputs known from the end of reset, on the RTL and the netlist
RESET_SHOWN = ^[a-z_]+: .*(pass|FAIL|judged)$$|^\[|^RESET
reset-x:
	$(call sim_run,reset/rtl,reset_x_tb,$(SIM_RTL_FILES) $(SRC_DIR)/tb/reset_x_tb.sv)
	$(call sim_verdict,reset/rtl,RESET X PASS,$(RESET_SHOWN))

reset-x-gates:
	$(call sim_run,reset/gates,reset_x_tb,$(GATE_NETLIST) $(SRC_DIR)/tb/reset_x_tb.sv)
	$(call sim_verdict,reset/gates,RESET X PASS,$(RESET_SHOWN))

RESET_DAMAGE = tests/cases/reset_damage.py
RESET_DAMAGED_FILE = $(filter %rtl/frm_cfg_axil.sv,$(SIM_RTL_FILES))
test-reset-x:
	@mkdir -p $(SIM_DIR)/reset_damage
	@python3 $(RESET_DAMAGE) $(RESET_DAMAGED_FILE) $(SIM_DIR)/reset_damage/$(notdir $(RESET_DAMAGED_FILE))
	$(call sim_run,reset_damage/rtl,reset_x_tb,$(patsubst $(RESET_DAMAGED_FILE),$(SIM_DIR)/reset_damage/$(notdir $(RESET_DAMAGED_FILE)),$(SIM_RTL_FILES)) $(SRC_DIR)/tb/reset_x_tb.sv)
	$(call sim_must_fail,reset_damage/rtl,RESET X PASS,$(shell sed -n 's/^# expect: //p' $(RESET_DAMAGE)))
	@echo "reset check: fails on $(RESET_DAMAGE) as expected"

# The main bench's stop-restart run, on the RTL for ten seeds and on the
# netlist for the design's seed. Each run must pass and end under the cycle
# bound. Seed 16 took the longest of the first sixteen before the stop
# schedule was fixed.
BENCH_SHOWN = ^\[[0-9.]+ ns\]|^BENCH|^FIGURE
STOP_RESTART_SEEDS = 1 2 3 4 5 6 7 8 9 16
STOP_RESTART_BOUND = 50000
STOP_RESTART_TEST = $(filter-out +seed=%,$(STOP_RESTART_ARGS))

stop-restart: $(addprefix stop-restart-seed-,$(STOP_RESTART_SEEDS))

stop-restart-seed-%:
	@test -n "$(STOP_RESTART_ARGS)" || { echo "stop-restart: design.json has no stop_restart run"; exit 1; }
	$(call sim_run,bench/stop_restart_rtl_$*,$(BENCH_TOP),$(SIM_RTL_FILES) $(BENCH_FILES),$(BENCH_INCLUDE),$(STOP_RESTART_TEST) +seed=$*)
	@cycles=$$(sed -n 's/^FIGURE stop_restart_cycles \([0-9]*\)$$/\1/p' $(SIM_DIR)/bench/stop_restart_rtl_$*.log); \
	  if [ -z "$$cycles" ]; then echo "stop-restart seed $*: no cycle count"; exit 1; fi; \
	  if [ $$cycles -ge $(STOP_RESTART_BOUND) ]; then \
	    echo "stop-restart seed $*: $$cycles clk_sys cycles, not under $(STOP_RESTART_BOUND)"; exit 1; fi; \
	  echo "stop-restart seed $*: $$cycles clk_sys cycles, under $(STOP_RESTART_BOUND)"
	$(call sim_verdict,bench/stop_restart_rtl_$*,BENCH PASS,^BENCH|^FIGURE)

stop-restart-gates:
	@test -n "$(STOP_RESTART_ARGS)" || { echo "stop-restart: design.json has no stop_restart run"; exit 1; }
	$(call sim_run,bench/stop_restart_gates,$(BENCH_TOP),$(GATE_NETLIST) $(BENCH_FILES),$(BENCH_INCLUDE),$(STOP_RESTART_ARGS))
	$(call sim_verdict,bench/stop_restart_gates,BENCH PASS,$(BENCH_SHOWN))

# The run rx_overflow_loss of release 1.2's tests, with a full descriptor
# FIFO or receive buffer and then a clk_rx loss, rst_rx_n or SOFT_RESET_RX:
# the interface counts each overflow within 8 clk_sys cycles of its first
# lost word, whatever follows. It stays out of design.json, whose bench takes
# twelve runs at most, and runs on release 1.2's sources (lp-rx-overflow-loss
# on release 2.0's).
# A speed grade's design description gives every bench run its clk_sys
# period, and this run takes it too.
BENCH_PERIOD_ARGS := $(shell python3 -c 'import json; print(" ".join(sorted({a for run in \
  json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] for a in run.split() if a.startswith("+period_ns=")})))')
RX_OVERFLOW_LOSS_ARGS = +test=rx_overflow_loss +seed=13 $(BENCH_PERIOD_ARGS)
ifneq ($(ECO_NAME)$(LP_LEVEL),)
rx-overflow-loss:
	$(call sim_run,bench/rx_overflow_loss,$(BENCH_TOP),$(SIM_RTL_FILES) $(BENCH_FILES),$(BENCH_INCLUDE),$(RX_OVERFLOW_LOSS_ARGS))
	$(call sim_verdict,bench/rx_overflow_loss,BENCH PASS,^\[[0-9.]+ ns\] ERROR|^BENCH)
else
rx-overflow-loss: eco-sources-$(ECO_LATEST)
	$(MAKE) --no-print-directory $(call eco_level,$(ECO_LATEST)) $@
endif

# one bench run on the RTL with its plusargs from design.json, for example
# make bench-run-stalls
bench-run-%:
	@test -n "$(call bench_plusargs,$*)" || { echo "bench-run-$*: $(DESIGN_JSON) has no run $*"; exit 1; }
	$(call sim_run,bench/$*,$(BENCH_TOP),$(SIM_RTL_FILES) $(BENCH_FILES),$(BENCH_INCLUDE),$(call bench_plusargs,$*))
	$(call sim_verdict,bench/$*,BENCH PASS,^\[[0-9.]+ ns\] ERROR|^BENCH)
