# The clk_cfg divider on the clk_sys root, behind the tree builder
# The divider is a register of clk_sys, so the tree builder clocks it at a
# leaf, and clk_cfg then starts 2.7 ns after the root: 5.5 ns at ss against
# the 4.0 ns that clk_cfg may take from the clk_sys pin. The builder also
# clocked a buffer put in front of it at a leaf, so the buffer goes in once
# the tree is built, on the mux's own output.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_DIVIDER_TAP)]
if {$tap_master eq "NULL"} {
  error "no cell $::env(CLOCK_DIVIDER_TAP)"
}
set root [$block findInst u_clkrst/u_mux_sys/u_cell]
set root_net [[$root findITerm X] getNet]
set tap [odb::dbInst_create $block $tap_master clock_divider_tap]
set tap_net [odb::dbNet_create $block clock_divider_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm A] connect $root_net
[$tap findITerm X] connect $tap_net

set dividers {}
foreach inst [$block getInsts] {
  if {[string match u_clkrst/divider_q* [string map {\\ {}} [$inst getName]]]} {
    lappend dividers $inst
  }
}
if {[llength $dividers] != 1} {
  error "[llength $dividers] clk_cfg dividers found, not 1"
}
set divider [lindex $dividers 0]
set clock_pin [$divider findITerm CLK]
set kept [$divider isDoNotTouch]
$divider setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $tap_net
$divider setDoNotTouch $kept
$tap setLocation [[$divider getBBox] xMin] [[$divider getBBox] yMin]
$tap setPlacementStatus PLACED
$tap setDoNotTouch 1
puts "clock divider: clocked through clock_divider_tap ($::env(CLOCK_DIVIDER_TAP)) on the clk_sys root"

# root mux at full strength
# The clk_sys root mux takes 0.55 ns at ss and hands the first inverter a
# 0.32 ns edge, ahead of every clk_sys sink. Once the trees are built a
# stronger cell of the same function takes about 0.2 ns off the rising edge
# at every sink and leaves the builder's balance as it was.
set mux_master [[ord::get_db] findMaster $::env(CLOCK_ROOT_MUX_CELL)]
if {$mux_master eq "NULL"} {
  error "no cell $::env(CLOCK_ROOT_MUX_CELL)"
}
set kept [$root isDoNotTouch]
$root setDoNotTouch 0
if {![$root swapMaster $mux_master]} {
  error "u_clkrst/u_mux_sys/u_cell does not take $::env(CLOCK_ROOT_MUX_CELL)"
}
$root setDoNotTouch $kept
# the wider cell finds its place again in the legalization that follows
$root setPlacementStatus PLACED
puts "clock root: u_clkrst/u_mux_sys/u_cell is now $::env(CLOCK_ROOT_MUX_CELL)"
