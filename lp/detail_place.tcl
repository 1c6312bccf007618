# Detailed placement of release 2.0, ahead of legalization
source lp/sram_gates.tcl

# small gated banks
# Placement may leave a clock gate far from a small bank that it clocks with
# no tree of its own, such as a PROFILE entry's gate 250 um from its eight
# registers and a lockup latch, and the clock slew there then exceeds 150 ps
# at tt. Moving such a gate to its bank shortens the clk_cfg tree and breaks
# the scan port skew in mode shift, so a clock buffer at the centre of the
# bank drives it instead, where its registers lie within GATE_BANK_SPAN of
# each other and their centre more than GATE_BANK_REACH from the gate.
set micron [$block getDbUnitsPerMicron]
set bank_span [expr {round($::env(GATE_BANK_SPAN) * $micron)}]
set bank_reach [expr {round($::env(GATE_BANK_REACH) * $micron)}]
set bank_master [[ord::get_db] findMaster $::env(GATE_BANK_BUFFER)]
set buffered 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    lappend loads $iterm
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$load findITerm Q] eq "NULL"} {
      continue
    }
    set box [$load getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  if {[tcl::mathfunc::max {*}$xs] - $x_low > $bank_span || [tcl::mathfunc::max {*}$ys] - $y_low > $bank_span} {
    continue
  }
  set x [expr {($x_low + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {($y_low + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) <= $bank_reach} {
    continue
  }
  set name [string map {\\ {} / _ [ _ ] _ . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $bank_master ${name}_bank]
  set bank_net [odb::dbNet_create $block ${name}_bank_net]
  $bank_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $bank_net
  }
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $bank_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "small gated banks: $buffered banks driven by a buffer at their centre"
