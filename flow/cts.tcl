# Clock trees
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/7_dpl.odb
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# scan_clk joins the functional clocks here, so that its trunk to the four
# root muxes is built and balanced with the trees. Mode func holds it off by
# case analysis, which is lifted for this step alone.
unset_case_analysis [get_ports scan_clk]
unset_case_analysis [get_ports test_mode]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The divider's output is its own data as well as the clk_cfg source. The
# net runs a few microns to the fixed buffer, and a tree on it would let hold
# repair slow clk_cfg with a delay cell, so the tree builder leaves it alone.
foreach inst [get_cells u_clkrst/divider_q*] {
  set divider_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set_dont_touch $divider_net
}

# Each functional clock pin meets its root mux a few microns inside the
# edge, so that wire gets no buffer of its own.
foreach port {clk_sys clk_tx clk_rx} {
  set_dont_touch [get_nets $port]
}

set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
# clock gates at full strength
# Each gate is the last cell in front of its registers and the tree is
# balanced to the latest of them, so the smaller gates are upsized first.
foreach gate [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_2"] {
  replace_cell $gate sky130_fd_sc_hd__sdlclkp_4
}

# A release may lay the top of a tree out itself (PRE_CTS_TCL) and name the
# nets whose trees the tree builder completes (::clock_tree_nets).
set ::clock_tree_nets {}
if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
  source $::env(PRE_CTS_TCL)
}
set tree_nets {}
if {[llength $::clock_tree_nets]} {
  set tree_nets [list -clk_nets $::clock_tree_nets]
}

estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -apply_ndr $::env(CTS_NDR) {*}$::env(CLOCK_TREE_OPTIONS) {*}$tree_nets
if {[info exists ::env(POST_CTS_TCL)] && $::env(POST_CTS_TCL) ne ""} {
  source $::env(POST_CTS_TCL)
}
# The divider's output is free again for the repairs behind the tree, which
# buffer its scan and data loads apart from the clock.
foreach inst [get_cells u_clkrst/divider_q*] {
  unset_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/8_cts.odb
