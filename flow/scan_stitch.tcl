# Scan chains by location, with lockup latches between clock trees
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/5_place.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# The clock tree of a flop is the root mux, port or divider that its clock
# comes from, found back through clock gates, buffers and inverters.
proc clock_tree {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      error "scan: [plain_name [$iterm getInst]] has an open clock pin"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      error "scan: the clock of [plain_name [$iterm getInst]] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match */u_mux_*/u_cell [plain_name $inst]]} {
      return [plain_name $inst]
    } elseif {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dly)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm Q] ne "NULL"} {
      return [plain_name $inst]
    } else {
      error "scan: cannot trace the clock of [plain_name [$iterm getInst]] through $master"
    }
  }
  error "scan: the clock of [plain_name [$iterm getInst]] is too deep"
}

# scan flops with their tree, edge and place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    set edge rise
    set clock [$inst findITerm CLK]
  } else {
    set edge fall
    set clock [$inst findITerm CLK_N]
  }
  set box [$inst getBBox]
  lappend flops [dict create inst $inst tree "[clock_tree $clock] $edge" \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    first [expr {[string match */stage1_q* [plain_name $inst]] || [string match */chain_q\\\[0\\\]* [plain_name $inst]]}]]
}
if {![llength $flops]} {
  error "scan: no scan flops"
}

# order
# Trees follow each other in SCAN_TREE_ORDER, so that the tree changes only
# a few times over all chains. In func each lockup latch is a path from one
# clock to another, so the order steps only between clocks that the func
# constraints time together or bound (clk_tx to clk_sys to clk_cfg to
# clk_rx). Within a tree the flops run along horizontal strips, west to east
# and back, so that neighbours in a chain are neighbours on the die.
set strip $::env(SCAN_STRIP_HEIGHT)
set trees {}
foreach flop $flops {
  dict lappend trees [dict get $flop tree] $flop
}
set ranked {}
foreach tree [dict keys $trees] {
  lassign $tree root edge
  set rank [lsearch -exact $::env(SCAN_TREE_ORDER) [file dirname $root]]
  if {$rank < 0} {
    error "scan: the clock tree of $root is not in SCAN_TREE_ORDER"
  }
  lappend ranked [list $tree $rank [expr {$edge eq "rise" ? 0 : 1}]]
}
set order {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
  set keyed {}
  foreach flop [dict get $trees [lindex $entry 0]] {
    set row [expr {int([dict get $flop y] / $strip)}]
    set along [expr {$row % 2 ? -[dict get $flop x] : [dict get $flop x]}]
    lappend keyed [list $row $along $flop]
  }
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
}

# chains of equal length
set chain_count $::env(SCAN_CHAINS)
set total [llength $order]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $order $first $last]
}

# A synchronizer's first stage must feed only its second stage and the next
# flop of the chain, so it never ends a chain or stands before a lockup
# latch. It changes places with the nearest earlier flop of its tree that
# is free to.
set settled {}
foreach chain $chains {
  for {set position 0} {$position < [llength $chain]} {incr position} {
    set flop [lindex $chain $position]
    set next [lindex $chain [expr {$position + 1}]]
    if {![dict get $flop first]} {
      continue
    }
    if {$next ne "" && [dict get $next tree] eq [dict get $flop tree]} {
      continue
    }
    set other [expr {$position - 1}]
    while {$other >= 0 && [dict get [lindex $chain $other] tree] eq [dict get $flop tree] &&
           [dict get [lindex $chain $other] first]} {
      incr other -1
    }
    if {$other < 0 || [dict get [lindex $chain $other] tree] ne [dict get $flop tree]} {
      error "scan: no place for the first stage [plain_name [dict get $flop inst]]"
    }
    set swap [lindex $chain $other]
    lset chain $other $flop
    lset chain $position $swap
  }
  lappend settled $chain
}
set chains $settled

# stitching
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst flop} {
  set box [[dict get $flop inst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

set lockup_after_rise [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set lockup_after_fall [$db findMaster $::env(SCAN_LOCKUP_CELL_FALLING)]
set out_buffer [$db findMaster $::env(SCAN_OUT_BUFFER)]
set lockups 0
set chain_index 0
foreach chain $chains {
  set scan_in [$block findBTerm scan_in\[$chain_index\]]
  set scan_out [$block findBTerm scan_out\[$chain_index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: the design has no port scan_in\[$chain_index\] or scan_out\[$chain_index\]"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in\[$chain_index\]]
    $scan_in connect $port_net
  }

  # Each chain input meets a buffer of its own, like every other input.
  set in_buffer [odb::dbInst_create $block $out_buffer scan_in_buffer_$chain_index]
  [$in_buffer findITerm A] connect $port_net
  set feed [odb::dbNet_create $block scan_in_buffered_$chain_index]
  [$in_buffer findITerm X] connect $feed
  place_beside $in_buffer [lindex $chain 0]

  set previous ""
  foreach flop $chain {
    set inst [dict get $flop inst]
    if {$previous ne "" && [dict get $previous tree] ne [dict get $flop tree]} {
      # The latch is open while the clock of the flop before it is low (high
      # for a falling-edge flop), so the next tree samples data from the
      # previous cycle whatever the skew between the two trees.
      set source [dict get $previous inst]
      if {[lindex [dict get $previous tree] 1] eq "rise"} {
        set latch [odb::dbInst_create $block $lockup_after_rise scan_lockup_$lockups]
        [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      } else {
        set latch [odb::dbInst_create $block $lockup_after_fall scan_lockup_$lockups]
        [$latch findITerm GATE] connect [[$source findITerm CLK_N] getNet]
      }
      [$latch findITerm D] connect $feed
      set feed [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm Q] connect $feed
      place_beside $latch $previous
      incr lockups
    }
    [$inst findITerm SCD] connect $feed
    set feed [output_net $inst Q]
    set previous $flop
  }

  # The port was tied low until now; a buffer drives it from the last flop.
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match *conb* [[$tie getMaster] getName]]} {
      set used 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $out_buffer scan_out_buffer_$chain_index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $port_net
  place_beside $buffer $previous

  puts "scan: chain $chain_index has [llength $chain] flops, from [plain_name [dict get [lindex $chain 0] inst]] to [plain_name [dict get $previous inst]]"
  incr chain_index
}
puts "scan: [llength $flops] flops in $chain_count chains, [dict size $trees] clock trees, $lockups lockup latches"

# supplies of the new latches and buffers
global_connect

write_db $flow_dir/6_stitch.odb
