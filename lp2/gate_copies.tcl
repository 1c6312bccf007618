# Copies of the bank gates, one for each cluster of their registers
# Behind a gate that clocks a whole bank the tree builder adds two to four
# levels of its own, and it balances every other branch to the latest of them
# (3.86 ns at ss on release 2.1's first placed tree, against 3.40 ns for
# release 2.0). Each gate with more than CLOCK_GATE_LOADS registers is copied
# here, so that every copy drives one nearby cluster at its leaf, and the
# copy stands at the cluster's centre. Copies share the gate's clock, enable
# and test enable nets, so each opens in exactly the cycles the gate did.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_GATE_LOADS)
set span [expr {round($::env(CLOCK_GATE_SPAN) * $micron)}]

# halves along the longer side until each part holds at most the limit
# within the span
proc split_loads {loads limit span} {
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap iterm $loads x $xs y $ys {list $iterm $x $y}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
  return [concat [split_loads $first $limit $span] [split_loads $second $limit $span]]
}

proc centre_of {loads} {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Each cluster gets a copy of the gate, or, where CLOCK_GATE_LEAF_BUFFER
# names a cell, a buffer of that cell behind the one gate, which then stands
# at the centre of its whole bank.
set leaf_master NULL
if {[info exists ::env(CLOCK_GATE_LEAF_BUFFER)] && $::env(CLOCK_GATE_LEAF_BUFFER) ne ""} {
  set leaf_master [[ord::get_db] findMaster $::env(CLOCK_GATE_LEAF_BUFFER)]
  if {$leaf_master eq "NULL"} {
    error "no cell $::env(CLOCK_GATE_LEAF_BUFFER)"
  }
}
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match "*dlclkp*" [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set parts [split_loads $loads $limit $span]
  if {[llength $parts] == 1} {
    continue
  }
  incr gates
  set name [$inst getName]
  if {$leaf_master ne "NULL"} {
    lassign [centre_of $loads] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set index 0
  foreach part $parts {
    lassign [centre_of $part] x y
    if {$leaf_master ne "NULL"} {
      set cell [odb::dbInst_create $block $leaf_master "${name}_leaf$index"]
      [$cell findITerm A] connect $net
      set part_net [odb::dbNet_create $block "[$net getName]_leaf$index"]
      [$cell findITerm X] connect $part_net
    } elseif {$index == 0} {
      set cell $inst
      set part_net $net
    } else {
      set cell [odb::dbInst_create $block [$inst getMaster] "${name}_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set part_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      [$cell findITerm GCLK] connect $part_net
    }
    if {$part_net ne $net} {
      $part_net setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $part_net
      }
      incr copies
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
puts "gate copies: $copies clusters behind $gates gates, at most $limit registers within $::env(CLOCK_GATE_SPAN) um each"

# scan_clk into the modem and clk_cfg trees, through a delay at each of
# their root muxes (lp/scan_delays.tcl)
source lp/scan_delays.tcl
detailed_placement

# trees on the clock roots alone
# Behind a gate the builder starts a tree of its own with a root stage, two
# more levels even for a dozen registers. The gates' nets are leaves instead,
# each gate driving its cluster, and the trees are built from the muxes.
foreach mux {sys tx rx cfg} {
  set root [$block findInst u_clkrst/u_mux_$mux/u_cell]
  if {$root eq "NULL"} {
    error "no clock mux u_clkrst/u_mux_$mux/u_cell"
  }
  lappend ::clock_tree_nets [[[$root findITerm X] getNet] getName]
}
