# Global route, antenna repair and timing repair on the routed estimate
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/9_cts.odb
if {[info exists ::env(REPAIR_SCENES)] && $::env(REPAIR_SCENES)} {
  source flow/scenes.tcl
  set_mode func
} else {
  set ::env(TIMING_CORNERS) {slow fast}
  source flow/libraries.tcl
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

# Lower layers keep room for pin access, which halves detailed routing.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $report_dir/congestion_route.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion
estimate_parasitics -global_routing

# timing on the routed estimate
global_route -start_incremental
# Nets behind test_mode are constant in both modes, so repair_design would
# leave their slew alone. The case analysis is lifted while it runs.
unset_case_analysis [get_ports test_mode]
repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The SRAM inputs carry a gate area in the run-time LEF, so their nets are
# repaired here like any other.
repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "mode func"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $flow_dir/10_grt.odb
write_guides $flow_dir/10_grt.guide
