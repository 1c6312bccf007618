# Hand-off views of the final layout, and their check in a parent design

HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_SCRIPTS = flow/handoff.tcl flow/settings.tcl tools/timing_views.tcl constraints/eyrie_frm_views.sdc $(SDC_FILES)
HANDOFF_VIEWS = $(DESIGN_NAME).gds $(DESIGN_NAME).lef $(DESIGN_NAME).v $(DESIGN_NAME)_power.v \
  $(DESIGN_NAME)_pins.csv $(DESIGN_NAME)_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef $(DESIGN_NAME)_func_$(corner).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN_NAME)_shift_$(corner).lib $(DESIGN_NAME)_shift_$(corner).sdc)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt

# parasitics
# The sign-off command extracts the layout at every corner (make extraction).
# Its SPEF is taken where that run read this very DEF, and the flow extracts
# its own otherwise.
SIGNOFF_RUN ?= build/signoff/parasitics
$(HANDOFF_DIR)/parasitics.txt: $(FINAL_DIR)/$(DESIGN_NAME).odb FORCE
	@mkdir -p $(dir $@)
	@python3 -c 'import hashlib, json, os, sys; \
	  run, layout, folder = sys.argv[1:]; \
	  inputs = json.load(open(run)).get("inputs", {}) if os.path.exists(run) else {}; \
	  same = inputs.get(layout) == hashlib.sha256(open(layout, "rb").read()).hexdigest(); \
	  print(folder if same and os.path.isdir(folder) else "flow")' \
	  $(SIGNOFF_RUN)/report.json $(FINAL_DIR)/$(DESIGN_NAME).def $(SIGNOFF_RUN)/parasitics > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# timing views of mode func, one corner a session
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_func_%.sdc: \
    $(FINAL_DIR)/$(DESIGN_NAME).odb $(HANDOFF_DIR)/parasitics.txt $(call content,$(HANDOFF_SCRIPTS))
	$(call run_stage,flow/handoff.tcl,14_handoff_$*,CORNER=$* MODE=func VIEWS=timing)

# timing views of mode shift on the SPEF of mode func, one corner a session
# The rule above matches these models too, with the stem shift_slow. Make
# takes the rule with the shorter stem, which is this one.
$(HANDOFF_DIR)/$(DESIGN_NAME)_shift_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_shift_%.sdc: \
    $(FINAL_DIR)/$(DESIGN_NAME).odb $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef $(call content,$(HANDOFF_SCRIPTS))
	$(call run_stage,flow/handoff.tcl,14_handoff_shift_$*,CORNER=$* MODE=shift VIEWS=timing)

# abstract, netlists and the constraints of mode shift
$(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_power.v \
    $(HANDOFF_DIR)/$(DESIGN_NAME)_shift.sdc &: $(FINAL_DIR)/$(DESIGN_NAME).odb $(call content,$(HANDOFF_SCRIPTS))
	$(call run_stage,flow/handoff.tcl,14_handoff_shift,CORNER=slow MODE=shift VIEWS=layout)

$(HANDOFF_DIR)/$(DESIGN_NAME)_pins.csv: $(FINAL_DIR)/$(DESIGN_NAME).odb $(call content,flow/handoff_pins.tcl)
	$(call run_stage,flow/handoff_pins.tcl,14_handoff_pins)

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(dir $@)
	cp $< $@

# The manifest names the layout, where the parasitics come from, and the
# hash of every view.
$(HANDOFF_DIR)/manifest.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/parasitics.txt
	@parasitics=$$(cat $(HANDOFF_DIR)/parasitics.txt); \
	{ echo "# $(DESIGN_NAME) hand-off views of $(FINAL_DIR)/$(DESIGN_NAME).def, sha256 $$(sha256sum $(FINAL_DIR)/$(DESIGN_NAME).def | cut -d' ' -f1)"; \
	  if [ "$$parasitics" = flow ]; then \
	    echo "# parasitics: the flow's own extraction with the kit's max, nom and min rules"; \
	  else \
	    echo "# parasitics: sign-off's extraction in $$parasitics"; \
	  fi; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS); } > $@
	@sed -n 's/^# //p' $@

# the views in a parent design, against the block's own port timing, in
# each mode at each corner; both sides of every one must end clean
# The logs of mode func keep their names (check_handoff_block_slow.log), and
# those of shift name the mode (check_handoff_block_shift_slow.log).
HANDOFF_CHECK_DIR = $(FLOW_DIR)/handoff_check
HANDOFF_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR)
HANDOFF_CHECK_FILES = scripts/check_handoff.tcl tools/timing_views.tcl tests/cases/handoff_parent.v constraints/eyrie_frm_views.sdc $(SDC_FILES)
HANDOFF_CHECKS = $(addprefix func/,$(HANDOFF_CORNERS)) $(addprefix shift/,$(HANDOFF_CORNERS))

.PHONY: check-handoff test-check-handoff
check-handoff: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_CHECK_FILES)
	@mkdir -p $(LOG_DIR)
	@failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  mode=$${check%/*}; corner=$${check#*/}; \
	  name=$$corner; [ $$mode = func ] || name=$${mode}_$$corner; \
	  block=$(LOG_DIR)/check_handoff_block_$$name.log; \
	  parent=$(LOG_DIR)/check_handoff_parent_$$name.log; \
	  CHECK_SIDE=block MODE=$$mode CORNER=$$corner $(HANDOFF_CHECK_ENV) $(PNR) scripts/check_handoff.tcl > $$block 2>&1 \
	    && grep "^handoff check: block timed in mode $$mode at $$corner, " $$block \
	    || { grep '^Error' $$block || tail -5 $$block; failed=1; continue; }; \
	  CHECK_SIDE=parent MODE=$$mode CORNER=$$corner $(HANDOFF_CHECK_ENV) $(PNR) scripts/check_handoff.tcl > $$parent 2>&1; status=$$?; \
	  grep -E '^(fault|handoff check of|  )' $$parent; \
	  if [ $$status -ne 0 ] || ! grep -qx "handoff check: clean in mode $$mode at $$corner" $$parent; then \
	    grep '^Error' $$parent || tail -5 $$parent; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The check must fail on a damaged view of each mode at the slow corner, end
# with its count of faults and report every fault that the damage file
# expects.
HANDOFF_DAMAGE = tests/cases/handoff_damage.tcl
HANDOFF_SHIFT_DAMAGE = tests/cases/handoff_shift_damage.tcl
test-check-handoff: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_CHECK_FILES) $(HANDOFF_DAMAGE) $(HANDOFF_SHIFT_DAMAGE)
	@mkdir -p $(LOG_DIR)
	@corner=slow; \
	for damage in func:$(HANDOFF_DAMAGE) shift:$(HANDOFF_SHIFT_DAMAGE); do \
	  mode=$${damage%%:*}; file=$${damage#*:}; \
	  name=$$corner; [ $$mode = func ] || name=$${mode}_$$corner; \
	  block=$(LOG_DIR)/check_handoff_block_$$name.log; \
	  log=$(LOG_DIR)/check_handoff_damage.log; [ $$mode = func ] || log=$(LOG_DIR)/check_handoff_damage_$$mode.log; \
	  grep -q '^# expect: ' $$file || { echo "$$file expects no fault"; exit 1; }; \
	  CHECK_SIDE=block MODE=$$mode CORNER=$$corner $(HANDOFF_CHECK_ENV) $(PNR) scripts/check_handoff.tcl > $$block 2>&1 \
	    && grep -q "^handoff check: block timed in mode $$mode at $$corner, " $$block \
	    || { tail -5 $$block; exit 1; }; \
	  if CHECK_DAMAGE=$$file CHECK_SIDE=parent MODE=$$mode CORNER=$$corner $(HANDOFF_CHECK_ENV) $(PNR) scripts/check_handoff.tcl \
	      > $$log 2>&1; then \
	    echo "handoff check passed a damaged view of mode $$mode"; exit 1; \
	  fi; \
	  grep -q "^Error: check_handoff.tcl.*handoff check: [0-9]* faults in mode $$mode at $$corner" $$log \
	    || { echo "handoff check did not end with its faults"; tail -5 $$log; exit 1; }; \
	  sed -n 's/^# expect: //p' $$file | while read -r expected; do \
	    awk -v line="fault: $$expected" 'index($$0, line) == 1 {found = 1} END {exit !found}' $$log \
	      || { echo "handoff check missed: $$expected"; exit 1; }; \
	  done || exit 1; \
	  echo "handoff check: fails on $$file in mode $$mode as expected"; \
	done

# An input's setup slack against the load on an output port whose net its
# path shares, to compare with the hand-off model (run r20)
LOAD_PORT ?= cfg_awready
LOAD_INPUT ?= cfg_awvalid
.PHONY: handoff-port-load
handoff-port-load: $(HANDOFF_DIR)/manifest.txt
	@for corner in slow typical; do \
	  LOAD_PORT=$(LOAD_PORT) LOAD_INPUT=$(LOAD_INPUT) CORNER=$$corner $(PNR) scripts/handoff_port_load.tcl \
	    > $(LOG_DIR)/handoff_port_load_$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/handoff_port_load_$$corner.log; exit 1; }; \
	  grep '^port load: ' $(LOG_DIR)/handoff_port_load_$$corner.log; \
	done
