# Slew ECO: a buffer halfway along each net that sign-off's timer reads over
# the slew limit, and the net routed again
source flow/settings.tcl
read_db $::env(SLEW_IN)
source flow/libraries.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SLEW_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "slew eco: no cell $::env(SLEW_BUFFER)"
}

set net_names {}
set channel [open $::env(SLEW_PINS)]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    dict set net_names [lindex $line 0] 1
  }
}
close $channel

global_route -start_incremental

# The router's timer reads these wires' slew well under sign-off's (a 2.7 mm
# net: 0.44 ns against 0.87 ns at ss, run r27), so it leaves them alone. A
# buffer halfway between the driver and the centre of the loads takes the
# loads, which halves the wire that each stage drives.
set buffers {}
set nets {}
foreach net_name [dict keys $net_names] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "slew eco: no net $net_name"
  }
  if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
    error "slew eco: $net_name is a clock or kept net"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    error "slew eco: $net_name has no driver, no loads or a port"
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  set name slew_buffer_[llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set buffer_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  dict set nets $net_name $net
  dict set nets ${name}_net $buffer_net
  puts [format "slew eco: %s takes the %d loads of %s at %.1f %.1f um" $name [llength $loads] $net_name \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}

# Only the new buffers are legalized; every other cell is locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set drc_report $::env(SLEW_DIR)/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
set violations_left 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type: *" $line]} {
      incr violations_left
    }
  }
  close $channel
}
if {$violations_left} {
  error "slew eco: the router left $violations_left violations (see $drc_report)"
}
global_connect
write_db $::env(SLEW_OUT)
puts "slew eco: [llength $buffers] buffers added, [dict size $nets] nets routed, 0 router violations"
