# Damage to the placed database that the floorplan check must report
# expect: macro u_rx/u_pkt_buffer/u_ram_b1_lo/u_macro is R0, not MX
# expect: port s_axis_tdata[0] of packet in is on the east edge
# expect: chain 3 forks or breaks after scan_in (0 next elements)

set block [ord::get_db_block]

# bank 1 lo loses its mirror
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_rx/u_pkt_buffer/u_ram_b1_lo/u_macro"} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    $inst setPlacementStatus FIRM
  }
}

# a packet input moves to the east edge
set die [$block getDieArea]
place_pin -pin_name {s_axis_tdata[0]} -layer met3 \
  -location [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 2000.0}]] -force_to_die_boundary

# chain 3 is cut after its scan input (a kept port buffer is let go of)
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
