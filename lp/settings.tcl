# Release 2.0's layout settings, on top of release 1.0's (flow/settings.tcl)

# Each SRAM clock gate stands just outside its macro at the clock pin that it
# drives alone: clk0 on the macro's west edge, clk1 on its top edge near the
# east corner (bottom edge where the macro is flipped). The gate is moved
# there ahead of legalization, which puts it on the nearest free site.
set ::env(PRE_DETAIL_PLACE_TCL) lp/detail_place.tcl
set ::env(SRAM_GATE_PATTERN) {*/u_write_gate/u_cell */u_read_gate/u_cell}
set ::env(SRAM_GATE_OFFSET) 2.0
set ::env(SRAM_GATE_CELL) sky130_fd_sc_hd__sdlclkp_4
set ::env(SRAM_GATE_DISTANCE) 25.0

# A small gated bank far from its gate gets a clock buffer at its centre
# (lp/detail_place.tcl). Placement spreads a PROFILE entry's eight registers
# over up to 134 um in one column, with the gate at one end.
set ::env(GATE_BANK_SPAN) 150.0
set ::env(GATE_BANK_REACH) 50.0
set ::env(GATE_BANK_BUFFER) sky130_fd_sc_hd__clkbuf_16

# Tie cells stand beside their loads (flow/detail_place.tcl).
set ::env(TIE_FANOUT_SEPARATION) 5.0

# clock tree
# The clk_sys trunk is laid out ahead of the tree builder (doc/plan.rst,
# clock trunk): a trunk buffer at the root for each tap, a leaf tap for about
# 240 sinks, and early taps for the bank gates within 300 um of each other.
set ::env(PRE_CTS_TCL) speed/clock_trunk.tcl
set ::env(CLOCK_TRUNK_ROOT) u_clkrst/u_mux_sys/u_cell
set ::env(CLOCK_TRUNK_KEEP) u_clkrst/divider_q*
set ::env(CLOCK_TRUNK_BUFFER) sky130_fd_sc_hd__clkbuf_16
set ::env(CLOCK_TRUNK_TAP_SINKS) 240
set ::env(CLOCK_TRUNK_GATE_REACH) 300
set ::env(CLOCK_TRUNK_GATE_LOADS) 64
set ::env(CLOCK_TRUNK_TAP_GATES) 16
set ::env(CLOCK_TRUNK_PITCH) 8
set ::env(CLOCK_TRUNK_DROP) 240
set ::env(CLOCK_TRUNK_FOOT) 15
set ::env(CLOCK_TRUNK_OTHER_ROOTS) {u_clkrst/u_mux_tx/u_cell u_clkrst/u_mux_rx/u_cell u_clkrst/u_mux_cfg/u_cell}
# scan_clk reaches the clk_cfg, clk_tx and clk_rx muxes through a delay each
# (lp/scan_delays.tcl), which evens out the registers' arrivals in mode shift.
set ::env(SCAN_DELAY_CELL) sky130_fd_sc_hd__clkdlybuf4s50_1
set ::env(SCAN_DELAY_MUXES) {cfg tx rx}
set ::env(POST_CTS_TCL) speed/clock_balance.tcl
set ::env(CLOCK_BALANCE_STEP) 6
set ::env(CLOCK_BALANCE_CELL) sky130_fd_sc_hd__clkbuf_2
set ::env(CLOCK_BALANCE_WINDOW) 0.13
set ::env(CLOCK_BALANCE_ROUNDS) 6

# slew round after the ECO (lp/level.mk)
set ::env(SLEW_BUFFER) sky130_fd_sc_hd__buf_8
