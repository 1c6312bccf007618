# Timing repair behind the clock trees, in one mode
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)

read_db $flow_dir/$::env(STAGE_IN).odb
# The port budgets follow the mean arrival of the built trees.
if {[info exists ::env(REPAIR_SCENES)] && $::env(REPAIR_SCENES)} {
  source flow/scenes.tcl
  set_mode $mode
} else {
  set ::env(TIMING_CORNERS) {slow fast}
  source flow/libraries.tcl
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

estimate_parasitics -placement
if {$mode eq "func"} {
  # Nets behind test_mode are constant in both modes, so repair_design would
  # leave their slew alone. The case analysis is lifted while it runs.
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/$::env(STAGE_OUT).odb
