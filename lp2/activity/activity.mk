# Register activity on the workload for release 2.1's bank table, with the
# project's Makefile: make -f Makefile -f lp2/activity/activity.mk lp2-banks
#
# lp2-banks counts the cycles in which each register bank of release 2.0
# changes and writes lp2/banks.csv. lp2-gate-counts counts the edges that
# each clock gate of release 2.1 lets through in the same run.

LP2_ACTIVITY_DIR = build/lp2/activity
LP2_BANK_MONITOR = $(LP2_ACTIVITY_DIR)/bank_monitor.sv

# a field of a release's design.json: $(call activity_field,DESIGN_JSON,KEYS)
activity_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
activity_files = $(call activity_field,$(1),["files"]) $(call activity_field,$(1),["bench"]["files"])
activity_include = $(call activity_field,$(1),["bench"]["inc"])
activity_workload = $(shell python3 -c 'import json; print(" ".join(a for a in \
  json.load(open("$(1)"))["bench"]["plusargs"] if "+test=workload" in a.split()))')
activity_run = $(call sim_run,$(1),eyrie_frm_tb,$(call activity_files,$(2)) $(3),$(call \
  activity_include,$(2)),$(call activity_workload,$(2)))

.PHONY: lp2-banks lp2-gate-counts
lp2-banks: SIM_DIR = $(LP2_ACTIVITY_DIR)
lp2-banks: lp-sources
	@mkdir -p $(LP2_ACTIVITY_DIR)
	python3 lp2/banks.py monitor > $(LP2_BANK_MONITOR)
	$(call activity_run,banks,$(LP_DIR)/design.json,lp2/activity/bank_count.sv $(LP2_BANK_MONITOR))
	$(call sim_verdict,banks,BENCH PASS,^BENCH)
	python3 lp2/banks.py table $(LP2_ACTIVITY_DIR)/banks.log > $(LP2_ACTIVITY_DIR)/banks.csv
	cp $(LP2_ACTIVITY_DIR)/banks.csv lp2/banks.csv

lp2-gate-counts: SIM_DIR = $(LP2_ACTIVITY_DIR)
lp2-gate-counts: lp2-sources
	$(call activity_run,gates,$(LP2_DIR)/design.json,lp2/activity/gate_monitor.sv)
	$(call sim_verdict,gates,BENCH PASS,^BENCH)
	@grep '^GATE ' $(LP2_ACTIVITY_DIR)/gates.log | sed 's/^GATE eyrie_frm_tb\.dut\.//; s/\.u_count / /' \
	  > $(LP2_ACTIVITY_DIR)/gates.txt
	@test -s $(LP2_ACTIVITY_DIR)/gates.txt || { echo "lp2-gate-counts: no gate counted"; exit 1; }
	@echo "lp2-gate-counts: $$(wc -l < $(LP2_ACTIVITY_DIR)/gates.txt) gates in $(LP2_ACTIVITY_DIR)/gates.txt"
