# Placed timing and congestion at the slow corner, one mode a session
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/7_dpl.odb
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets get their trees later, so their single wide nets stay out of
# the congestion estimate. The router writes its report only where it finds
# congestion, so an older one goes first.
set congestion $report_dir/congestion_$mode.rpt
file delete -force $congestion
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all {violation type} [read $channel]]
  close $channel
}
estimate_parasitics -global_routing

puts "mode $mode"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "congestion: $overflow gcell edges over capacity"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/setup_$mode.rpt
report_checks -path_delay min -group_path_count 3 > $report_dir/hold_$mode.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical_$mode.rpt
check_setup -verbose > $report_dir/check_setup_$mode.rpt
