# Every output port of the final layout is driven by a net that reaches the
# port alone, so that the port's load never slows an inner path
source flow/settings.tcl
set layout $::env(FLOW_DIR)/final/$::env(DESIGN_NAME).odb
if {![file readable $layout]} {
  error "$layout is missing"
}
read_db $layout
set block [ord::get_db_block]
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set outputs 0
set faults 0
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} {
    continue
  }
  incr outputs
  set net [$term getNet]
  if {$net eq "NULL"} {
    puts "port nets: [$term getName] has no net"
    incr faults
    continue
  }
  set drivers 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$drivers != 1 || [llength $loads] || [llength [$net getBTerms]] != 1} {
    puts "port nets: [$term getName] has $drivers drivers, [llength [$net getBTerms]] ports and inner loads [join $loads { }]"
    incr faults
  }
}
if {$outputs == 0} {
  error "port nets: no output port"
}
if {$faults} {
  error "port nets: $faults of $outputs output ports share their net"
}
puts "port nets: clean, $outputs output ports each driven alone"
