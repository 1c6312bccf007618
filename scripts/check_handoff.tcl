# The hand-off views read as a parent design reads them, against the block's own port timing
source flow/settings.tcl
set design $::env(DESIGN_NAME)
set side $::env(CHECK_SIDE)
set corner $::env(CORNER)
set mode $::env(MODE)
set view_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$::env(FLOW_DIR)/handoff"}]
set check_dir [expr {[info exists ::env(HANDOFF_CHECK_DIR)] ? $::env(HANDOFF_CHECK_DIR) : "$::env(FLOW_DIR)/handoff_check"}]
set faults {}
file mkdir $check_dir

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# corners
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {![dict exists $corner_names $corner]} {
  error "corner $corner is not one of [dict keys $corner_names]"
}
if {$side ni {block parent}} {
  error "side $side is neither block nor parent"
}
if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "$file is missing"
    }
  }
}

# ports by interface
# In func the budgets of the specification cover the packet streams, the
# modem ports, the control port and cfg_phase, and only these are compared.
# The stop request, the resets and the scan ports are bounded by
# set_max_delay from the port alone, which a timing view cannot hold, since
# its arcs count from the clock pin. The block's own timing covers them.
# In shift every functional and scan port is timed against scan_clk on the
# tester's timing, and the functional clocks, the resets and test_mode are
# held constant.
set interface_tables {
  func {
    s_axis_*      {packet in}
    m_axis_*      {packet out}
    mtx_stop_req  unbudgeted
    mtx_*         {modem transmit}
    mrx_*         {modem receive}
    cfg_phase     cfg_phase
    cfg_*         control
    clk_*         unbudgeted
    rst_*         unbudgeted
    scan_*        unbudgeted
    test_mode     unbudgeted
  }
  shift {
    s_axis_*      {packet in}
    m_axis_*      {packet out}
    mtx_*         {modem transmit}
    mrx_*         {modem receive}
    cfg_phase     cfg_phase
    cfg_*         control
    scan_in*      {scan in}
    scan_en       {scan enable}
    scan_out*     {scan out}
    scan_clk      unbudgeted
    clk_*         unbudgeted
    rst_*         unbudgeted
    test_mode     unbudgeted
  }
}
set interfaces [dict get $interface_tables $mode]
set compared {}
foreach {pattern interface} $interfaces {
  if {$interface ne "unbudgeted" && $interface ni $compared} {
    lappend compared $interface
  }
}

# No path passes these ports, so both sides leave them untimed. No register
# field lies above bit 8, so the upper write data and its byte strobes are
# never read, and the low bit of each response is always 0.
set unread {cfg_wdata[9] cfg_wdata[10] cfg_wdata[11] cfg_wdata[12] cfg_wdata[13] cfg_wdata[14]
            cfg_wdata[15] cfg_wdata[16] cfg_wdata[17] cfg_wdata[18] cfg_wdata[19] cfg_wdata[20]
            cfg_wdata[21] cfg_wdata[22] cfg_wdata[23] cfg_wdata[24] cfg_wdata[25] cfg_wdata[26]
            cfg_wdata[27] cfg_wdata[28] cfg_wdata[29] cfg_wdata[30] cfg_wdata[31] cfg_wstrb[2]
            cfg_wstrb[3] cfg_bresp[0] cfg_rresp[0]}

proc interface_of {name} {
  foreach {pattern interface} $::interfaces {
    if {[string match $pattern $name]} {
      return $interface
    }
  }
  return ""
}

# The worst setup and hold slack of each port, or INF where no path meets it
proc port_slacks {} {
  set found {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    set slacks {}
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$slack ne "INF" && ![string is double -strict $slack]} {
        error "[get_full_name $port]: $property is '$slack'"
      }
      lappend slacks $slack
    }
    dict set found [get_full_name $port] $slacks
  }
  return $found
}

# block
# The block is timed from its layout with the hand-off SPEF and the views'
# constraints of the mode, once as sign-off times it and once without the
# credit for clock paths that launch and capture share (clock reconvergence
# pessimism). A parent sees no clock path inside the block and gets no such
# credit, so the second figures are the ones compared.
if {$side eq "block"} {
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corner_names $corner].lib
  set spef $view_dir/${design}_$corner.spef
  need [list $::env(FLOW_DIR)/final/$design.odb $cell_lib $::env(SRAM_LIB) $spef]
  read_db $::env(FLOW_DIR)/final/$design.odb
  read_liberty $cell_lib
  read_liberty $::env(SRAM_LIB)
  source tools/timing_views.tcl
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/eyrie_frm_views.sdc

  set shared [port_slacks]
  set sta_crpr_enabled 0
  set apart [port_slacks]
  set channel [open $check_dir/block_${mode}_$corner.tsv w]
  dict for {name slacks} $apart {
    puts $channel [join [list $name {*}$slacks {*}[dict get $shared $name]] \t]
  }
  close $channel
  puts "handoff check: block timed in mode $mode at $corner, [dict size $apart] ports"
  exit
}

# parent
# The parent reads the technology LEF, the block's abstract and its Liberty,
# links a netlist that brings every port of the block out, and takes the
# hand-off constraints of the mode for the corner as its own. The models of
# mode func carry no mode in their names.
set lef $view_dir/$design.lef
set liberty $view_dir/${design}_${mode}_$corner.lib
if {$mode eq "func"} {
  set liberty $view_dir/${design}_$corner.lib
}
set constraints $view_dir/${design}_${mode}_$corner.sdc
set pins $view_dir/${design}_pins.csv
set block_slacks $check_dir/block_${mode}_$corner.tsv
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
need [list $::env(TECH_LEF) $lef $liberty $constraints $pins $block_slacks tests/cases/handoff_parent.v]
read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $liberty
read_verilog tests/cases/handoff_parent.v
link_design eyrie_chip
source tools/timing_views.tcl
read_sdc $constraints

# pins of the abstract
# Every signal pin must lie on an edge on that edge's layer, in the place
# that the pin file gives, and the Liberty must have the same pins.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no $design"
}
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
set listed {}
set channel [open $pins]
set heading [gets $channel]
if {$heading ne "port,direction,interface,edge,layer,x_um,y_um"} {
  error "$pins: unparsed heading '$heading'"
}
while {[gets $channel line] >= 0} {
  set fields [split $line ,]
  if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 5]] || ![string is double -strict [lindex $fields 6]]} {
    error "$pins: unparsed line '$line'"
  }
  dict set listed [lindex $fields 0] [lrange $fields 3 6]
}
close $channel

set layers [dict create north $::env(PIN_LAYER_NORTH) east $::env(PIN_LAYER_EAST)]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_pins $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[llength $boxes] != 1} {
    fault "$name has [llength $boxes] shapes in the abstract, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / $micron}]
  set y0 [expr {[$box yMin] / $micron}]
  set x1 [expr {[$box xMax] / $micron}]
  set y1 [expr {[$box yMax] / $micron}]
  set edge [expr {abs($y1 - $height) < 0.001 ? "north" : (abs($x1 - $width) < 0.001 ? "east" : "")}]
  if {$edge eq ""} {
    fault "$name lies on neither the north nor the east edge of the abstract"
    continue
  }
  if {$layer ne [dict get $layers $edge]} {
    fault "$name is on $layer at the $edge edge, not [dict get $layers $edge]"
  }
  if {![dict exists $listed $name]} {
    fault "$name is missing from the pin file"
    continue
  }
  lassign [dict get $listed $name] listed_edge listed_layer x y
  if {$listed_edge ne $edge || $listed_layer ne $layer ||
      abs($x - ($x0 + $x1) / 2.0) > 0.001 || abs($y - ($y0 + $y1) / 2.0) > 0.001} {
    fault "$name is at the $edge edge on $layer in the abstract, and elsewhere in the pin file"
  }
}
foreach name [dict keys $listed] {
  if {$name ni $lef_pins} {
    fault "$name is in the pin file and not in the abstract"
  }
}
set liberty_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$design]] {get_name $pin}]
foreach name $lef_pins {
  if {$name ni $liberty_pins} {
    fault "$name is in the abstract and not in the Liberty"
  }
}

# port slack, block against parent
# The views fold the edges of a port's paths into one arc and give the
# output driver's delay as a table over its load, so the two sides may part
# by a few picoseconds. 20 ps lies well under the 50 ps hold uncertainty of
# every clock, scan_clk included.
set tolerance 0.020
set block {}
set channel [open $block_slacks]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 5} {
    error "$block_slacks: unparsed line '$line'"
  }
  dict set block [lindex $fields 0] [lrange $fields 1 4]
}
close $channel
set parent [port_slacks]

set summary {}
set compared_ports {}
set compared_checks 0
dict for {name slacks} $block {
  set interface [interface_of $name]
  if {$interface eq ""} {
    fault "$name belongs to no interface"
    continue
  }
  if {$interface eq "unbudgeted"} {
    continue
  }
  if {![dict exists $parent $name]} {
    fault "$name is not a port of the parent"
    continue
  }
  foreach check {setup hold} block_slack [lrange $slacks 0 1] shared [lrange $slacks 2 3] \
          parent_slack [dict get $parent $name] {
    if {$block_slack eq "INF" && $parent_slack eq "INF"} {
      if {$name ni $unread} {
        fault "$name has no $check check in the block or the parent"
      }
      continue
    }
    if {$parent_slack eq "INF"} {
      fault "$name has no $check check in the parent"
      continue
    }
    if {$block_slack eq "INF"} {
      fault "$name has a $check check in the parent and none in the block"
      continue
    }
    set difference [expr {$parent_slack - $block_slack}]
    if {abs($difference) > $tolerance} {
      fault [format "%s %s slack is %.3f ns in the parent and %.3f ns in the block" $name $check $parent_slack $block_slack]
    }
    dict set compared_ports $name 1
    incr compared_checks
    set key [list $interface $check]
    if {![dict exists $summary $key]} {
      dict set summary $key [list $shared $block_slack $parent_slack $difference]
    } else {
      lassign [dict get $summary $key] worst_shared worst_block worst_parent widest
      dict set summary $key [list [expr {min($worst_shared, $shared)}] [expr {min($worst_block, $block_slack)}] \
                               [expr {min($worst_parent, $parent_slack)}] \
                               [expr {abs($difference) > abs($widest) ? $difference : $widest}]]
    }
  }
}
foreach name [dict keys $parent] {
  if {![dict exists $block $name]} {
    fault "$name is a port of the parent and not of the block"
  }
}

# The block's figures are given as sign-off times them and without the
# credit. The difference is the largest of any port, parent less block.
puts "handoff check of mode $mode at $corner: worst port slack (ns)"
puts [format "  %-16s %-6s %10s %10s %10s %10s" interface check block "no credit" parent difference]
foreach interface $compared {
  foreach check {setup hold} {
    if {![dict exists $summary [list $interface $check]]} {
      fault "$interface has no port with a $check check"
      continue
    }
    puts [format "  %-16s %-6s %10.3f %10.3f %10.3f %10.3f" $interface $check {*}[dict get $summary [list $interface $check]]]
  }
}
puts "  [dict size $compared_ports] of [dict size $block] ports compared, $compared_checks checks"

if {[llength $faults]} {
  error "handoff check: [llength $faults] faults in mode $mode at $corner"
}
puts "handoff check: clean in mode $mode at $corner"
