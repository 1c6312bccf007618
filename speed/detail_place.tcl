# Detailed placement of the 91 MHz grade, ahead of legalization: release
# 2.0's, then the grade's own steps
source lp/detail_place.tcl

# tie cells at their loads
# Synthesis ties the D inputs of the nineteen reset synchronizers to one
# tie-high cell, whose net then spans the die. Sign-off read 1.045 ns of slew
# at their far ends (the first routed layout of the grade), which the flow's
# own slew count passes over because the net is constant.
repair_tie_fanout -separation $::env(TIE_SEPARATION)

# port buffers at their size
# Repairs behind the tree shrank the buffer of cfg_awvalid to clkbuf_1, whose
# delay follows the input's slew so closely that the port's hand-off model
# was 74 ps off at ss (make check-handoff allows 20 ps). The buffers that
# placement put at the ports are therefore kept as they are.
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "*__buf_*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "port buffers kept: $kept"
