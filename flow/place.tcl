# Global placement, timing driven
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

read_db $flow_dir/4_scan.odb
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_func.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      return $inst
    }
  }
  error "place: no instance matches $pattern"
}

# First free run of sites in the row at y from x on, clear of the taps.
proc free_site {x y width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $y} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {1} {
      set clear 1
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$inst isPlaced] && [$other yMin] < $y + [$box dy] && [$other yMax] > $y &&
            [$other xMin] < $x + $width && [$other xMax] > $x} {
          set clear 0
          set x [expr {[$box xMin] + (([$other xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  error "place: no row at y = $y"
}

# clock roots
# The clk_sys mux, the clk_cfg divider, its buffer and the clk_cfg mux sit
# together under the clk_sys pin, so that clk_cfg starts at the clk_sys root
# and not at a leaf of the balanced tree. They are fixed and keep their sizes.
set pin_box [[$block findBTerm clk_sys] getBBox]
set root_x [expr {[$pin_box xMin] - 20 * $micron}]
set rows [lsort -integer -decreasing [lmap row [$block getRows] { [$row getBBox] yMin }]]
set root_y [lindex $rows 2]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $root_y} {
    set root_orient [$row getOrient]
  }
}
set root_cells {u_clkrst/u_mux_sys/u_cell u_clkrst/divider_q* u_clkrst/u_cfg_buf u_clkrst/u_mux_cfg/u_cell}
foreach pattern $root_cells {
  set inst [find_inst $pattern]
  # The divider drives clk_cfg's buffer over a net that no repair may touch,
  # so it gets its strong size here.
  if {[$inst findITerm Q] ne "NULL"} {
    $inst swapMaster [[ord::get_db] findMaster $::env(DIVIDER_CELL)]
  }
  set x [free_site $root_x $root_y [[$inst getMaster] getWidth]]
  $inst setOrient $root_orient
  $inst setLocation $x $root_y
  $inst setPlacementStatus FIRM
  if {[$inst findITerm Q] eq "NULL"} {
    set_dont_touch [get_cells [string map {\\ {}} [$inst getName]]]
  }
  set root_x [expr {$x + [[$inst getMaster] getWidth]}]
  puts "place: [$inst getName] at [expr {$x / double($micron)}] [expr {$root_y / double($micron)}]"
}
foreach pattern {u_clkrst/u_mux_tx/u_cell u_clkrst/u_mux_rx/u_cell} {
  set_dont_touch [get_cells $pattern]
}

# clk_cfg registers
# The registers on clk_cfg are kept in a region beside the clk_sys root, so
# that the clk_cfg tree starts short; their logic follows them, and the
# control port's 12 ns budget covers the way to its pins on the east edge.
set cfg_root [[[find_inst u_clkrst/u_mux_cfg/u_cell] findITerm X] getNet]
set cfg_nets [list $cfg_root]
foreach iterm [$cfg_root getITerms] {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]] && [$iterm getMTerm] ne "NULL" &&
      [[$iterm getMTerm] getName] eq "CLK"} {
    lappend cfg_nets [[$inst findITerm GCLK] getNet]
  }
}
set region [odb::dbRegion_create $block cfg_region]
set half_width [expr {int($::env(CFG_REGION_WIDTH) / 2.0 * $micron)}]
set region_x0 [expr {[$pin_box xMin] - $half_width}]
set region_x1 [expr {[$pin_box xMin] + $half_width}]
set region_y0 [expr {[$core yMax] - int($::env(CFG_REGION_HEIGHT) * $micron)}]
odb::dbBox_create $region $region_x0 $region_y0 $region_x1 [$core yMax]
set group [odb::dbGroup_create $region cfg_group]
set members 0
foreach net $cfg_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm Q] ne "NULL" && [$inst getPlacementStatus] ne "FIRM"} {
      $group addInst $inst
      incr members
    }
  }
}
puts "place: $members clk_cfg registers beside the clk_sys root"

# port buffers
# Every port that switches meets a buffer of its own beside its pin. Clock
# and static ports are left out here; the clock trees and the repair of
# ports under case analysis serve them.
buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_OPTIONS)

# Timing-driven placement can take a port buffer out again, so each input
# that meets logic directly gets a buffer once more.
set static_inputs {clk_sys clk_tx clk_rx scan_clk test_mode}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $static_inputs} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match *__buf_* [$master getName]]} {
      continue
    }
  }
  if {[llength $loads]} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_again
    puts "place: [$bterm getName] buffered again"
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $flow_dir/5_place.odb
