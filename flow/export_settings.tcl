# Prints the flow settings as shell assignments, for the steps outside the router
source flow/settings.tcl
foreach name {DESIGN_NAME TECH_LEF SC_LEF SRAM_LEF SC_GDS SRAM_GDS KLAYOUT_TECH} {
  puts "export $name='$::env($name)'"
}
