# Slew check of a routed DEF at ss in mode func, as sign-off's timer reads it
source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(SLEW_DEF)
read_liberty $::env(SLOW_LIB_FILES)
read_liberty $::env(SRAM_LIB)

# parasitics with the kit's rules for ss
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES_SLOW)
write_spef $::env(SLEW_SPEF)
read_spef $::env(SLEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

# violated pins, one line each: net, pin, slew
with_output_to_variable report {report_check_types -max_slew -violators}
set violations {}
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
    # a port's net takes the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_full_name [get_nets -of_objects $pin]]
    } else {
      set pin [get_ports -quiet $name]
      set net $name
    }
    if {$pin eq ""} {
      error "slew check: no pin or port $name"
    }
    lappend violations [list $net $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  } elseif {[string match "*VIOLATED*" $line]} {
    error "slew check: unparsed line '$line'"
  }
}
set count [sta::max_slew_violation_count]
if {$count != [llength $violations]} {
  error "slew check: the timer counts $count violations and the report lists [llength $violations]"
}

set channel [open $::env(SLEW_PINS) w]
foreach violation $violations {
  puts $channel $violation
}
close $channel
puts "slew check: [llength $violations] pins over the limit at ss"
