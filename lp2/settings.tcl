# Release 2.1's layout settings: release 2.0's SRAM gates, with its own clock
# tree steps and the nets of the output ports kept
source lp/settings.tcl

set ::env(PRE_DETAIL_PLACE_TCL) lp2/detail_place.tcl

# clock tree
# The bank gates are copied to their register clusters ahead of the tree
# builder, which then builds trees on the clock roots alone (doc/plan.rst,
# release 2.1).
set ::env(PRE_CTS_TCL) lp2/gate_copies.tcl
set ::env(CLOCK_GATE_LOADS) 10
set ::env(CLOCK_GATE_SPAN) 40
set ::env(POST_CTS_TCL) lp2/clock_divider.tcl
set ::env(CLOCK_DIVIDER_TAP) sky130_fd_sc_hd__clkbuf_4
set ::env(CLOCK_ROOT_MUX_CELL) sky130_fd_sc_hd__mux2_8

# repair
# Every repair behind the tree and on the global routes times both modes at
# both corners, so that hold cells for mode shift stay out of the paths that
# mode func needs.
set ::env(REPAIR_SCENES) 1

# ECO
# On the run r25 layout the ECO's extraction read hold at the fast corner
# 60 ps above sign-off's, at the clk_cfg divider's scan output into a transmit
# buffer entry, so this stage keeps twice the margin of the trees' repair.
set ::env(ECO_HOLD_MARGIN) 0.1
