# Slew on every pin of the clock trees at one corner, one mode a session
source scripts/check_clock_session.tcl

# The constraints hold every pin to 0.75 ns, clock pins included.
set limit 0.75
set names [expr {$mode eq "func" ? {clk_sys clk_cfg clk_tx clk_rx} : {scan_clk}}]

dict for {name clock} [mode_clocks $names] {
  set nets {}
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  lassign [clock_network $nets] pins sinks
  if {[get_property $clock is_generated]} {
    lassign [clock_divider $clock] divider divider_pins
    lappend pins {*}$divider_pins
  }
  if {![llength $sinks]} {
    fault "$name at $corner in $mode: no clock tree"
    continue
  }

  set worst_pin ""
  set worst -1.0
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "slew at [get_full_name $pin] is '$slew'"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  puts [format "clock slew %s at %s in %s: %d pins, %d sinks, worst %.3f ns at %s" $name $corner $mode \
          [llength $pins] [llength $sinks] $worst [get_full_name $worst_pin]]
  if {[llength $over]} {
    fault [format "%s at %s in %s: slew %.3f ns over %.2f ns at %s, %d pins over" $name $corner $mode \
             $worst $limit [get_full_name $worst_pin] [llength $over]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      lassign $entry pin slew
      puts [format "  over: %.3f ns at %s" $slew [get_full_name $pin]]
    }
  }
}

finish "clock slew check"
