# Damage to the final layout that the utilization check must report
# expect: 7 SRAMs, not 8
# expect: utilization is

# packet bank 1 loses its high SRAM
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_rx/u_pkt_buffer/u_ram_b1_hi/u_macro"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {!$removed} {
  error "no SRAM u_rx/u_pkt_buffer/u_ram_b1_hi/u_macro to remove"
}
