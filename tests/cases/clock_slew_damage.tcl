# Damage to the clk_sys tree that the clock slew check must report
# expect: clk_sys at slow in func: slew

# The clk_sys tree buffer with the most loads, found from the port through
# the root mux and any clock gate, gives way to the weakest clock buffer.
set widest ""
set widest_loads 0
set seen {}
set nets [list [get_nets -of_objects [get_ports clk_sys]]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $seen $cell] || [get_property $cell is_memory] ||
        ([get_property $cell is_sequential] && ![get_property $cell is_clock_gate])} {
      continue
    }
    dict set seen $cell 1
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next eq ""} {
        continue
      }
      lappend nets $next
      set loads [llength [get_pins -of_objects $next -filter "direction == input"]]
      if {[get_property $cell is_buffer] && $loads > $widest_loads} {
        set widest $cell
        set widest_loads $loads
      }
    }
  }
}
if {$widest eq "" || ![replace_cell $widest sky130_fd_sc_hd__clkbuf_1]} {
  error "no clk_sys tree buffer could be swapped"
}
puts "damage: [get_full_name $widest] with $widest_loads loads is now sky130_fd_sc_hd__clkbuf_1"
