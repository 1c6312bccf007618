# Functional ECO of release 1.1 on release 1.0's routed layout
#
# The RTL change in frm_rx_port (release 1.1): a register start_q follows
# whether the next word starts a codeword, cleared by rst_rx_n alone, and the
# port takes words only from a codeword that it has seen start:
#
#   start_q    <= mrx_valid ? mrx_last : start_q   (reset by rx_port_rst_n)
#   word_valid  = mrx_valid & (open_q | start_q)   (every other use of mrx_valid)
#
# In the layout that is one scan flop with asynchronous reset and a mux for
# its enable beside open_q, on open_q's clock leaf, scan enable and reset
# source, stitched into the chain after open_q, and one o21a beside the old
# loads of the buffered mrx_valid, which move to its output. Nothing else is
# placed again, and only the nets whose pins change are routed again.
source flow/settings.tcl
source eco/rx_start/settings.tcl
read_db $::env(ECO_FUNCTION_IN)
source flow/libraries.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)

proc fail {message} {
  error "eco function: $message"
}
proc one {what items} {
  if {[llength $items] != 1} {
    fail "[llength $items] candidates for $what"
  }
  lindex $items 0
}
proc instance {pattern} {
  set block [ord::get_db_block]
  one "instance $pattern" [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
}
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  $term getNet
}
proc driver {net} {
  one "the driver of [$net getName]" [lmap term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set term
  }]
}
proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]
}
# the net that an input port reaches through its input buffer
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  set term [one "the input buffer of $port" [[$bterm getNet] getITerms]]
  set inst [$term getInst]
  if {![is_buffer $inst]} {
    fail "$port reaches [[$inst getMaster] getName], not an input buffer"
  }
  pin_net $inst X
}
# the first net behind a chain of buffers
proc source_net {net} {
  while 1 {
    set inst [[driver $net] getInst]
    if {![is_buffer $inst]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}
proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}

# the base before the change
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
set before_die [rect [$block getDieArea]]
set before_core [rect [$block getCoreArea]]
set before_pins [lmap bterm [$block getBTerms] {
  list [$bterm getName] [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
}]

# the nets that the change reads
set open_q [instance $::env(ECO_OPEN_Q)]
set valid [port_net mrx_valid]
set last [port_net mrx_last]
set open [pin_net $open_q Q]
set clock [pin_net $open_q CLK]
set scan_enable [pin_net $open_q SCE]
set start_reset [source_net [pin_net [instance $::env(ECO_RX_MONITOR)] RESET_B]]
set valid_loads [lmap term [$valid getITerms] { if {[$term isOutputSignal]} continue; set term }]
set scan_next [one "the scan element after [$open_q getName]" [lmap term [$open getITerms] {
  set pin [[$term getMTerm] getName]
  if {$pin ne "SCD" && !([string match sky130_fd_sc_hd__dlxt* [[[$term getInst] getMaster] getName]] && $pin eq "D")} continue
  set term
}]]
puts "eco function: mrx_valid on [$valid getName] ([llength $valid_loads] loads), mrx_last on [$last getName]"
puts "eco function: open_q [$open_q getName] on clock [$clock getName], scan enable [$scan_enable getName], scan next [[$scan_next getInst] getName]/[[$scan_next getMTerm] getName]"
puts "eco function: rx_port_rst_n on [$start_reset getName], driven by [[[driver $start_reset] getInst] getName]"

global_route -start_incremental

# new cells and nets
proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  set master
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  set net
}
proc new_cell {master_name name x y pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  if {$inst eq "NULL"} {
    fail "instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $term connect $net
  }
  set inst
}

set start [new_net {u_rx\/u_rx_port\/start_q}]
set start_next [new_net {u_rx\/u_rx_port\/start_next}]
set word_valid [new_net {u_rx\/u_rx_port\/word_valid}]
lassign [$open_q getLocation] flop_x flop_y
set load_x 0
set load_y 0
foreach term $valid_loads {
  lassign [[$term getInst] getLocation] x y
  incr load_x $x
  incr load_y $y
}
set load_x [expr {$load_x / [llength $valid_loads]}]
set load_y [expr {$load_y / [llength $valid_loads]}]

$scan_next disconnect
$scan_next connect $start
set new_cells [list \
  [new_cell $::env(ECO_FLOP_CELL) {u_rx\/u_rx_port\/start_q$_DFFE_PP0P_} $flop_x $flop_y [dict create \
    CLK $clock D $start_next Q $start RESET_B $start_reset SCD $open SCE $scan_enable]] \
  [new_cell $::env(ECO_MUX_CELL) {u_rx\/u_rx_port\/eco_start_mux} $flop_x $flop_y [dict create \
    A0 $start A1 $last S $valid X $start_next]] \
  [new_cell $::env(ECO_GATE_CELL) {u_rx\/u_rx_port\/eco_word_valid} $load_x $load_y [dict create \
    A1 $open A2 $start B1 $valid X $word_valid]]]
foreach term $valid_loads {
  $term disconnect
  $term connect $word_valid
}

# The new cells are legalized beside their places; every other cell is
# locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the change against the base
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    lappend added $name
  } elseif {[dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $before_cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]
set touched {}
set new_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $before_nets $name]} {
    lappend new_nets $name
    dict set touched $name $net
  } elseif {[dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set removed_nets [lmap name [dict keys $before_nets] { if {[$block findNet $name] ne "NULL"} continue; set name }]
set reconnected {}
foreach term [concat $valid_loads [list $scan_next]] {
  lappend reconnected "[[$term getInst] getName]/[[$term getMTerm] getName] to [[$term getNet] getName]"
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts [format "eco function: added %s %s at (%.2f, %.2f) %s" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
foreach item $reconnected {
  puts "eco function: reconnected $item"
}
foreach name [lsort [dict keys $touched]] {
  puts "eco function: net $name, [llength [net_pins [dict get $touched $name]]] pins, routed again"
}
set clock_sinks_before [llength [dict get $before_nets [$clock getName]]]
set clock_sinks_after [llength [net_pins $clock]]
set after_die [rect [$block getDieArea]]
set after_core [rect [$block getCoreArea]]
set after_pins [lmap bterm [$block getBTerms] {
  list [$bterm getName] [lmap pin [$bterm getBPins] { lmap box [$pin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
}]
set faults {}
if {[llength $removed] || [llength $removed_nets]} {
  lappend faults "[llength $removed] instances and [llength $removed_nets] nets removed"
}
if {[llength $moved]} {
  lappend faults "[llength $moved] base instances moved, the first [lindex $moved 0]"
}
if {$before_die ne $after_die || $before_core ne $after_core} {
  lappend faults "die or core changed"
}
if {$before_pins ne $after_pins} {
  lappend faults "pins changed"
}
if {$clock_sinks_after != $clock_sinks_before + 1} {
  lappend faults "clock net [$clock getName] went from $clock_sinks_before to $clock_sinks_after pins"
}
puts "eco function: [llength $added] instances added, [llength $removed] removed, [llength $moved] base instances moved;\
 [llength $new_nets] nets added, [llength $removed_nets] removed, [llength $reconnected] pins reconnected,\
 [dict size $touched] nets routed again; clock [$clock getName] $clock_sinks_before -> $clock_sinks_after pins;\
 die, core and pins [expr {[llength $faults] ? "see faults" : "unchanged"}]"
foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults]} {
  fail "[llength $faults] faults"
}

# routing of the touched nets only
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(ECO_FUNCTION_DIR)/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type: *" $line]} {
      incr violations
    } elseif {$line ne "" && ![regexp {^\s+(srcs: |bbox = )} $line]} {
      fail "$drc_report: line not understood: $line"
    }
  }
  close $channel
}
if {$violations} {
  fail "the router left $violations violations (see $drc_report)"
}
set unrouted [lmap net [dict values $touched] { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {[llength $unrouted]} {
  fail "[llength $unrouted] touched nets have no wires, the first [lindex $unrouted 0]"
}
global_connect
write_db $::env(ECO_FUNCTION_OUT)
puts "eco function: [dict size $touched] nets routed, 0 router violations, written to $::env(ECO_FUNCTION_OUT)"
