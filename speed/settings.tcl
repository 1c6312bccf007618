# Release 3.0's layout settings, the 91 MHz grade: release 2.0's (the SRAM
# clock gates at their pins, the small banks' buffers and the clk_sys trunk)
# on top of release 1.0's, and the grade's own.
source lp/settings.tcl

# detailed placement: release 2.0's steps, and a tie cell at each load
set ::env(PRE_DETAIL_PLACE_TCL) speed/detail_place.tcl
set ::env(TIE_SEPARATION) 2
# The grade places its tie cells after repair_design (speed/detail_place.tcl).
unset ::env(TIE_FANOUT_SEPARATION)
