# A layout timed at one corner in one mode, for the clock checks
source flow/settings.tcl
set layout $::env(CHECK_LAYOUT)
set corner $::env(CORNER)
set mode $::env(MODE)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# views of the corner
# Only one corner is loaded a session, because a generated clock's latency
# mixes the corners when several are. The SRAM has a typical view alone,
# which serves at both.
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
set cell_lib $::env([string toupper $corner]_LIB_FILES)
foreach file [list $layout $cell_lib $::env(SRAM_LIB) $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_db $layout
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 4
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

# parasitics
# A routed layout is timed on the sign-off extraction of its corner alone.
# A missing, unreadable or stale SPEF stops the session, and earlier stages
# take the estimate. The parasitics come ahead of the constraints, as at
# sign-off, because the port budgets count from the mean clock arrival.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
  if {[llength [$net getGuides]]} {
    set guided 1
  }
}
if {$routed} {
  # sign-off corner of each session corner
  set extraction_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
  set extraction $::env(CHECK_EXTRACTION)
  set spef $extraction/parasitics/[dict get $extraction_corners $corner].spef
  if {![file readable $spef]} {
    error "the layout is routed, and its extraction at $corner, $spef, is missing"
  }

  # The sign-off run keeps the hash of the DEF that it extracted, which must
  # be the DEF written beside this layout.
  set def [file rootname $layout].def
  set run_report $extraction/report.json
  foreach file [list $def $run_report] {
    if {![file readable $file]} {
      error "$file is missing, so $spef cannot be matched to the layout"
    }
  }
  set channel [open $run_report]
  set text [read $channel]
  close $channel
  set hash [lindex [exec sha256sum $def] 0]
  if {![regexp {"inputs"\s*:\s*\{([^\}]*)\}} $text -> inputs] || [string first "\"$hash\"" $inputs] < 0} {
    error "$spef is not the extraction of $def, whose hash $run_report does not list"
  }

  if {[catch {read_spef $spef} message]} {
    error "$spef cannot be read: $message"
  }

  # Every routed net with a load must be in the file. Unrouted nets (spare
  # tie outputs, unused SRAM outputs, unused inputs) are not.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split [string trim $annotation] \n] {
    if {[string match Found* $line]} {
      continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    set term [expr {$pin ne "" ? [sta::sta_to_db_pin $pin] : [$block findBTerm $name]}]
    if {$term eq "NULL"} {
      error "parasitic annotation names $name, which is neither a pin nor a port"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "$spef gives no parasitics for [llength $bare] routed nets, [lindex $bare 0] among them"
  }
  puts "parasitics: sign-off extraction $spef"
} elseif {$guided} {
  estimate_parasitics -global_routing
  puts "parasitics: estimated from the global route"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}

# constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc

# clocks
# Each clock of the mode must be there and propagated, or its figures would
# be those of an ideal clock.
proc mode_clocks {names} {
  set found {}
  foreach name $names {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      fault "$name is not defined in mode $::mode"
    } elseif {![get_property $clock is_propagated]} {
      fault "$name is not propagated in mode $::mode"
    } else {
      dict set found $name $clock
    }
  }
  return $found
}

proc clock_names {pin} {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    return {}
  }
  get_name $clocks
}

# Every pin of a clock network from the given nets, and the register clock
# pins that end it. The walk passes every cell that the clock crosses
# (buffers, inverters, clock gates and muxes) and stops at registers.
proc clock_network {nets} {
  set pins {}
  set sinks {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach pin [get_pins -of_objects $net] {
      if {![llength [clock_names $pin]]} {
        continue
      }
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_register_clock]} {
        lappend sinks $pin
        continue
      }
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && [llength [clock_names $output]]} {
          lappend nets $next
        }
      }
    }
  }
  return [list $pins $sinks]
}

# The register that makes a generated clock, and the pins from its output to
# the buffer on which the clock is defined. The clock starts at that
# buffer's output, so the timer sees this short stretch as data.
proc clock_divider {clock} {
  set pin [get_property $clock sources]
  set pins {}
  for {set step 0} {$step < 16} {incr step} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_sequential]} {
      return [list $cell $pins]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      break
    }
    set net [get_nets -quiet -of_objects $inputs]
    set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
    if {[llength $driver] != 1} {
      break
    }
    lappend pins $inputs $driver
    set pin $driver
  }
  fault "[get_name $clock] is not made by a register through buffers and inverters"
  return {}
}

proc finish {check} {
  if {[llength $::faults]} {
    error "$check: [llength $::faults] faults at $::corner in mode $::mode"
  }
  puts "$check: clean at $::corner in mode $::mode"
}
