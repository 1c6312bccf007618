# Detailed placement of release 2.1, ahead of legalization
source lp/sram_gates.tcl

# output port nets
# A timing repair behind the tree once moved a gate input onto the
# cfg_awready port net, past its port buffer. The hand-off model times every
# input with the outputs loaded at about 0.2 pF, so it then read cfg_awvalid
# 65 ps late at ss (release 3.0, run r20). Each net that drives an output port
# is therefore kept as placement left it, the port buffer and the port alone.
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$term getIoType] ne "OUTPUT"} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "output port nets kept: $kept"
