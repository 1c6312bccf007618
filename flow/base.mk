# Release 1.0's routed layout, antenna-clean and before fill, is the base of
# the functional ECOs in eco/. Its DEF must equal release 1.0's (run r07).

BASE_DIR = build/flow
BASE_ODB = $(BASE_DIR)/11_antenna.odb
BASE_DEF = $(BASE_DIR)/11_antenna.def
BASE_SYNTH = $(BASE_DIR)/synth/$(DESIGN_NAME).v
BASE_DEF_SHA256 = 810dc0e3d1287c4500657979c2230c817c3a5f33bfc49653ce2edeb2be35ed0e

# $(call write_checked_def,ODB,DEF,DIGEST,WHAT) writes the DEF of a routed
# database and fails, leaving no DEF, when its digest is not the released one
define write_checked_def
	@mkdir -p $(dir $(2))
	@DEF_IN=$(1) DEF_OUT=$(2).new $(PNR) flow/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	@digest=$$(sha256sum $(2).new | cut -d' ' -f1); \
	  if [ "$$digest" != "$(3)" ]; then \
	    echo "$(4): DEF $$digest differs from the released $(3)"; rm -f $(2).new; exit 1; fi; \
	  mv $(2).new $(2); echo "$(4): DEF $$digest, as released"
endef

.PHONY: base
base: $(BASE_DEF)
$(BASE_DEF): $(BASE_ODB)
	$(call write_checked_def,$<,$@,$(BASE_DEF_SHA256),base (release 1.0 routed))
