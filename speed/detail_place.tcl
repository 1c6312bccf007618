# Detailed placement of the 91 MHz grade, ahead of legalization
source lp/sram_gates.tcl

# tie cells at their loads
# Synthesis ties the D inputs of the nineteen reset synchronizers to one
# tie-high cell, whose net then spans the die. Sign-off read 1.045 ns of slew
# at their far ends (the first routed layout of the grade), which the flow's
# own slew count passes over because the net is constant.
repair_tie_fanout -separation $::env(TIE_SEPARATION)
