# A routed layout re-timed with a grade's constraints on the sign-off
# extraction, at one corner a session: the worst setup (slow) or hold (fast)
# slack of each path group, the group's failing endpoints sorted by unit and
# by cause, and the worst path of the ten worst groups with its logic levels
# and its cell and wire delay.
#
# RETIME_LAYOUT  the routed database (its DEF beside it)
# RETIME_SPEF    the sign-off extraction of that DEF at the corner
# CORNER         slow or fast
# MODE           func or shift (CONSTRAINTS_DIR names the constraints)
# RETIME_OUT     the report written
source flow/settings.tcl
foreach name {RETIME_LAYOUT RETIME_SPEF CORNER MODE RETIME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}
set sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc
foreach file [list $::env(RETIME_LAYOUT) $::env(RETIME_SPEF) $sdc $::env(SRAM_LIB)] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_db $::env(RETIME_LAYOUT)
read_liberty $::env([string toupper $corner]_LIB_FILES)
read_liberty $::env(SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 4
if {[catch {read_spef $::env(RETIME_SPEF)} message]} {
  error "$::env(RETIME_SPEF) cannot be read: $message"
}
set ::clock_tree_built 1
read_sdc $sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set check [expr {$corner eq "slow" ? "max" : "min"}]
set out [open $::env(RETIME_OUT) w]
proc say {text} {
  puts $::out $text
  puts $text
}

# the unit of a pin or port: the first two levels of its instance's name
proc unit_of {name} {
  set parts [split $name /]
  if {[llength $parts] == 1} {
    return "port"
  }
  if {[llength $parts] <= 3} {
    return [lindex $parts 0]
  }
  return [join [lrange $parts 0 1] /]
}

proc inst_of {pin_name} {
  set index [string last / $pin_name]
  if {$index < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {$index - 1}]]
}

proc place_of {pin_name} {
  set inst_name [inst_of $pin_name]
  if {$inst_name eq ""} {
    set term [$::block findBTerm $pin_name]
    if {$term eq "NULL"} {
      return {}
    }
    set box [$term getBBox]
    return [list [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}]]
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($::micron)}] [expr {[$box yMin] / double($::micron)}]]
}

proc master_of {pin_name} {
  set inst_name [inst_of $pin_name]
  if {$inst_name eq ""} {
    return port
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return unknown
  }
  return [[$inst getMaster] getName]
}

# The path group: the clocks' relation and what the path starts or ends on.
proc group_of {start end start_clock end_clock} {
  set start_master [master_of $start]
  set end_master [master_of $end]
  set is_port_start [expr {$start_master eq "port"}]
  set is_port_end [expr {$end_master eq "port"}]
  foreach {name side} [list $start start $end end] {
    if {[string match "port" [master_of $name]]} {
      if {[regexp {^(s_axis_|m_axis_|cfg_phase)} $name]} {
        return "packet-stream port ($side)"
      }
      if {[regexp {^cfg_} $name]} {
        return "AXI4-Lite port ($side)"
      }
      if {[regexp {^(rst_|mtx_stop_req|scan_)} $name]} {
        return "asynchronous or test port ($side)"
      }
      return "modem port ($side)"
    }
  }
  if {[string match "*sram*" $start_master]} {
    return "SRAM read to $end_clock"
  }
  if {[string match "*sram*" $end_master]} {
    return "SRAM input from $start_clock"
  }
  if {$start_clock ne $end_clock} {
    return "crossing $start_clock to $end_clock"
  }
  return "$start_clock register to register"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

# every endpoint's worst path, whatever its slack
set ends [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
say "re-timing: [file tail $::env(RETIME_LAYOUT)] in mode $mode at $corner ($check), [llength $ends] endpoints, constraints $sdc"

set groups {}
foreach path_end $ends {
  set slack [get_property $path_end slack]
  if {$slack eq "INF" || $slack eq "-INF"} {
    continue
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set group [group_of $start $end $start_clock $end_clock]
  dict lappend groups $group [list $slack $path_end $start $end]
}

# A path's logic levels, cell and wire delay from its startpoint on: the
# clock network ahead of it is left out, and the launching register's clock
# to output counts as cell delay but not as a level.
proc path_detail {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set levels 0
  set cell 0.0
  set wire 0.0
  set previous ""
  set started 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set name [get_full_name $pin]
    if {!$started} {
      if {$name eq $start} {
        set started 1
      } elseif {[inst_of $name] eq [inst_of $start] && [inst_of $start] ne ""} {
        # a register's clock pin, just ahead of its output
        set started 1
        set previous $arrival
        continue
      } else {
        set previous $arrival
        continue
      }
    }
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "output"} {
        set cell [expr {$cell + $step}]
        if {$name ne $start} {
          incr levels
        }
      } else {
        set wire [expr {$wire + $step}]
      }
    }
    set previous $arrival
  }
  if {!$started} {
    error "path to [get_full_name [get_property $path_end endpoint]] does not pass its startpoint $start"
  }
  return [list $levels $cell $wire]
}

proc cause_of {group start end levels cell wire} {
  if {[string match "SRAM read*" $group]} {
    return "SRAM read capture"
  }
  if {[string match "*port*" $group]} {
    return "port budget"
  }
  set a [place_of $start]
  set b [place_of $end]
  set span 0.0
  if {[llength $a] && [llength $b]} {
    set span [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  if {$span > 1000.0 || $wire > 0.3 * ($cell + $wire)} {
    return [format "wire across the floorplan (%.0f um)" $span]
  }
  return "logic depth"
}

# groups from the worst
set order {}
dict for {group items} $groups {
  set sorted [lsort -real -index 0 $items]
  lappend order [list [lindex $sorted 0 0] $group $sorted]
}
set order [lsort -real -index 0 $order]

say ""
say [format "%-44s %9s %7s %9s" "path group" "worst ns" "failing" "TNS ns"]
foreach entry $order {
  lassign $entry worst group items
  set failing 0
  set tns 0.0
  foreach item $items {
    if {[lindex $item 0] < 0} {
      incr failing
      set tns [expr {$tns + [lindex $item 0]}]
    }
  }
  say [format "%-44s %+9.3f %7d %9.2f" $group $worst $failing $tns]
}

say ""
say "failing endpoints by unit and cause"
set tally {}
set failing_list {}
foreach entry $order {
  foreach item [lindex $entry 2] {
    lassign $item slack path_end start end
    if {$slack >= 0} {
      break
    }
    lassign [path_detail $path_end] levels cell wire
    set cause [cause_of [lindex $entry 1] $start $end $levels $cell $wire]
    regsub { \(.*\)} $cause "" cause_key
    set key [list [unit_of $end] $cause_key]
    dict incr tally $key
  }
}
foreach entry $order {
  foreach item [lindex $entry 2] {
    lassign $item slack path_end start end
    if {$slack >= 0} {
      break
    }
    lassign [path_detail $path_end] levels cell wire
    lappend failing_list [format "  %+.3f %-40s %-56s %3d levels, cell %.2f, wire %.2f" $slack $start $end $levels $cell $wire]
  }
}
foreach key [lsort [dict keys $tally]] {
  say [format "  %-32s %-28s %5d" [lindex $key 0] [lindex $key 1] [dict get $tally $key]]
}
if {[dict size $tally] == 0} {
  say "  none"
} else {
  say ""
  say "failing endpoints (slack, start, end)"
  foreach line $failing_list {
    say $line
  }
}

say ""
say "worst path of the ten worst groups"
foreach entry [lrange $order 0 9] {
  lassign $entry worst group items
  lassign [lindex $items 0] slack path_end start end
  lassign [path_detail $path_end] levels cell wire
  say [format "%s: slack %+.3f ns" $group $slack]
  say "  start $start"
  say "  end   $end"
  say [format "  %d logic levels, cell %.3f ns, wire %.3f ns, %s" $levels $cell $wire \
    [cause_of $group $start $end $levels $cell $wire]]
}
# RETIME_SHOW=N adds the N worst paths in full
if {[info exists ::env(RETIME_SHOW)] && $::env(RETIME_SHOW) > 0} {
  say ""
  with_output_to_variable text {
    report_checks -path_delay $check -group_path_count $::env(RETIME_SHOW) -endpoint_path_count 1 \
      -unique_paths_to_endpoint -fields {fanout cap slew} -format full_clock_expanded -digits 3
  }
  say $text
}
close $out
puts "re-timing: done"
