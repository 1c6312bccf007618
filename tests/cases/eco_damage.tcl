# Damage to the routed database that the ECO must repair, routed again so
# that only timing and slew are broken
# expect: ^eco check func slow: setup -[0-9.]+ ns \([1-9][0-9]* ends under 0.05\), .*: violates$
# expect: ^eco check func fast: .*, hold -[0-9.]+ ns \([1-9][0-9]* ends under 0.05\), .*: violates$
# expect: ^eco check func slow: .*, slew [1-9][0-9]*, .*: violates$
# expect: ^eco repair func slow: [1-9][0-9]* cells changed
# expect: ^eco repair func fast: [1-9][0-9]* cells changed
# expect: ^eco repair func slow: .*, 0 router violations$
# expect: ^eco verify func slow: .*: clean$
source flow/settings.tcl

read_db $::env(ECO_IN)
source flow/libraries.tcl
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES_SLOW)
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# the worst setup path at the slow corner gets the weakest size of each cell
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set path_cells [lsort -unique [lmap point [get_property $path points] {
  [sta::sta_to_db_pin [get_property $point pin]] getInst
}]]
set downsized 0
foreach inst $path_cells {
  set master [$inst getMaster]
  if {[regexp {^(.*)_([0-9]+)$} [$master getName] -> family size] && $size > 1 &&
      ![string match *df* $family]} {
    set weak [[ord::get_db] findMaster ${family}_1]
    if {$weak ne "NULL" && $weak ne $master} {
      $inst swapMaster $weak
      incr downsized
    }
  }
}

# the largest data buffer drives its net at size 1
set strongest NULL
set most 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__buf_(8|12|16)$} $master]} continue
  set net [[$inst findITerm X] getNet]
  if {[$net getSigType] eq "CLOCK"} continue
  if {[llength [$net getITerms]] > $most} {
    set most [llength [$net getITerms]]
    set strongest $inst
  }
}
$strongest swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1]

# Hold buffers are taken out and their loads joined to their inputs.
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} continue
  set loads [lmap term [$output getITerms] { if {$term eq [$inst findITerm X]} continue; set term }]
  odb::dbInst_destroy $inst
  foreach term $loads {
    $term disconnect
    $term connect $input
  }
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
  incr removed
}

# wires of the resized cells' nets
foreach inst [concat $strongest $path_cells] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed $::env(ROUTE_SEED) -verbose 1
global_connect
puts "damage: $downsized cells on the worst path downsized, [$strongest getName] at size 1 for $most pins, $removed hold buffers removed"
write_db $::env(ECO_OUT)
