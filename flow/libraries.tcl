# Timing views and wire values for a stage; LEF comes with the database

# A stage that repairs hold loads the fast corner too (TIMING_CORNERS).
set corners slow
if {[info exists ::env(TIMING_CORNERS)]} {
  set corners $::env(TIMING_CORNERS)
}
if {$corners eq "slow"} {
  read_liberty $::env(SLOW_LIB_FILES)
  read_liberty $::env(SRAM_LIB)
} else {
  define_corners {*}$corners
  foreach corner $corners {
    set cells $::env([string toupper $corner]_LIB_FILES)
    read_liberty -corner $corner $cells
    read_liberty -corner $corner $::env(SRAM_LIB)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
