# Picture of a layout, from its DEF
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# cells and macros over the straps, without rails and tracks; a routed
# layout shows its signal wires too
set layers {met4 met5}
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  set layers {met1 met2 met3 met4}
}
set options {}
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
set resolution 2.0
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Layers/* false} \
  {*}$options \
  -display_option {Tracks/* false} \
  -display_option {Instances/* true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
