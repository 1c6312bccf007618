# Release 2.0's routed layout re-timed at ss on its sign-off extraction, bank
# by bank: the worst setup slack at the data pins of each register bank, the
# enable slack that a bank gate would leave, and the worst path of each bank
# that misses.
#
# RETIME_LAYOUT  the routed database
# RETIME_SPEF    the sign-off extraction of its DEF at ss
# RETIME_LOSS    how early a bank gate's clock pin sees the edge, in ns
# BANK_GATE_EXTRA_SETUP  the gate's latch setup less the flop's, in ns
# RETIME_OUT     the table written (tab-separated)
source flow/settings.tcl
foreach name {RETIME_LAYOUT RETIME_SPEF RETIME_LOSS RETIME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
foreach file [list $::env(RETIME_LAYOUT) $::env(RETIME_SPEF) $sdc] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}
read_db $::env(RETIME_LAYOUT)
read_liberty $::env(SLOW_LIB_FILES)
read_liberty $::env(SRAM_LIB)
set_thread_count 4
read_spef $::env(RETIME_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# what the gate's latch needs at GATE beyond the flop's own setup at D
set latch_setup $::env(BANK_GATE_EXTRA_SETUP)
set loss $::env(RETIME_LOSS)

# banks by register name, without bit indices and the synthesis suffix
proc bank_of {name} {
  regsub {\$_.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return [string map {\\ {}} $name]
}

set banks {}
foreach pin [get_pins -hierarchical */D] {
  set inst [get_property $pin instance]
  set cell [get_property $inst ref_name]
  if {![string match sky130_fd_sc_hd__*df* $cell]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    continue
  }
  if {![string is double -strict $slack]} {
    error "[get_full_name $pin]: slack '$slack'"
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set bank [bank_of [get_full_name $inst]]
  if {![dict exists $banks $bank]} {
    dict set banks $bank [list 0 $slack [get_full_name $pin] [join [lsort -unique $clocks] ,]]
  }
  lassign [dict get $banks $bank] count worst worst_pin bank_clocks
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
  dict set banks $bank [list $count $worst $worst_pin $bank_clocks]
}

# The enable of a bank reaches the gate's latch instead of the flops' data
# mux. The gate sees the edge RETIME_LOSS early and its latch needs a little
# more setup than the flop, while the mux's own delay comes back. The mux is
# not credited, so the estimate is a lower bound wherever the worst data path
# runs through the enable, and a plain data slack where it does not.
set out [open $::env(RETIME_OUT) w]
puts $out "# bank\tclocks\tflops\tdata_slack_ns\tenable_slack_ns\tworst_start\tworst_end"
set missed 0
dict for {bank fields} $banks {
  lassign $fields count worst worst_pin bank_clocks
  set enable [expr {$worst - $loss - $latch_setup}]
  set start "-"
  if {$enable < 0} {
    incr missed
    set path [find_timing_paths -to [get_pins $worst_pin] -group_path_count 1]
    set start [get_full_name [get_property $path startpoint]]
  }
  puts $out [format "%s\t%s\t%d\t%.3f\t%.3f\t%s\t%s" $bank $bank_clocks $count $worst $enable $start $worst_pin]
}
close $out
puts "retime banks: [dict size $banks] banks, $missed with an enable slack under 0 at a loss of $loss ns and $latch_setup ns more setup"
