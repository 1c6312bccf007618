# Release 3.0's layout settings, the 91 MHz grade: release 2.0's (the SRAM
# clock gates at their pins) on top of release 1.0's, and the grade's own.
source lp/settings.tcl
