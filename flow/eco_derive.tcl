# Functional ECO on a routed layout, from the change that flow/eco_derive.py
# derived from the base and new synthesized netlists
source flow/settings.tcl
read_db $::env(ECO_DERIVE_IN)

# the base's netlist, which the derivation reads beside the synthesized
# ones, and the names of its clock nets, which it leaves alone
if {[info exists ::env(ECO_DERIVE_NETLIST)]} {
  write_verilog $::env(ECO_DERIVE_NETLIST)
  set channel [open [file rootname $::env(ECO_DERIVE_NETLIST)].clocks w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $channel [$net getName]
    }
  }
  close $channel
  exit
}

source flow/libraries.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
set block [ord::get_db_block]

# The router's Tcl has no JSON reader: the Tcl copy of the change sets $change.
source [file rootname $::env(ECO_DERIVE_CHANGE)].tcl

proc fail {message} {
  error "eco derive: $message"
}
proc found {kind name} {
  set block [ord::get_db_block]
  set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name in the layout"
  }
  set object
}
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The loads of a flop's output that belong to its scan chain: the next scan
# input, a lockup latch, or the buffer in front of a scan output. A repair
# buffer that drives nothing but such pins is looked through, and its output
# net is left to the sweep.
proc scan_loads {net} {
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    set out [output_net $inst]
    if {$pin eq "SCD" || ([string match *__dlxt* [[$inst getMaster] getName]] && $pin eq "D")
        || ($out ne "NULL" && [llength [lsearch -all -glob [lmap bterm [$out getBTerms] { $bterm getName }] scan_out*]])} {
      lappend found $term
    } elseif {$pin eq "A" && $out ne "NULL" && ![$out getBTermCount]
              && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]} {
      set beyond [scan_loads $out]
      if {[llength $beyond] && [llength $beyond] == [llength [$out getITerms]] - 1} {
        lappend found {*}$beyond
        lappend ::chain_buffer_nets [$out getName]
      }
    }
  }
  return $found
}
set ::chain_buffer_nets {}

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

global_route -start_incremental

# new nets and cells
foreach name [dict get $change nets] {
  if {[odb::dbNet_create $block $name] eq "NULL"} {
    fail "net $name exists"
  }
}
set added {}
proc add_cell {master_name name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    fail "instance $name exists"
  }
  dict for {pin net} $pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $term connect [found net $net]
  }
  set inst
}
foreach cell [dict get $change cells] {
  lappend added [add_cell [dict get $cell master] [dict get $cell name] [dict get $cell pins]]
}

# Each register becomes the scan twin that the layout uses for its flop type.
set registers {}
foreach register [dict get $change registers] {
  regsub {__} [dict get $register master] {__s} twin
  set inst [add_cell $twin [dict get $register name] [dict get $register pins]]
  lappend added $inst
  lappend registers $inst [dict get $register peers]
}

# reconnected pins
set reconnected {}
foreach move [dict get $change reconnect] {
  set term [[found inst [dict get $move instance]] findITerm [dict get $move pin]]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne [dict get $move from]} {
    fail "[dict get $move instance]/[dict get $move pin] is not on [dict get $move from]"
  }
  $term disconnect
  $term connect [found net [dict get $move to]]
  lappend reconnected "[dict get $move instance]/[dict get $move pin]"
}

# A first place for each new cell, in the middle of the pins that it meets
# on nets of a few pins; clock, scan enable and reset trees are too wide to
# say anything.
set places {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set points {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30} continue
      # a tie cell says nothing of where the logic is
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places $neighbour]} {
          lappend points [dict get $places $neighbour]
        } elseif {$neighbour ni $added} {
          lappend points [center $neighbour]
        }
      }
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set places $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places $inst]} {
    fail "[$inst getName] meets no placed cell"
  }
}

# Removed flops leave their chains bridged: the next scan element takes
# the removed flop's own scan input. As in flow/scan_stitch.tcl, a
# synchronizer's first stage may then stand before another flop only.
proc first_stage {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"
         && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    set driver [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  }
  if {$driver eq "NULL"} {
    return ""
  }
  set name [string map {\\ {}} [[$driver getInst] getName]]
  expr {[string match */stage1_q* $name] || [string match {*/chain_q\[0\]*} $name] ? [[$driver getInst] getName] : ""}
}
set ::sync_ends {}
set removed {}
set bridged {}
set sweep {}
set removed_outputs {}
foreach name [dict get $change removed] {
  set inst [found inst $name]
  set output [[$inst findITerm Q] getNet]
  set chain [[$inst findITerm SCD] getNet]
  foreach term [scan_loads $output] {
    if {[[$term getMTerm] getName] ne "SCD" && [first_stage $chain] ne ""} {
      lappend ::sync_ends [first_stage $chain]
    }
    $term disconnect
    $term connect $chain
    lappend bridged "[[$term getInst] getName]/[[$term getMTerm] getName] around $name to [$chain getName]"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [[$term getMTerm] getName] ni {CLK SCD} && [$term isInputSignal]} {
      lappend sweep [$net getName]
    }
  }
  lappend removed_outputs $name [$output getName]
  lappend sweep {*}$::chain_buffer_nets
  set ::chain_buffer_nets {}
  odb::dbInst_destroy $inst
  lappend removed $name
}

# Each new flop takes the clock leaf and scan enable of the nearest kept flop
# on its clock, and follows it in its scan chain, once the removed flops have
# left theirs. A synchronizer's first stage follows only a flop whose next
# scan element is another flop.
set stitched {}
foreach {inst peers} $registers {
  lassign [dict get $places $inst] x y
  set nearest ""
  set plain [string map {\\ {}} [$inst getName]]
  set first [expr {[string match */stage1_q* $plain] || [string match {*/chain_q\[0\]*} $plain]}]
  foreach name $peers {
    if {$name in $removed} continue
    if {!$first && $name in $::sync_ends} {
      set nearest [found inst $name]
      set ::sync_ends [lsearch -all -inline -not -exact $::sync_ends $name]
      break
    }
    if {$first && [llength [lmap term [scan_loads [[[found inst $name] findITerm Q] getNet]] {
          if {[[$term getMTerm] getName] eq "SCD"} continue
          set term
        }]]} {
      set ::chain_buffer_nets {}
      continue
    }
    lassign [center [found inst $name]] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest [found inst $name]
      set best $distance
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  set loads [scan_loads [[$nearest findITerm Q] getNet]]
  set ::chain_buffer_nets {}
  if {![llength $loads]} {
    fail "[$nearest getName] has no next scan element to stitch [$inst getName] before"
  }
  # behind any buffer that the nearest flop drives its chain through
  set chain [[lindex $loads 0] getNet]
  foreach term $loads {
    $term disconnect
    $term connect [[$inst findITerm Q] getNet]
  }
  [$inst findITerm SCD] connect $chain
  lappend stitched "[$inst getName] after [$nearest getName] on [[[$nearest findITerm CLK] getNet] getName]"
}
if {[llength $::sync_ends]} {
  fail "the removed flops leave the synchronizer stage [lindex $::sync_ends 0] before a lockup latch or a chain's end, and no new flop of its clock follows it"
}

# Sweep: a cell whose outputs reach no pin is removed, with the antenna
# diodes on its nets, and so on back through its inputs. Clock tree cells,
# ties, taps, fill, macros and sequential cells stay.
proc dead {net} {
  if {[$net getBTermCount]} {
    return 0
  }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && ![string match *__diode_* [[[$term getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]
      || [regexp {__(conb|tapvpwrvgnd|fill|decap|sdlclkp|dlclkp)_} [$master getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ([[$term getNet] getSigType] eq "CLOCK" || ![dead [$term getNet]])} {
      return 0
    }
  }
  return 1
}
foreach move [dict get $change reconnect] {
  lappend sweep [dict get $move from]
}
set swept {}
while {[llength $sweep]} {
  set net [$block findNet [lindex $sweep end]]
  set sweep [lrange $sweep 0 end-1]
  if {$net eq "NULL" || ![dead $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![sweepable [$driver getInst]]} continue
  set inst [$driver getInst]
  set outputs {}
  foreach term [$inst getITerms] {
    set other [$term getNet]
    if {$other eq "NULL"} continue
    if {[$term isOutputSignal]} {
      lappend outputs $other
      foreach load [$other getITerms] {
        if {[$load getInst] ne $inst} {
          lappend swept [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
    } elseif {[$term isInputSignal]} {
      lappend sweep [$other getName]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
}
foreach {name output} $removed_outputs {
  set net [$block findNet $output]
  if {[$net getITermCount] || [$net getBTermCount]} {
    fail "removed register $name still drives [lindex [net_pins $net] 0]"
  }
  odb::dbNet_destroy $net
}
if {[lsort $swept] ne [lsort [dict get $change swept]]} {
  foreach name $swept {
    if {$name ni [dict get $change swept]} {
      puts "eco derive: swept $name, which the derivation kept"
    }
  }
  foreach name [dict get $change swept] {
    if {$name ni $swept} {
      puts "eco derive: kept $name, which the derivation swept"
    }
  }
  fail "swept [llength $swept] cells where the derivation expected [llength [dict get $change swept]]"
}

# A clock tree buffer whose sinks were all removed goes too, and so on up
# the tree, because an output net with no load cannot be routed.
set clock_removed {}
set emptied [lmap net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getBTermCount] || [llength [net_pins $net]] != 1} continue
  set net
}]
while {[llength $emptied]} {
  set net [lindex $emptied end]
  set emptied [lrange $emptied 0 end-1]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv)_\d+$} [[$inst getMaster] getName]]} {
    fail "clock net [$net getName] has no load, and its driver [$inst getName] is no clock buffer"
  }
  set input [[$inst findITerm A] getNet]
  lappend clock_removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL" && ![$input getBTermCount] && [llength [net_pins $input]] == 1} {
    lappend emptied $input
  }
}

# The new cells are legalized beside their places; every other cell is
# locked meanwhile.
foreach inst $added {
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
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
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco derive: added %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach line [concat $reconnected $stitched $bridged] {
  puts "eco derive: reconnected $line"
}
foreach name [concat $removed $swept] {
  puts "eco derive: removed $name"
}
foreach name $clock_removed {
  puts "eco derive: removed clock buffer $name"
}
foreach name [lsort [dict keys $touched]] {
  puts "eco derive: net $name, [llength [net_pins [dict get $touched $name]]] pins, routed again"
}
puts "eco derive: [llength $added] cells added, [expr {[llength $removed] + [llength $swept] + [llength $clock_removed]}] removed\
 ([llength $removed] registers, [llength $clock_removed] clock buffers), [llength $reconnected] pins reconnected, [llength $stitched] flops stitched\
 and [llength $bridged] chains bridged,\
 [dict size $touched] nets routed again, [llength $moved] other cells moved"
if {[llength $moved]} {
  fail "[llength $moved] cells of the base moved, the first [lindex $moved 0]"
}

# routing of the touched nets only
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(ECO_DERIVE_DIR)/route_drc.rpt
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
puts "eco derive: $violations router violations"
if {$violations} {
  fail "the router left $violations violations (see $drc_report)"
}
set unrouted [lmap net [dict values $touched] { if {[$net getWire] ne "NULL"} continue; $net getName }]
if {[llength $unrouted]} {
  fail "[llength $unrouted] touched nets have no wires, the first [lindex $unrouted 0]"
}
global_connect
write_db $::env(ECO_DERIVE_OUT)
puts "eco derive: written to $::env(ECO_DERIVE_OUT)"
