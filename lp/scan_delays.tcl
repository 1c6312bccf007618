# scan_clk into the modem and clk_cfg trees
# In mode shift every register takes scan_clk through its clock's root mux.
# The clk_sys registers sit behind the trunk or the bank gates, while the
# registers of clk_cfg, clk_tx and clk_rx sit behind short trees, so without
# a delay these reach scan_clk well ahead of the mean of all registers at ss,
# where the limit is 1.2 ns. A delay cell in front of the scan input of each
# mux in SCAN_DELAY_MUXES moves its registers later in that mode alone; mode
# func holds scan_clk off and never sees the cell.
set delay_master [[ord::get_db] findMaster $::env(SCAN_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "scan delays: no cell $::env(SCAN_DELAY_CELL)"
}
foreach root $::env(SCAN_DELAY_MUXES) {
  # the mux is dont_touch, so the cell goes in by hand and the mux is let go
  # of while its input moves
  set mux [$block findInst u_clkrst/u_mux_$root/u_cell]
  if {$mux eq "NULL"} {
    error "scan delays: no clock mux u_clkrst/u_mux_$root/u_cell"
  }
  set scan_input [$mux findITerm A1]
  set scan_net [$scan_input getNet]
  set delay [odb::dbInst_create $block $delay_master scan_delay_$root]
  set delay_net [odb::dbNet_create $block scan_delay_${root}_net]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $scan_net
  [$delay findITerm X] connect $delay_net
  $mux setDoNotTouch 0
  $scan_input disconnect
  $scan_input connect $delay_net
  $mux setDoNotTouch 1
  $delay setLocation [[$mux getBBox] xMin] [[$mux getBBox] yMin]
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  puts "scan_clk reaches u_clkrst/u_mux_$root through scan_delay_$root ($::env(SCAN_DELAY_CELL))"
}
