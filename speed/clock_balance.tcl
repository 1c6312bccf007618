# Taps of the clk_sys trunk evened out after the tree builder
#
# Each tap's tree is built on its own, so the taps end at different times:
# those near the root and those with shallow trees first. An early tap gets
# one more buffer ahead of its trunk buffer a round, until its latest sink is
# within CLOCK_BALANCE_WINDOW of the latest tap's.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# A delay stage drives one clock input nearby, so a small buffer serves: the
# 110 stages of clkbuf_16 in the first balanced layout drew 1.9 mW.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
if {$delay_master eq "NULL"} {
  error "clock balance: no cell $::env(CLOCK_BALANCE_CELL)"
}

# registers and SRAM clock pins behind a tap, through the clock buffers and
# gates
proc tap_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach candidate {X Y GCLK} {
      set term [$inst findITerm $candidate]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set output $term
        break
      }
    }
    if {[regexp {clkbuf|clkinv|sdlclkp} $master] && $output ne ""} {
      set sinks [concat $sinks [tap_sinks [$output getNet]]]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# a sink's latest rising arrival, without the derates
proc arrival {pin_name} {
  with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin_name]]
  foreach line [split [string trim $report] \n] {
    if {[regexp {^\(clk_sys \^\) r (\S+):(\S+) f} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "clock balance: no clk_sys arrival at $pin_name"
}

# Each branch of the root buffer: a trunk with its tap, or a large bank's
# gate with the buffer behind it. A delay goes in ahead of the trunk buffer
# or the gate.
set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_(\d+)$} [$inst getName] -> index]} {
    # A leaf tap's trunk is one branch, and each gate on an early tap (the
    # trunk's own wire) one of its own.
    set tap [$block findInst clock_tap_$index]
    if {$tap ne "NULL"} {
      dict set branches trunk_$index [list [$inst findITerm A] [tap_sinks [[$tap findITerm X] getNet]]]
      continue
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match "*sdlclkp*" [[$gate getMaster] getName]]} {
        dict set branches gate_[$gate getName] [list $iterm [tap_sinks [[$gate findITerm GCLK] getNet]]]
      }
    }
  } elseif {[regexp {^clock_bank_(\d+)$} [$inst getName] -> index]} {
    set gate ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    dict set branches bank_$index [list [$gate findITerm CLK] [tap_sinks [[$inst findITerm X] getNet]]]
  }
}

proc latest_arrivals {branches} {
  estimate_parasitics -placement
  set latest {}
  dict for {name branch} $branches {
    set worst 0.0
    foreach pin [lindex $branch 1] {
      set worst [expr {max($worst, [arrival $pin])}]
    }
    dict set latest $name $worst
  }
  return $latest
}

# The target is the latest branch as the tree builder left it. A branch gets
# one stage a round while it is more than CLOCK_BALANCE_WINDOW early, which is
# about two thirds of a stage, so that no branch passes the target by much.
set ::clock_delays 0
set latest [latest_arrivals $branches]
set target [tcl::mathfunc::max {*}[dict values $latest]]
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set added 0
  dict for {name worst} $latest {
    puts [format "clock balance: round %d, %s at %.3f ns, target %.3f ns" $round $name $worst $target]
    if {$target - $worst <= $::env(CLOCK_BALANCE_WINDOW)} {
      continue
    }
    set input [lindex [dict get $branches $name] 0]
    set source [$input getNet]
    lassign [center [$input getInst]] x y
    set delay clock_delay_[incr ::clock_delays]
    tap_buffer $delay $x [expr {$y - round((1 + $round) * $::env(CLOCK_BALANCE_STEP) * $micron)}] $source [list $input] \
      $delay_master
    set_dont_touch [get_cells $delay]
    incr added
  }
  if {!$added} {
    break
  }
  set latest [latest_arrivals $branches]
}
