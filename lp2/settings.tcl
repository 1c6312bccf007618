# Release 2.1's layout settings: release 2.0's builder tree and SRAM gates,
# with the nets of the output ports kept
source lp/settings.tcl

set ::env(PRE_DETAIL_PLACE_TCL) lp2/detail_place.tcl
