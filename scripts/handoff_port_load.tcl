# An input's setup slack in the block against the load on one output port,
# on the hand-off SPEF and the views' constraints of mode func
source flow/settings.tcl
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {![dict exists $corner_names $corner]} {
  error "corner $corner is not one of [dict keys $corner_names]"
}
set spef $::env(FLOW_DIR)/handoff/${design}_$corner.spef
if {![file readable $spef]} {
  error "$spef is missing"
}
read_db $::env(FLOW_DIR)/final/$design.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib
read_liberty $::env(SRAM_LIB)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/eyrie_frm_views.sdc

# as check-handoff compares, without the credit for shared clock paths
set sta_crpr_enabled 0
set output [get_ports $::env(LOAD_PORT)]
set input [get_ports $::env(LOAD_INPUT)]
foreach load {0 0.02 0.05 0.1 0.2 0.5} {
  set_load $load $output
  puts [format "port load: %s %.3f pF, %s setup slack %.4f ns at %s" \
    $::env(LOAD_PORT) $load $::env(LOAD_INPUT) [get_property $input slack_max] $corner]
}
