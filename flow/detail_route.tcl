# Detailed route
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/10_grt.odb
set ::env(TIMING_CORNERS) {slow fast}
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
check_antennas

write_db $flow_dir/11_drt.odb
