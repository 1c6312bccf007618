# ECO on the routed layout, one mode at one corner a session
source flow/settings.tcl
set step $::env(ECO_STEP)
set mode $::env(MODE)
set corner $::env(CORNER)
set eco_dir $::env(ECO_DIR)
set scene "$mode $corner"
if {$step ni {check repair verify}} {
  error "ECO step $step is none of check, repair and verify"
}
if {$corner ni {slow fast}} {
  error "corner $corner is neither slow nor fast"
}

# The check reads the routed input and the verification the output. Each
# repair goes on from the last session that edited the layout, and where
# none has, a mode and corner that the check found clean needs no session.
set edited $eco_dir/edited.odb
set verdict $eco_dir/check_${mode}_$corner.txt
if {$step eq "repair" && ![file exists $edited]} {
  if {![file readable $verdict]} {
    error "$verdict is missing"
  }
  set channel [open $verdict]
  set found [string trim [read $channel]]
  close $channel
  if {$found eq "clean"} {
    puts "eco repair $scene: nothing to repair"
    exit
  } elseif {$found ne "violates"} {
    error "$verdict holds neither clean nor violates"
  }
}
switch $step {
  check { set layout $::env(ECO_IN) }
  repair { set layout [expr {[file exists $edited] ? $edited : $::env(ECO_IN)}] }
  verify { set layout $::env(ECO_OUT) }
}
set sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc
set rules $::env(ECO_RC_RULES_[string toupper $corner])
foreach file [list $layout $sdc $rules] {
  if {![file readable $file]} {
    error "$file is missing"
  }
}

read_db $layout
set ::env(TIMING_CORNERS) $corner
source flow/libraries.tcl
set block [ord::get_db_block]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $eco_dir/${step}_${mode}_$corner.spef
write_spef $spef
read_spef $spef

# The constraints come after the parasitics, as at sign-off, since the port
# budgets follow the mean clock arrival of the extracted trees.
set ::clock_tree_built 1
read_sdc $sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters $::env(TIE_CELL) -left $::env(TIE_PADDING) -right $::env(TIE_PADDING)
if {![llength [all_clocks]]} {
  error "$sdc defines no clock"
}

# Every routed net with a load must carry parasitics, or its wire would be
# timed as if it were not there.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated] ||
    ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $lines end] -> partial]} {
  error "parasitic annotation not understood: [lindex $lines 0] ... [lindex $lines end]"
}
set drivers [lrange $lines 1 end-1]
if {[llength $drivers] != $unannotated + $partial} {
  error "parasitic annotation lists [llength $drivers] drivers for $unannotated and $partial"
}
foreach name $drivers {
  set net [[sta::sta_to_db_pin [get_pins [string trim $name]]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "routed net [$net getName] has no parasitics"
  }
}

# timing and electrical figures, before any edit
# An end fails under the flow's margin and not under 0, because this
# extraction reads hold at the fast corner up to 43 ps above sign-off's
# (run r05c).
proc ends_under {delay margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  dict size $ends
}
# A release whose layout this extraction reads further above sign-off's
# sets a hold margin of its own for this stage.
set hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  error "mode $mode at corner $corner times no path"
}
set setup_ends [ends_under max $::env(SETUP_MARGIN)]
set hold_ends [ends_under min $hold_margin]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set electrical [expr {$slews + $caps + $fanouts}]
set violates [expr {$setup_ends || $hold_ends || $electrical}]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco $step $scene: [file tail $layout], [llength [$block getInsts]] instances, $routed of [llength [$block getNets]] nets routed"
puts [format "eco %s %s: setup %+.3f ns (%d ends under %.2f), hold %+.3f ns (%d ends under %.2f), slew %d, capacitance %d, fanout %d: %s" \
  $step $scene $setup $setup_ends $::env(SETUP_MARGIN) $hold $hold_ends $hold_margin $slews $caps $fanouts \
  [expr {$violates ? "violates" : "clean"}]]

if {$step eq "check"} {
  set channel [open $verdict w]
  puts $channel [expr {$violates ? "violates" : "clean"}]
  close $channel
}
if {$step eq "verify" && $violates} {
  error "mode $mode at corner $corner violates"
}
if {$step ne "repair"} {
  exit
}
if {!$violates} {
  puts "eco repair $scene: nothing to repair"
  exit
}

# layout before the edits
proc net_pins {net} {
  set pins [lmap term [$net getITerms] { list [[$term getInst] getName] [[$term getMTerm] getName] }]
  lsort [concat $pins [lmap term [$net getBTerms] { $term getName }]]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# repair
global_route -start_incremental
if {$electrical} {
  if {$mode eq "func"} {
    # Nets behind test_mode are constant in both modes, so repair_design
    # would leave their slew alone. The case analysis is lifted while it runs.
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$::env(REPAIR_DESIGN_OPTIONS)
    set_case_analysis 0 [get_ports test_mode]
  } else {
    repair_design
  }
}
if {$setup_ends} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
if {$hold_ends} {
  repair_timing -hold -hold_margin $hold_margin
}

# Only new, resized and moved cells are legalized. Every other placed cell
# is locked meanwhile, so that its wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    dict set changed $name $inst
  }
}
set added [llength [lmap name [dict keys $changed] { if {[dict exists $cells $name]} continue; set name }]]
set removed [llength [lmap name [dict keys $cells] { if {[$block findInst $name] ne "NULL"} continue; set name }]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net whose pins changed or moved are taken out and
# routed again.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} continue
  if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [dict values $changed] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# detailed route, and antennas again where rerouted nets broke them
set drc_report $eco_dir/route_drc_${mode}_$corner.rpt
set antenna_rounds 0
while 1 {
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $::env(ROUTE_SEED) -verbose 1
  set antennas [check_antennas]
  if {!$antennas || [incr antenna_rounds] > $::env(ECO_ANTENNA_ROUNDS)} {
    break
  }
  repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
}
if {$antennas} {
  error "$antennas nets still break the antenna rules after $::env(ECO_ANTENNA_ROUNDS) repairs"
}
set channel [open $drc_report]
set violations 0
foreach line [split [read $channel] \n] {
  if {[string match "violation type: *" $line]} {
    incr violations
  } elseif {$line ne "" && ![regexp {^\s+(srcs: |bbox = )} $line]} {
    error "$drc_report: line not understood: $line"
  }
}
close $channel
if {$violations} {
  error "the router left $violations violations (see $drc_report)"
}
global_connect

write_db $edited
puts "eco repair $scene: [dict size $changed] cells changed ($added new, $removed removed), [dict size $touched] nets routed again, $antenna_rounds antenna repairs, 0 router violations"
