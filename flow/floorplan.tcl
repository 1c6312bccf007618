# Floorplan: outline, SRAM rows, channels, pins and taps
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
source flow/libraries.tcl
read_verilog $flow_dir/synth/$::env(DESIGN_NAME).v
link_design $::env(DESIGN_NAME)
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# outline
# The die and core are the stated figures of the settings, fixed at RTL
# freeze; rows and sites must divide the core exactly.
set die_area $::env(DIE_AREA)
set core_area $::env(CORE_AREA)
set die_width [expr {[lindex $die_area 2] - [lindex $die_area 0]}]
set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
foreach {size step what} [list \
    [expr {[lindex $core_area 2] - [lindex $core_area 0]}] 0.46 "core width" \
    [expr {[lindex $core_area 3] - [lindex $core_area 1]}] 2.72 "core height"] {
  set count [expr {$size / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "floorplan: $what $size um is not a whole number of $step um steps"
  }
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($micron)}]
set core_y0 [expr {[$core yMin] / double($micron)}]
set core_x1 [expr {[$core xMax] / double($micron)}]
set core_y1 [expr {[$core yMax] / double($micron)}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# SRAM rows
# Names of the flat netlist keep the hierarchy as escaped slashes, which
# the queries below take off before they match.
# Row A holds packet bank 0 (west) and the transmit pair (east), row B bank 1
# (west, mirrored) and the receive pair (east). Each pair is lo then hi from
# west to east, and every macro edge faces a channel of MACRO_CHANNEL.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

set row_a [list \
  [find_macro u_rx/u_pkt_buffer/u_ram_b0_lo/*] \
  [find_macro u_rx/u_pkt_buffer/u_ram_b0_hi/*] \
  [find_macro u_tx/u_tx_buffer/u_ram_lo/*] \
  [find_macro u_tx/u_tx_buffer/u_ram_hi/*]]
set row_b [list \
  [find_macro u_rx/u_pkt_buffer/u_ram_b1_lo/*] \
  [find_macro u_rx/u_pkt_buffer/u_ram_b1_hi/*] \
  [find_macro u_rx/u_rx_buffer/u_ram_lo/*] \
  [find_macro u_rx/u_rx_buffer/u_ram_hi/*]]
set sram_master [[lindex $row_a 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set channel $::env(MACRO_CHANNEL)

# The rows end one channel short of the east core edge; the west strip
# takes what is left.
set site_width 0.46
set row_width [expr {4 * $sram_width + 3 * $channel}]
set row_x0 [expr {$core_x1 - $channel - $row_width}]
set row_x0 [expr {$core_x0 + floor(($row_x0 - $core_x0) / $site_width) * $site_width}]

# The free height is shared 3:4:3 between the north, middle and south bands,
# and each top edge is put MACRO_ROW_OFFSET above a multiple of
# MACRO_ROW_GRID, which has routed cleanly at SRAM edges in this kit.
set free_height [expr {$core_y1 - $core_y0 - 2 * $sram_height}]
set grid $::env(MACRO_ROW_GRID)
set offset $::env(MACRO_ROW_OFFSET)
set top_a [expr {$core_y1 - 0.3 * $free_height}]
set top_a [expr {round(($top_a - $offset) / $grid) * $grid + $offset}]
set top_b [expr {$core_y0 + 0.3 * $free_height + $sram_height}]
set top_b [expr {round(($top_b - $offset) / $grid) * $grid + $offset}]

foreach row [list $row_a $row_b] top [list $top_a $top_b] {
  set x $row_x0
  foreach inst $row {
    set orient R0
    if {[string match u_rx/u_pkt_buffer/u_ram_b1_* [string map {\\ {}} [$inst getName]]]} {
      set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$top - $sram_height}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $sram_width + $channel}]
  }
}

# channel blockages
# Soft blockages keep global placement out of the channels between the
# macros of a row and at its ends, whose mouths overflow once logic fills
# them; legalization may still use them for address buffers.
foreach top [list $top_a $top_b] {
  set y0 [expr {$top - $sram_height}]
  set x $row_x0
  for {set column 0} {$column <= 4} {incr column} {
    create_blockage -region [list [expr {$x - $channel}] $y0 $x $top] -soft
    set x [expr {$x + $sram_width + $channel}]
  }
}

# pins
# North edge, west to east: packet in over bank 0 lo, packet out over bank 0
# hi, clk_sys over the channel between the row A pairs, modem transmit over
# the transmit pair and modem receive at the east end. East edge, north to
# south: scan_clk, control, resets and test.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc spread_pins {names edge layer from to} {
  set count [llength $names]
  set pitch $::env(PIN_PITCH)
  set step [expr {max($pitch, floor(($to - $from) / double($count) / $pitch) * $pitch)}]
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge eq "north"} {
    set position [expr {($from + $to - $step * ($count - 1)) / 2.0}]
    set y [expr {[$die yMax] / double($micron)}]
  } else {
    set position [expr {($from + $to + $step * ($count - 1)) / 2.0}]
    set x [expr {[$die xMax] / double($micron)}]
    set step [expr {-$step}]
  }
  foreach name $names {
    if {$edge eq "north"} {
      set location [list $position $y]
    } else {
      set location [list $x $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set north $::env(PIN_LAYER_NORTH)
set east $::env(PIN_LAYER_EAST)
set span [expr {$sram_width + $channel}]
set column_x [lmap inst $row_a { expr {[[$inst getBBox] xMin] / double($micron)} }]

set packet_in [ports_in_order {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}]
spread_pins $packet_in north $north [lindex $column_x 0] [expr {[lindex $column_x 0] + $sram_width}]

set packet_out [ports_in_order {m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}]
spread_pins $packet_out north $north [lindex $column_x 1] [expr {[lindex $column_x 1] + $sram_width}]

set clock_x [expr {[lindex $column_x 2] - $channel / 2.0}]
spread_pins clk_sys north $north $clock_x $clock_x

set transmit [ports_in_order {mtx_data* mtx_valid mtx_ready mtx_last}]
set transmit [concat [lrange $transmit 0 16] clk_tx [lrange $transmit 17 end] \
  [ports_in_order {mtx_profile* mtx_stop_req mtx_stop_ack}]]
spread_pins $transmit north $north [lindex $column_x 2] [expr {[lindex $column_x 2] + $sram_width}]

set receive [ports_in_order {mrx_data* mrx_valid mrx_last mrx_bad}]
set receive [concat [lrange $receive 0 17] clk_rx [lrange $receive 18 end]]
spread_pins $receive north $north [expr {[lindex $column_x 3] + $sram_width / 2.0}] $core_x1

set control [concat scan_clk [ports_in_order {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r* cfg_phase}]]
spread_pins $control east $east [expr {$top_b + 0.5 * ($top_a - $sram_height - $top_b)}] $core_y1

set test [ports_in_order {rst_sys_n rst_cfg_n rst_tx_n rst_rx_n test_mode scan_en scan_in* scan_out*}]
spread_pins $test east $east [expr {$top_b - $sram_height}] [expr {$top_b + 0.4 * ($top_a - $sram_height - $top_b)}]

# taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $flow_dir/2_floorplan.odb
