# clk_sys trunk of the 91 MHz grade, laid out ahead of the tree builder
#
# The tree builder alone made a binary tree of seven levels over the die and
# balanced every register to the clock gates' branches, 3.6 ns at ss. Here
# the root mux drives one trunk buffer for each leaf tap, placed beside it,
# and each trunk buffer drives one wire to its tap in the sink cluster. The
# tree builder then completes each tap's cluster (two levels). The bank gates
# hang one stage early on taps of their own, since each gate adds about as
# much as those two levels, and the sixteen SRAM gates stay leaf drivers
# among the registers of their cluster.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

set buffer_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "clock trunk: no cell $::env(CLOCK_TRUNK_BUFFER)"
}
set root_mux [$block findInst $::env(CLOCK_TRUNK_ROOT)]
if {$root_mux eq "NULL"} {
  error "clock trunk: no root mux $::env(CLOCK_TRUNK_ROOT)"
}
set root_net [[$root_mux findITerm X] getNet]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads of the root net
# The clk_cfg divider stays at the root, off the tree. Gates of a register
# bank go on early taps, every other load on a leaf tap.
set sinks {}
set bank_gates {}
set large_gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set name [string map {\\/ /} [$inst getName]]
  if {[string match $::env(CLOCK_TRUNK_KEEP) $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set is_gate [string match "*sdlclkp*" $master]
  set is_sram_gate 0
  foreach pattern $::env(SRAM_GATE_PATTERN) {
    if {[string match $pattern $name]} {
      set is_sram_gate 1
    }
  }
  if {$is_gate && !$is_sram_gate} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] - 1 > $::env(CLOCK_TRUNK_GATE_LOADS)} {
      lappend large_gates $iterm
    } else {
      lappend bank_gates $iterm
    }
  } else {
    lappend sinks $iterm
  }
}

# k-means clusters of load pins, seeded in order of x, so that a run
# repeats exactly
proc clusters {iterms count} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[center [$iterm getInst]]]
  }
  set points [lsort -integer -index 1 $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]]
    lappend centers [lrange $point 1 2]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point iterm x y
      set best 0
      set best_distance Inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set moved 0
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set next [list [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]]
      if {$next ne [lindex $centers $k]} {
        set moved 1
      }
      lset centers $k $next
    }
    if {!$moved} {
      break
    }
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group]} {
      lappend result [list [lindex $centers $k] [lmap point $group {lindex $point 0}]]
    }
  }
  return $result
}

# Bank gates close together share an early tap.
proc gate_groups {iterms reach} {
  set groups {}
  foreach iterm [lsort -command {apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName]}}} $iterms] {
    lassign [center [$iterm getInst]] x y
    set placed 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $reach} {
        lset groups $k 1 [concat [lindex $groups $k 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list $iterm]]
    }
  }
  set result {}
  foreach group $groups {
    set sx 0.0
    set sy 0.0
    foreach iterm [lindex $group 1] {
      lassign [center [$iterm getInst]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set size [llength [lindex $group 1]]
    lappend result [list [list [expr {round($sx / $size)}] [expr {round($sy / $size)}]] [lindex $group 1]]
  }
  return $result
}

# a clock buffer at a place, its output on a new net that takes the loads
proc tap_buffer {name x y input_net loads {master ""}} {
  global block buffer_master
  if {$master eq ""} {
    set master $buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  # Kept cells and nets (the root muxes, the trunk) are let go of only for
  # the moment of the change.
  set kept [list $input_net [$input_net isDoNotTouch]]
  $input_net setDoNotTouch 0
  foreach iterm $loads {
    foreach object [list [$iterm getInst] [$iterm getNet]] {
      lappend kept $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach {object flag} [lreverse $kept] {
    $flag setDoNotTouch $object
  }
  return $net
}

set tap_count [expr {max(1, int(ceil([llength $sinks] / double($::env(CLOCK_TRUNK_TAP_SINKS)))))}]
set leaf_clusters [clusters $sinks $tap_count]
set gate_clusters {}
foreach group [gate_groups $bank_gates [expr {$::env(CLOCK_TRUNK_GATE_REACH) * $micron}]] {
  set gates [lindex $group 1]
  set count [expr {int(ceil([llength $gates] / double($::env(CLOCK_TRUNK_TAP_GATES))))}]
  set gate_clusters [concat $gate_clusters [clusters $gates $count]]
}

# The root mux drives a root buffer beside it and the divider alone. The
# root buffer drives the trunk buffers, one for each tap, in two rows: below
# the clk_cfg region for the taps of the north band, and at the foot of the
# channel through the SRAM row under the root for the taps below that row,
# so that no trunk wire goes round a macro.
lassign [center $root_mux] root_x root_y
set mux_net $root_net
set root_net [tap_buffer clock_root [expr {$root_x + round(5 * $micron)}] [expr {$root_y - round(8 * $micron)}] $mux_net $large_gates]
set_dont_touch [get_cells clock_root]
set step [expr {round($::env(CLOCK_TRUNK_PITCH) * $micron)}]
set north_y [expr {$root_y - round($::env(CLOCK_TRUNK_DROP) * $micron)}]

# the SRAM row under the root and the channel through it nearest the root
set row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] <= $north_y} {
      lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set top [tcl::mathfunc::max {*}[lmap macro $row {lindex $macro 3}]]
set row [lsort -integer -index 0 [lmap macro $row {expr {[lindex $macro 3] == $top ? $macro : [continue]}}]]
set foot_y [expr {[tcl::mathfunc::min {*}[lmap macro $row {lindex $macro 2}]] - round($::env(CLOCK_TRUNK_FOOT) * $micron)}]
set channel_x $root_x
set best Inf
for {set k 1} {$k < [llength $row]} {incr k} {
  set middle [expr {([lindex $row [expr {$k - 1}] 1] + [lindex $row $k 0]) / 2}]
  if {abs($middle - $root_x) < $best} {
    set best [expr {abs($middle - $root_x)}]
    set channel_x $middle
  }
}

set taps [concat [lmap cluster $leaf_clusters {list leaf {*}$cluster}] [lmap cluster $gate_clusters {list early {*}$cluster}]]
set north_count 0
set foot_count 0
foreach tap $taps {
  if {[lindex $tap 1 1] < $foot_y} {
    incr foot_count
  } else {
    incr north_count
  }
}
# A second root buffer drives the channel wire to the foot row alone.
set foot_net [tap_buffer clock_root_foot [expr {$root_x - round(5 * $micron)}] [expr {$root_y - round(8 * $micron)}] $mux_net {}]
set_dont_touch [get_cells clock_root_foot]
set north_x [expr {$root_x - ($north_count - 1) * $step / 2}]
set foot_x [expr {$channel_x - ($foot_count - 1) * $step / 2}]
puts [format "clock trunk: %d taps in the north row, %d at the channel foot at %.0f %.0f um" $north_count $foot_count \
  [expr {$channel_x / double($micron)}] [expr {$foot_y / double($micron)}]]

set ::clock_tree_nets {}
set index 0
foreach tap $taps {
  lassign $tap kind place loads
  lassign $place x y
  if {$y < $foot_y} {
    set trunk_net [tap_buffer clock_trunk_$index $foot_x $foot_y $foot_net {}]
    incr foot_x $step
  } else {
    set trunk_net [tap_buffer clock_trunk_$index $north_x $north_y $root_net {}]
    incr north_x $step
  }
  # An early tap is the trunk buffer's own wire, one stage shorter than a
  # leaf tap, since its gates add a stage of their own.
  if {$kind eq "leaf"} {
    set tap_net [tap_buffer clock_tap_$index $x $y $trunk_net $loads]
    set_dont_touch [get_cells clock_tap_$index]
  } else {
    set tap_net $trunk_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  # The tree builder completes each leaf tap, and each bank behind a gate
  # on an early tap, so that no register clock pin sees a slow edge.
  if {$kind eq "leaf"} {
    lappend ::clock_tree_nets [$tap_net getName]
  } else {
    foreach iterm $loads {
      lappend ::clock_tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
  set_dont_touch [get_cells clock_trunk_$index]
  set_dont_touch [get_nets [$trunk_net getName]]
  puts [format "clock trunk: %s tap %d, %d loads at %.0f %.0f um" $kind $index [llength $loads] \
    [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  incr index
}

set_dont_touch [get_nets [$foot_net getName]]

# A gate in front of a large bank (the counter snapshots) stays on the root
# net, and a buffer beside it drives the bank's tree, which is as deep as a
# leaf tap's with the trunk and the tap in front of it.
foreach iterm $large_gates {
  set gate [$iterm getInst]
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap load [$gated getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
  lassign [center $gate] x y
  set tree_net [tap_buffer clock_bank_$index $x [expr {$y - round(10 * $micron)}] $gated $loads]
  lappend ::clock_tree_nets [$tree_net getName]
  set_dont_touch [get_cells clock_bank_$index]
  puts [format "clock trunk: bank gate %s on the root, %d loads" [$gate getName] [llength $loads]]
  incr index
}

# scan_clk enters on the east edge and reaches the four root muxes through
# one buffer beside its pin.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set scan_loads [lmap load [$scan_net getITerms] {expr {[$load isOutputSignal] ? [continue] : $load}}]
set pin_box [$scan_port getBBox]
set core [$block getCoreArea]
set scan_x [expr {min([$pin_box xMin], [$core xMax]) - round(20 * $micron)}]
set scan_y [expr {max(min([$pin_box yMin], [$core yMax] - round(5 * $micron)), [$core yMin])}]
tap_buffer clock_scan_trunk $scan_x $scan_y $scan_net $scan_loads
set_dont_touch [get_cells clock_scan_trunk]

# The modem and clk_cfg muxes take scan_clk through a delay of their own
# (lp/scan_delays.tcl), which is legalized with the trunk at the end of the
# tree step.
source lp/scan_delays.tcl

# The other clocks keep the tree builder's trees.
foreach root $::env(CLOCK_TRUNK_OTHER_ROOTS) {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "clock trunk: no root $root"
  }
  lappend ::clock_tree_nets [[[$inst findITerm X] getNet] getName]
}
puts "clock trunk: [llength $leaf_clusters] leaf taps, [llength $gate_clusters] early taps, [llength $::clock_tree_nets] nets for the tree builder"
