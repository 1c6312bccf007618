# Release 1.0's routed layout, the base of release 1.1
#
# The base is built by release 1.0's own flow from the sources of its commit
# (BASE_COMMIT in flow/settings.tcl), taken from the repository's history into
# a folder of the build, so that 1.0 stays buildable and the base does not
# follow later sources. Its routed, antenna-clean database (before fill) goes
# to the functional ECO; its DEF and synthesized netlist come along, and the
# digest of the DEF is compared with release 1.0's.

BASE_COMMIT := $(shell sed -n 's/^set ::env(BASE_COMMIT) *\([0-9a-f]*\) *$$/\1/p' flow/settings.tcl)
BASE_DIR = build/base
BASE_TREE = $(BASE_DIR)/tree
BASE_FLOW = $(BASE_TREE)/build/flow
BASE_ODB = $(BASE_DIR)/eyrie_frm.odb
BASE_DEF = $(BASE_DIR)/eyrie_frm.def
BASE_SYNTH = $(BASE_DIR)/eyrie_frm_synth.v
# digest of release 1.0's routed DEF before fill (run r07)
BASE_DEF_SHA256 = $(shell sed -n 's/^set ::env(BASE_DEF_SHA256) *\([0-9a-f]*\) *$$/\1/p' flow/settings.tcl)

.PHONY: base
base: $(BASE_ODB)

$(BASE_TREE)/commit.txt: $(call content,flow/settings.tcl)
	@test -n "$(BASE_COMMIT)" || { echo "base: flow/settings.tcl names no BASE_COMMIT"; exit 1; }
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "base: commit $(BASE_COMMIT) is not in this repository's history"; exit 1; }
	@if [ ! -f $@ ] || [ "$$(cat $@)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) && git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) \
	    && echo $(BASE_COMMIT) > $@ && echo "base: sources of $(BASE_COMMIT) in $(BASE_TREE)"; fi

$(BASE_ODB) $(BASE_DEF) $(BASE_SYNTH) &: $(BASE_TREE)/commit.txt
	@echo "stage 0_base: release 1.0's flow from $(BASE_COMMIT)"
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); $(MAKE) --no-print-directory -C $(BASE_TREE) NUM_CORES=8 build/flow/11_antenna.odb \
	  > $(LOG_DIR)/0_base.log 2>&1 || { tail -40 $(LOG_DIR)/0_base.log; exit 1; }; \
	  echo "stage 0_base: $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/0_base.time
	@cp $(BASE_FLOW)/11_antenna.odb $(BASE_ODB)
	@cp $(BASE_FLOW)/synth/eyrie_frm.v $(BASE_SYNTH)
	@DEF_IN=$(BASE_ODB) DEF_OUT=$(BASE_DEF) $(PNR) flow/write_def.tcl > $(LOG_DIR)/0_base_def.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/0_base_def.log; exit 1; }
	@digest=$$(sha256sum $(BASE_DEF) | cut -d' ' -f1); \
	  if [ "$$digest" = "$(BASE_DEF_SHA256)" ]; then \
	    echo "base: routed DEF $$digest, release 1.0's" | tee $(LOG_DIR)/0_base_digest.log; \
	  else \
	    echo "base: routed DEF $$digest differs from release 1.0's $(BASE_DEF_SHA256)" | tee $(LOG_DIR)/0_base_digest.log; \
	    rm -f $(BASE_ODB); exit 1; fi
