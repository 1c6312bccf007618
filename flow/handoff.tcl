# Hand-off views of the final layout, one corner and mode a session
source flow/settings.tcl
set design $::env(DESIGN_NAME)
set view_dir $::env(FLOW_DIR)/handoff
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(VIEWS)
file mkdir $view_dir

# corners, with the cells' Liberty and the extraction rules of each
# Only one corner is loaded a session. With several, a view takes the slow
# corner's clock latency at the fast one too, which hides hold at the parent.
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set corner_rules {slow max typical nom fast min}
if {![dict exists $corner_names $corner]} {
  error "corner $corner is not one of [dict keys $corner_names]"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}
if {$views ni {timing layout}} {
  error "views $views are neither timing nor layout"
}
if {$views eq "layout" && $mode ne "shift"} {
  error "the layout views come with the constraints of mode shift, not $mode"
}
set corner_name [dict get $corner_names $corner]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib

read_db $::env(FLOW_DIR)/final/$design.odb
read_liberty $cell_lib
read_liberty $::env(SRAM_LIB)
set_thread_count $::env(NUM_CORES)
source tools/timing_views.tcl

# The tool's own title line gives way to one that names the target, so that
# the committed copies match the views built here.
proc retitle {file open close} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set first [string first \n $text]
  if {![string match "$open*" [string range $text 0 $first]]} {
    error "$file does not begin with a comment"
  }
  set channel [open $file w]
  puts -nonewline $channel [string trim "$open make handoff generates this file from the final layout $close"]
  puts -nonewline $channel [string range $text $first end]
  close $channel
}

# A budget that counts from a register's clock pin counts from the clock port
# instead, with the register's arrival added to an input delay and taken from
# an output delay: the late arrival where the budget launches, the early one
# where it captures.
proc port_delay {line arrivals_name} {
  upvar $arrivals_name arrivals
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{(\S+)\}\] (.*)$} \
          $line -> command value options reference rest]} {
    if {[string match {*get_pins*} $line]} {
      error "unparsed '$line'"
    }
    return [list $line]
  }
  if {[string match {*-clock_fall*} $options] || [regexp {\-(rise|fall)( |$)} $options]} {
    error "no rule for an edge in '$line'"
  }
  set pin [get_pins $reference]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $reference"
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "no clock in '$line'"
  }
  dict set arrivals $clock [list [string map {\\ {}} $reference] $early $late]
  set sides [regexp -all -inline -- {-min|-max} $options]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  set options [string trim [regsub -all -- {-min|-max} $options ""]]
  set input [expr {$command eq "set_input_delay"}]
  set found {}
  foreach side $sides {
    set arrival [expr {($side eq "-max") == $input ? $late : $early}]
    set delay [expr {$input ? $value + $arrival : $value - $arrival}]
    lappend found [format "%s %.4f %s %s %s" $command $delay [regsub -all { +} $options " "] $side $rest]
  }
  return $found
}

# Writes the constraints as a parent reads them, where every object is a
# port or a clock at a port. A clock made inside the block becomes a virtual
# clock, and a command that is not known stops the session.
proc parent_sdc {source target heading note} {
  set channel [open $source]
  set text [string map [list \\\n " "] [read $channel]]
  close $channel
  set lines {}
  set arrivals {}
  set divided {}
  set uncertainty {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set command [lindex [split $line] 0]
    switch -- $command {
      current_design - set_max_transition {
        continue
      }
      set_timing_derate {
        # A derate of inner cells, such as the SRAM's, is already in the views.
        if {![regexp {^set_timing_derate -(early|late) \S+$} $line]} {
          continue
        }
      }
      create_clock - set_case_analysis {
        if {[string match {*get_pins*} $line]} {
          error "$source: a pin in '$line'"
        }
      }
      set_clock_uncertainty {
        if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value name]} {
          error "$source: unparsed '$line'"
        }
        dict set uncertainty $name $side $value
      }
      create_generated_clock {
        if {![regexp {^create_generated_clock -name (\S+) -source \[get_ports \{(\S+)\}\] -divide_by (\d+) } \
                $line -> name source_port ratio]} {
          error "$source: unparsed '$line'"
        }
        dict set divided $name [list $source_port $ratio]
        set period [get_property [get_clocks $name] period]
        set line [format "create_clock -name %s -period %.4f -waveform {0 %.4f}" $name $period [expr {$period / 2.0}]]
      }
      set_propagated_clock {
        if {![regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> name]} {
          error "$source: unparsed '$line'"
        }
        if {[dict exists $divided $name]} {
          continue
        }
      }
      set_input_delay - set_output_delay {
        if {[catch {port_delay $line arrivals} found]} {
          error "$source: $found"
        }
        lappend lines {*}$found
        continue
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        # Exceptions between clocks or at inner pins hold inside the block,
        # where the views already count them.
        if {[string match {*get_clocks*} $line] || [string match {*get_pins*} $line]} {
          continue
        }
      }
      default {
        error "$source: no rule for '$command'"
      }
    }
    lappend lines $line
  }

  # The views relate the ports of a divided clock to the clock at its source
  # port. A transfer keeps the divided clock's period, from a source edge
  # that is also an edge of the divided clock, and its uncertainty.
  dict for {name parts} $divided {
    lassign $parts source_port ratio
    set master {}
    foreach clock [all_clocks] {
      if {$source_port in [lmap pin [get_property $clock sources] {get_full_name $pin}]} {
        lappend master [get_name $clock]
      }
    }
    if {[llength $master] != 1} {
      error "$source: $name divides [llength $master] clocks at $source_port"
    }
    lappend lines "" \
      "# $name is $master divided by $ratio inside the block, and the views relate its" \
      "# ports to $master. A transfer keeps $ratio periods of $master, from the edge of" \
      "# $master that is also an edge of $name, and the uncertainty of $name." \
      "set_multicycle_path $ratio -setup -end -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]" \
      "set_multicycle_path [expr {$ratio - 1}] -hold -end -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]" \
      "set_multicycle_path $ratio -setup -start -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]" \
      "set_multicycle_path [expr {$ratio - 1}] -hold -start -from \[get_clocks {$master}\] -to \[get_clocks {$name}\]"
    foreach side {setup hold} {
      lappend lines "set_clock_uncertainty -$side [dict get $uncertainty $name $side] -from \[get_clocks {$name}\] -to \[get_clocks {$master}\]"
    }
  }

  set channel [open $target w]
  puts $channel $heading
  if {[dict size $arrivals]} {
    puts $channel "# Each budget counts from the clock arrival at one register of its clock,"
    puts $channel "# which is added to the input delays and taken from the output delays:"
    dict for {clock arrival} $arrivals {
      puts $channel [format "#   %-8s %.4f ns early, %.4f ns late, at %s" $clock {*}[lrange $arrival 1 2] [lindex $arrival 0]]
    }
  }
  puts $channel $note
  if {[dict size $divided]} {
    puts $channel "# The exceptions are the block's own, with their reasons in its constraints,"
    puts $channel "# but for those of a divided clock at the end."
  } else {
    puts $channel "# The exceptions are the block's own, with their reasons in its constraints."
  }
  puts $channel ""
  puts $channel [join $lines \n]
  close $channel
}

# parasitics
# Sign-off's extraction is taken where its run read this layout's DEF, and
# the flow's own otherwise (make writes which to parasitics.txt). The
# session of mode func writes the corner's SPEF, and that of mode shift reads
# it back, so both models see the same parasitics.
set spef $view_dir/${design}_$corner.spef
if {$views eq "timing" && $mode eq "func"} {
  set channel [open $view_dir/parasitics.txt]
  set parasitics [lindex [split [read $channel] \n] 0]
  close $channel
  if {$parasitics eq "flow"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  } elseif {[file readable $parasitics/$corner_name.spef]} {
    file copy -force $parasitics/$corner_name.spef $spef
  } else {
    error "parasitics.txt names $parasitics, which holds no $corner_name.spef"
  }
}
if {$views eq "timing"} {
  if {![file readable $spef]} {
    error "$spef is missing"
  }
  read_spef $spef
}

# constraints of the mode, without the ports' drive and load
set ::clock_tree_built 1
read_sdc constraints/eyrie_frm_views.sdc
set block_sdc $::env(FLOW_DIR)/handoff_block/${design}_$mode.sdc
if {$views eq "timing"} {
  set block_sdc $::env(FLOW_DIR)/handoff_block/${design}_${mode}_$corner.sdc
}
file mkdir [file dirname $block_sdc]
write_sdc $block_sdc

# timing views of the mode at the corner
# The models of mode func keep the names that release 2.0 gave them
# (eyrie_frm_slow.lib), and those of shift name the mode.
if {$views eq "timing"} {
  set library ${design}_${mode}_$corner
  if {$mode eq "func"} {
    set library ${design}_$corner
  }
  write_timing_model -library_name $library $view_dir/$library.lib
  retitle $view_dir/$library.lib "/*" "*/"
  parent_sdc $block_sdc $view_dir/${design}_${mode}_$corner.sdc \
    "# $design, mode $mode at $corner_name, for a parent that reads the block's views" \
    "# The views' setup and hold checks hold the block's derates and their arcs\n# none, so the design's derate scales the block's arcs as it does any cell's."
}

# layout views, and the netlist's constraints of mode shift
if {$views eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  retitle $view_dir/$design.lef "#" ""
  write_verilog $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_power.v
  parent_sdc $block_sdc $view_dir/${design}_shift.sdc \
    "# $design, mode shift, for a parent that times the block from its netlist" \
    "# A parent that reads the block's timing views in shift takes\n# ${design}_shift_CORNER.lib and its constraints instead."
}
