# Clock skew and insertion delay of the layout at one corner, one mode a session
source scripts/check_clock_session.tcl

# A sink's latency is taken midway between its early and late arrival, which
# with the even 5% derate of the constraints is the arrival without it. The
# edge is the one that the register acts on, so a falling-edge sink counts
# from the falling edge of its clock.
proc sink_latency {pin clock edge} {
  set name [get_name $clock]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split [string trim $report] \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock_name source \
            rise_early rise_late fall_early fall_late]} {
      error "report_arrival at [get_full_name $pin]: unparsed line '$line'"
    }
    if {$clock_name ne $name || $source ne $mark} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early eq "---" && $late eq "---"} {
        continue
      }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "report_arrival at [get_full_name $pin]: unparsed line '$line'"
      }
      lappend found [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $found] != 1} {
    error "report_arrival at [get_full_name $pin] gives [llength $found] arrivals of the $edge edge of $name"
  }
  set edge_time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  expr {[lindex $found 0] - $edge_time}
}

# {pin latency} of every register clock pin, SRAM clock pins included, that
# the clock reaches
proc clock_sinks {clock pins} {
  set rising {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    dict set rising $pin 1
  }
  set falling {}
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    dict set falling $pin 1
  }
  set name [get_name $clock]
  set sinks {}
  foreach pin $pins {
    if {$name ni [clock_names $pin]} {
      continue
    }
    if {[dict exists $rising $pin]} {
      lappend sinks [list $pin [sink_latency $pin $clock rise]]
    } elseif {[dict exists $falling $pin]} {
      lappend sinks [list $pin [sink_latency $pin $clock fall]]
    } else {
      fault "[get_full_name $pin] has $name but acts on neither of its edges"
    }
  }
  return $sinks
}

if {$mode eq "func"} {
  # skew and insertion delay
  # The clk_cfg divider stands at the clk_sys root, off the balanced tree,
  # and is left out of the clk_sys sinks. Its delay is part of every clk_cfg
  # latency, which counts from the clk_sys pin.
  set skew_limit 0.6
  set insertion_limits {clk_sys 3.5 clk_cfg 4.0 clk_tx 3.5 clk_rx 3.5}
  set clocks [mode_clocks [dict keys $insertion_limits]]
  set dividers {}
  dict for {name clock} $clocks {
    if {[get_property $clock is_generated]} {
      lassign [clock_divider $clock] divider
      lappend dividers $divider
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_cells -of_objects $pin] ni $dividers} {
      lappend pins $pin
    }
  }
  dict for {name clock} $clocks {
    set sinks [lsort -real -index 1 [clock_sinks $clock $pins]]
    if {![llength $sinks]} {
      fault "$name at $corner: no sinks"
      continue
    }
    lassign [lindex $sinks 0] early_pin early
    lassign [lindex $sinks end] late_pin late
    set skew [expr {$late - $early}]
    set limit [dict get $insertion_limits $name]
    set sram_pins 0
    foreach sink $sinks {
      if {[get_property [get_cells -of_objects [lindex $sink 0]] ref_name] eq $::env(SRAM_CELL)} {
        incr sram_pins
      }
    }
    puts [format "clock %s at %s: %d sinks (%d SRAM), latency %.3f to %.3f ns, skew %.3f ns, insertion %.3f ns" \
            $name $corner [llength $sinks] $sram_pins $early $late $skew $late]
    if {$skew > $skew_limit} {
      fault [format "%s at %s: skew %.3f ns over %.1f ns, from %s (%.3f ns) to %s (%.3f ns)" $name $corner \
               $skew $skew_limit [get_full_name $early_pin] $early [get_full_name $late_pin] $late]
    }
    if {$late > $limit} {
      fault [format "%s at %s: insertion %.3f ns over %.1f ns at %s" $name $corner $late $limit \
               [get_full_name $late_pin]]
    }
  }
} else {
  # scan_clk trees
  # In shift every flop runs on scan_clk through the four root muxes, whose
  # trees were balanced apart. The spread of their mean latencies is
  # reported for the lockup latches and hold repair of this mode, and has
  # no limit of its own.
  set clocks [mode_clocks scan_clk]
  if {[dict exists $clocks scan_clk]} {
    set clock [dict get $clocks scan_clk]
    set counted 0
    set means {}
    foreach root $::env(SCAN_TREE_ORDER) {
      # The tree builder may copy a root mux, so a tree starts at every mux
      # on the functional clock's net.
      set feed [get_nets -quiet -of_objects [get_pins -quiet $root/u_cell/A0]]
      if {$feed eq ""} {
        fault "root mux $root has no functional clock net"
        continue
      }
      set starts {}
      foreach input [get_pins -of_objects $feed -filter "direction == input"] {
        foreach output [get_pins -of_objects [get_cells -of_objects $input] -filter "direction == output"] {
          if {"scan_clk" in [clock_names $output]} {
            lappend starts [get_nets -of_objects $output]
          }
        }
      }
      lassign [clock_network $starts] tree_pins tree_sinks
      set sinks [lsort -real -index 1 [clock_sinks $clock $tree_sinks]]
      if {![llength $sinks]} {
        fault "scan_clk tree of $root at $corner: no sinks"
        continue
      }
      incr counted [llength $sinks]
      set latencies [lmap sink $sinks {lindex $sink 1}]
      set tree_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      dict set means $root $tree_mean
      puts [format "scan_clk tree %s at %s: %d sinks, latency %.3f to %.3f ns, mean %.3f ns" $root $corner \
              [llength $sinks] [lindex $sinks 0 1] [lindex $sinks end 1] $tree_mean]
    }
    set reached 0
    foreach pin [all_registers -clock_pins] {
      if {"scan_clk" in [clock_names $pin]} {
        incr reached
      }
    }
    if {$counted != $reached} {
      fault "scan_clk at $corner reaches $reached sinks, of which the root mux trees hold $counted"
    }
    if {[dict size $means] == [llength $::env(SCAN_TREE_ORDER)]} {
      set values [dict values $means]
      puts [format "scan_clk at %s: spread of the tree means %.3f ns" $corner \
              [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

finish "clock check"
