# Static IR drop of VDD and VSS at the SRAMs' measured power, typical corner
source flow/settings.tcl
set started [clock seconds]
foreach variable {CHECK_LAYOUT IR_RUN IR_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
}
set layout $::env(CHECK_LAYOUT)
set run $::env(IR_RUN)
set work $::env(IR_DIR)
set config signoff/eyrie_frm_lp.toml
if {[info exists ::env(IR_CONFIG)] && $::env(IR_CONFIG) ne ""} {
  set config $::env(IR_CONFIG)
}
set supply 1.8
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "$file is missing or unreadable"
  }
  return $file
}

proc contents {file} {
  set channel [open [readable $file]]
  set text [read $channel]
  close $channel
  return $text
}

# inputs
set cell_lib [readable $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib]
set sram_lib [readable $::env(SRAM_LIB)]
set spef [readable $run/parasitics/tt_025C_1v80.spef]
set activity [readable $run/activity/activity.tcl]
set table [readable $run/power/instances.tsv]
set report [readable $run/report.json]
readable $layout
readable $config
file mkdir $work

# configuration
# The release's file names the shared and limits files in its include line,
# and each key below must be found exactly once among them.
set config_files [list $config]
if {[regexp -line {^include\s*=\s*\[(.*)\]\s*$} [contents $config] -> names]} {
  foreach name [regexp -all -inline {"[^"]*"} $names] {
    lappend config_files [string trim $name {"}]
  }
}

proc section {name} {
  set lines {}
  foreach file $::config_files {
    set inside 0
    foreach line [split [contents $file] \n] {
      if {[regexp {^\s*\[\[?([^\]]+)\]\]?\s*(#.*)?$} $line -> header]} {
        set inside [expr {$header eq $name}]
        continue
      }
      if {$inside} {
        lappend lines [regsub {\s*#.*$} $line {}]
      }
    }
  }
  return [join $lines \n]
}

set limits [section limits]
if {[regexp -all -line {^\s*ir_drop_pct\s*=} $limits] != 1
    || ![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $limits -> limit_percent]} {
  error "no single ir_drop_pct in \[limits\] of [join $config_files {, }]"
}

# feed points
# A source file point that misses its net's met5 is tied to the nearest node
# without a word from the solver, so each point is looked up on the straps
# here first.
read_db $layout
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set power [section power]
set point_pattern {\[\s*"([^"]*)"\s*,\s*([-+0-9.eE]+)\s*,\s*([-+0-9.eE]+)\s*\]}
foreach name {VDD VSS} {
  if {[regexp -all -line "^\\s*sources\\.$name\\s*=" $power] != 1} {
    error "no single list sources.$name in \[power\] of [join $config_files {, }]"
  }
  set body {}
  set inside 0
  foreach line [split $power \n] {
    if {!$inside && [regexp "^\\s*sources\\.$name\\s*=\\s*\\\[(.*)$" $line -> rest]} {
      set inside 1
      set line $rest
    }
    if {$inside} {
      if {[regexp {^(.*)\]\s*$} $line -> last] && ![regexp "$point_pattern\\s*\$" $line]} {
        append body $last
        set inside 0
        break
      }
      append body $line \n
    }
  }
  if {$inside || ![string length [string trim $body]]} {
    error "sources.$name in \[power\] is empty or not closed"
  }
  if {[string trim [regsub -all $point_pattern $body {}] " ,\n\t"] ne ""} {
    error "sources.$name holds entries that are not \[\"layer\", x, y\]"
  }

  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set voltage [expr {$name eq "VDD" ? $supply : 0.0}]
  set vsrc $work/$name.vsrc
  set channel [open $vsrc w]
  set count 0
  foreach {- layer x y} [regexp -all -inline $point_pattern $body] {
    if {$layer ne "met5"} {
      fault "$name: feed point ($x, $y) is on $layer, not met5"
      continue
    }
    set on_strap 0
    set px [expr {round($x * $micron)}]
    set py [expr {round($y * $micron)}]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fault "$name: feed point ($x, $y) is not on a met5 strap of $name"
      continue
    }
    # The 1 um square ties each point to the one strap node nearest to it.
    puts $channel "$x, $y, 1.0, $voltage"
    incr count
  }
  close $channel
  if {!$count} {
    error "sources.$name gives no feed point on a met5 strap of $name"
  }
  set vsrc_files($name) $vsrc
  puts "feed points of $name: $count on met5, from [join $config_files {, }]"
}

# sign-off power table
# Each instance at its Liberty power, the SRAMs without the specification's
# addition, in W.
set table_power 0.0
set table_sram 0.0
set table_rows 0
set channel [open $table]
if {[gets $channel] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$table does not begin with its header line"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$table line [expr {$table_rows + 2}] cannot be parsed: $line"
  }
  set total [lindex $fields 5]
  set table_power [expr {$table_power + $total}]
  if {[lindex $fields 1] eq $::env(SRAM_CELL)} {
    set table_sram [expr {$table_sram + $total}]
  }
  incr table_rows
}
close $channel
if {!$table_rows || $table_power <= 0.0} {
  error "$table holds no power"
}

# The router's Tcl finds no JSON package, so the two entries are read by
# pattern, and a report laid out otherwise stops the check.
set summary [contents $report]
if {![regexp {"figures":\s*\{\s*"power_mw":\s*\{\s*"value":\s*([-+0-9.eE]+)} $summary -> signoff_power]} {
  error "$report gives no power figure"
}
if {![regexp {"name":\s*"total",\s*"status":\s*"pass",\s*"text":\s*"[^"]* corner tt_025C_1v80"} $summary]} {
  error "$report has no passed power total at the typical corner tt_025C_1v80"
}
puts [format "sign-off table: %d instances, %.2f mW, SRAMs %.2f mW; sign-off figure %.2f mW with the SRAM addition" \
  $table_rows [expr {$table_power * 1e3}] [expr {$table_sram * 1e3}] $signoff_power]

# timing views and activity
read_liberty $cell_lib
read_liberty $sram_lib
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count 4
# The port drive and loads count into the power of the cells at the ports.
source [readable $::env(CONSTRAINTS_DIR)/eyrie_frm_boundary.sdc]
if {[catch {read_spef $spef} message]} {
  error "$spef cannot be read: $message"
}

# activity
# The activity file keeps its table in the namespace ::so, which must exist
# before the file is sourced. Its last lines call two STA procedures that the
# router lacks, so they are stood in for by set_power_activity, whose density
# counts per time unit and not per second.
namespace eval ::so {}
set per_time_unit [sta::time_ui_sta 1.0]
if {[info commands sta::set_power_pin_activity] eq ""} {
  proc sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * $::per_time_unit}] -duty $duty
  }
}
if {[info commands sta::set_power_input_port_activity] eq ""} {
  proc sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * $::per_time_unit}] -duty $duty
  }
}
if {[catch {source $activity} message]} {
  error "$activity cannot be applied: $message"
}

set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_CELL)" *]
if {[llength $srams] != 8} {
  fault "[llength $srams] SRAMs, not 8"
}

# The grid draws an SRAM's power only through its supply pin on that net.
set sram_pins {VDD vccd1 VSS vssd1}
foreach name {VDD VSS} {
  set sram_power($name) 0.0
}
foreach sram $srams {
  set sram_total [lindex [sta::instance_power $sram [sta::cmd_scene]] 3]
  set inst [sta::sta_to_db_inst $sram]
  foreach {name pin} $sram_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name} {
      set sram_power($name) [expr {$sram_power($name) + $sram_total}]
    }
  }
}

# grid analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report_lines {
  net      Net                {^Net\s*:\s*(\S+)$}
  power    "Total power"      {^Total power\s*:\s*(\S+) W$}
  voltage  "Supply voltage"   {^Supply voltage\s*:\s*(\S+) V$}
  drop     "Worstcase IR drop" {^Worstcase IR drop\s*:\s*(\S+) V$}
  percent  "Percentage drop"  {^Percentage drop\s*:\s*(\S+) %$}
}
foreach name {VDD VSS} {
  tee -variable text [list analyze_power_grid -net $name -vsrc $vsrc_files($name) -error_file $work/$name.errors]
  foreach {key label pattern} $report_lines {
    if {[regexp -all -line $pattern $text] != 1 || ![regexp -line $pattern $text -> value]} {
      error "$name: the grid report has no single line $label"
    }
    if {$key ne "net" && ![string is double -strict $value]} {
      error "$name: the grid report's $label, $value, is not a number"
    }
    set result($key) $value
  }
  if {$result(net) ne $name} {
    error "$name: the grid report is of the net $result(net)"
  }
  if {abs($result(voltage) - [expr {$name eq "VDD" ? $supply : 0.0}]) > 1e-3} {
    error "$name: the grid analysis took a supply of $result(voltage) V"
  }

  set drop_mv [expr {$result(drop) * 1e3}]
  set percent [expr {100.0 * $result(drop) / $supply}]
  set used_mw [expr {$result(power) * 1e3}]
  set sram_mw [expr {$sram_power($name) * 1e3}]
  set share [expr {$used_mw > 0.0 ? 100.0 * $sram_mw / $used_mw : 0.0}]
  puts [format "%s: worst drop %.2f mV, %.2f%% of %.1f V; power used %.2f mW, SRAMs %.2f mW (%.1f%%)" \
    $name $drop_mv $percent $supply $used_mw $sram_mw $share]

  if {$percent > $limit_percent} {
    fault [format "%s: worst drop %.2f mV is %.2f%% of %.1f V, over %s%%" $name $drop_mv $percent $supply $limit_percent]
  }
  # The report gives the power to three digits, about 0.2% at this figure.
  set offset [expr {100.0 * ($result(power) - $table_power) / $table_power}]
  if {abs($offset) > 1.0} {
    fault [format "%s: the grid analysis used %.2f mW, %+.1f%% off the %.2f mW of %s" \
      $name $used_mw $offset [expr {$table_power * 1e3}] $table]
  }
}

puts "run time [expr {[clock seconds] - $started}] s"
if {[llength $faults]} {
  error "measured IR check: [llength $faults] faults"
}
puts "measured IR check: clean"
