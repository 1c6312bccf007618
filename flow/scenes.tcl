# Both modes at both corners for a repair, four scenes in one session
# Hold repair in mode shift alone put delay cells on paths that mode func
# needs at ss, and the setup repair of func then sped them up again, which
# left shift short of hold after routing (release 2.1's first layout). With
# every mode and corner loaded each repair keeps the others.
read_liberty $::env(SLOW_LIB_FILES)
read_liberty $::env(FAST_LIB_FILES)
read_liberty $::env(SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
foreach scene_mode {func shift} {
  read_sdc -mode $scene_mode $::env(CONSTRAINTS_DIR)/eyrie_frm_$scene_mode.sdc
}
foreach scene_mode {func shift} {
  foreach scene_corner {slow fast} {
    define_scene ${scene_mode}_$scene_corner -mode $scene_mode \
      -liberty [list $::env([string toupper $scene_corner]_LIB_FILES) $::env(SRAM_LIB)]
  }
}
