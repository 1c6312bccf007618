# Tool commands for the flow; the rest of the project names none of them

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
EQUIV_TOOL = eqcheck

# synthesis: SYNTHESIZE FILE_LIST SDC NETLIST STAGES_DIR
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# a layout stage: PNR SCRIPT
PNR = $(PNR_TOOL) -exit -no_splash

# equivalence of a layout netlist with the RTL, in functional mode:
# EQUIV_CHECK NETLIST FILE_LIST STAGES_DIR FOLDER
EQUIV_CHECK = python3 tools/equiv_check.py
# a release's RTL against an earlier one's, unit by unit with the SRAMs
# modelled: EQUIV_RELEASES OLD_DESIGN NEW_DESIGN FOLDER [UNIT..]
EQUIV_RELEASES = python3 tools/equiv_releases.py
# the lines of its log that give the verdict
EQUIV_VERDICT = Verdict|eqcheck exit

# simulation in four states, failing on $error: $(call SIMULATE,TOP,FILES,INCLUDE_DIRS)
SIM_TOOL = poppy
SIMULATE = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 8 --build-threads 8 $(addprefix -I,$(3)) --top $(1) $(2)
# a module's instances in two states from the start, with random values
# (random:SEED) or all ones (1): $(call SIM_START_STATE,MODULE,START)
SIM_START_STATE = --two-state=$(2) --two-state-module $(1)
# the kit's cell models, functional and without timing, under RTL or a netlist
SIM_CELL_OPTIONS = -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# every tool that the flow calls must be installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
