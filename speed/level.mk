# Release 3.0's own stages and checks, in the make that has the level's
# variables (on top of release 2.0's in lp/level.mk)

# Detailed placement gives each tie load its own cell.
$(FLOW_DIR)/7_dpl.odb: $(call content,speed/detail_place.tcl)

# the grade's own checks in make signoff, beside release 2.0's
LEVEL_OWN_CHECKS += grade-margins test-grade-margins speed-equiv-releases test-speed-equiv-releases
