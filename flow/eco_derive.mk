# Functional ECO derived from synthesis, on a routed layout
#
# A level that includes this file sets DERIVE_BASE_ODB, the routed layout of
# the level before it, DERIVE_BASE_SYNTH, the synthesized netlist that layout
# was built from, DERIVE_NEW_SYNTH, the synthesized netlist of its own
# patched sources, and DERIVE_OUT_ODB. The change, the logs and the router's
# report go to ECO_DERIVE_DIR.

ECO_DERIVE_DIR ?= $(dir $(DERIVE_OUT_ODB))eco_derive
ECO_DERIVE_LIBERTY = $(shell printf 'source flow/settings.tcl\nputs "$$::env(SLOW_LIB_FILES) $$::env(SRAM_LIB)"\n' | tclsh)
ECO_DERIVE_BASE = $(DERIVE_BASE_ODB) $(DERIVE_BASE_SYNTH)

# the base layout's netlist
$(ECO_DERIVE_DIR)/base.v: $(ECO_DERIVE_BASE) $(call content,flow/eco_derive.tcl)
	@mkdir -p $(dir $@)
	@ECO_DERIVE_IN=$(DERIVE_BASE_ODB) ECO_DERIVE_NETLIST=$@ $(PNR) flow/eco_derive.tcl > $(ECO_DERIVE_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_DERIVE_DIR)/netlist.log; exit 1; }

# the change
$(ECO_DERIVE_DIR)/change.json: $(ECO_DERIVE_BASE) $(DERIVE_NEW_SYNTH) $(ECO_DERIVE_DIR)/base.v $(SRAM_VIEWS) $(call content,flow/eco_derive.py)
	@echo "stage 11_derive_change"
	@start=$$(date +%s); python3 flow/eco_derive.py $(addprefix --liberty ,$(ECO_DERIVE_LIBERTY)) \
	  --clock-nets $(ECO_DERIVE_DIR)/base.clocks $(DERIVE_BASE_SYNTH) $(DERIVE_NEW_SYNTH) $(ECO_DERIVE_DIR)/base.v $@ > $(ECO_DERIVE_DIR)/change.log 2>&1 \
	  || { cat $(ECO_DERIVE_DIR)/change.log; rm -f $@; exit 1; }; \
	  echo "stage 11_derive_change: $$(( $$(date +%s) - start )) s" | tee $(ECO_DERIVE_DIR)/change.time
	@grep -v '^eco derive: changed ' $(ECO_DERIVE_DIR)/change.log

# the change applied to the routed layout
$(DERIVE_OUT_ODB): $(ECO_DERIVE_BASE) $(ECO_DERIVE_DIR)/change.json $(call content,flow/eco_derive.tcl flow/libraries.tcl flow/settings.tcl)
	@echo "stage 11_derive"
	@start=$$(date +%s); ECO_DERIVE_IN=$(DERIVE_BASE_ODB) ECO_DERIVE_OUT=$@ \
	  ECO_DERIVE_CHANGE=$(ECO_DERIVE_DIR)/change.json ECO_DERIVE_DIR=$(ECO_DERIVE_DIR) \
	  $(PNR) flow/eco_derive.tcl > $(ECO_DERIVE_DIR)/layout.log 2>&1 \
	  || { tail -40 $(ECO_DERIVE_DIR)/layout.log; exit 1; }; \
	  echo "stage 11_derive: $$(( $$(date +%s) - start )) s" | tee $(ECO_DERIVE_DIR)/layout.time
	@grep -E '^eco derive: ([0-9]+ (cells|router)|written)' $(ECO_DERIVE_DIR)/layout.log

# a layout's netlist, for the comparison and the equivalence check
define eco_derive_netlist
	@mkdir -p $(dir $(2))
	@ECO_DERIVE_IN=$(1) ECO_DERIVE_NETLIST=$(2) $(PNR) flow/eco_derive.tcl > $(2).log 2>&1 \
	  || { tail -20 $(2).log; exit 1; }
endef

# The derived layout against another ECO of the same base, such as the one
# drawn by hand: cells, the drivers of every pin that either touches, and
# the value at every register and output port.
.PHONY: eco-derive-compare
eco-derive-compare: $(DERIVE_OUT_ODB) $(ECO_DERIVE_DIR)/base.v
	@test -n "$(REFERENCE_ODB)" || { echo "eco derive: give REFERENCE_ODB"; exit 1; }
	$(call eco_derive_netlist,$(DERIVE_OUT_ODB),$(ECO_DERIVE_DIR)/derived.v)
	$(call eco_derive_netlist,$(REFERENCE_ODB),$(ECO_DERIVE_DIR)/reference.v)
	@python3 scripts/eco_derive_compare.py $(addprefix --liberty ,$(ECO_DERIVE_LIBERTY)) $(ECO_DERIVE_DIR)/base.v \
	  $(ECO_DERIVE_DIR)/derived.v $(ECO_DERIVE_DIR)/reference.v > $(ECO_DERIVE_DIR)/compare.txt; \
	  status=$$?; cat $(ECO_DERIVE_DIR)/compare.txt; exit $$status

# The derived layout's netlist proved equal to the new RTL, from the file
# list and stages of the synthesis that wrote NEW_SYNTH.
.PHONY: eco-derive-equiv
eco-derive-equiv: $(DERIVE_OUT_ODB)
	$(call eco_derive_netlist,$(DERIVE_OUT_ODB),$(ECO_DERIVE_DIR)/derived.v)
	@$(EQUIV_CHECK) $(ECO_DERIVE_DIR)/derived.v $(dir $(DERIVE_NEW_SYNTH))files.txt $(dir $(DERIVE_NEW_SYNTH))stages \
	  $(ECO_DERIVE_DIR)/equiv > $(ECO_DERIVE_DIR)/equiv.log 2>&1 || { tail -30 $(ECO_DERIVE_DIR)/equiv.log; exit 1; }
	@grep -E '$(EQUIV_VERDICT)' $(ECO_DERIVE_DIR)/equiv.log

# Each damaged copy of the new netlist must be refused by the derivation,
# and a damaged change by the layout script, each with its message.
ECO_DERIVE_DAMAGE = tests/cases/eco_derive_damage.py
ECO_DERIVE_KINDS = $(shell sed -n 's/^\# expect netlist \([a-z]*\): .*/\1/p' $(ECO_DERIVE_DAMAGE))
.PHONY: test-eco-derive
test-eco-derive: $(ECO_DERIVE_DIR)/base.v $(ECO_DERIVE_DIR)/change.json $(DERIVE_NEW_SYNTH) $(SRAM_VIEWS)
	@mkdir -p $(ECO_DERIVE_DIR)/damage
	@for kind in $(ECO_DERIVE_KINDS); do \
	  copy=$(ECO_DERIVE_DIR)/damage/$$kind; \
	  python3 -B $(ECO_DERIVE_DAMAGE) $$kind $(DERIVE_NEW_SYNTH) $$copy.v || exit 1; \
	  if python3 -B flow/eco_derive.py $(addprefix --liberty ,$(ECO_DERIVE_LIBERTY)) \
	    --clock-nets $(ECO_DERIVE_DIR)/base.clocks $(DERIVE_BASE_SYNTH) $$copy.v \
	    $(ECO_DERIVE_DIR)/base.v $$copy.json > $$copy.log 2>&1; then \
	    echo "eco derive: passed the $$kind damage"; exit 1; fi; \
	  expected=$$(sed -n "s/^# expect netlist $$kind: //p" $(ECO_DERIVE_DAMAGE)); \
	  grep -qF -- "$$expected" $$copy.log || { echo "eco derive: the $$kind damage failed otherwise"; tail -3 $$copy.log; exit 1; }; \
	  echo "eco derive: refuses the $$kind damage ($$(tail -1 $$copy.log))"; \
	done
	@python3 -B $(ECO_DERIVE_DAMAGE) swept $(ECO_DERIVE_DIR)/change.json $(ECO_DERIVE_DIR)/damage/swept.json
	@if ECO_DERIVE_IN=$(DERIVE_BASE_ODB) ECO_DERIVE_OUT=$(ECO_DERIVE_DIR)/damage/swept.odb ECO_DERIVE_DIR=$(ECO_DERIVE_DIR)/damage \
	  ECO_DERIVE_CHANGE=$(ECO_DERIVE_DIR)/damage/swept.json $(PNR) flow/eco_derive.tcl > $(ECO_DERIVE_DIR)/damage/swept.log 2>&1; then \
	  echo "eco derive: the layout script took a damaged change"; exit 1; fi
	@grep -qF -- "$$(sed -n 's/^# expect change swept: //p' $(ECO_DERIVE_DAMAGE))" $(ECO_DERIVE_DIR)/damage/swept.log \
	  || { echo "eco derive: the damaged change failed otherwise"; tail -3 $(ECO_DERIVE_DIR)/damage/swept.log; exit 1; }
	@echo "eco derive: the layout script refuses the swept damage ($$(grep -o 'eco derive: swept.*' $(ECO_DERIVE_DIR)/damage/swept.log))"

# The comparison must fail against the base itself, which lacks the change.
.PHONY: test-eco-derive-compare
test-eco-derive-compare: $(DERIVE_OUT_ODB) $(ECO_DERIVE_DIR)/base.v
	$(call eco_derive_netlist,$(DERIVE_OUT_ODB),$(ECO_DERIVE_DIR)/derived.v)
	@if python3 -B scripts/eco_derive_compare.py $(addprefix --liberty ,$(ECO_DERIVE_LIBERTY)) $(ECO_DERIVE_DIR)/base.v \
	  $(ECO_DERIVE_DIR)/derived.v $(ECO_DERIVE_DIR)/base.v > $(ECO_DERIVE_DIR)/compare_test.txt 2>&1; then \
	  echo "eco compare: passed the base as its own change"; exit 1; fi
	@grep -E '^eco compare: [0-9]+ register pins.* [1-9][0-9]* unequal' $(ECO_DERIVE_DIR)/compare_test.txt \
	  || { echo "eco compare: failed otherwise"; tail -3 $(ECO_DERIVE_DIR)/compare_test.txt; exit 1; }
