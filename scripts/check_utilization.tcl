# Utilization of the layout: cells with taps and the SRAMs over the core
source flow/settings.tcl
set layout $::env(CHECK_LAYOUT)
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

if {![file readable $layout]} {
  error "$layout is missing"
}
read_db $layout
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / $micron}]
set core_height [expr {([$core yMax] - [$core yMin]) / $micron}]
set core_area [expr {$core_width * $core_height}]

# cells by kind
# Fill and decap cells are left out. Every other core cell counts, taps and
# antenna diodes included.
set cells 0
set cell_area 0.0
set srams 0
set sram_area 0.0
set fill 0
set unknown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {$area <= 0.0} {
    fault "[$inst getName] ([$master getName]) has no area"
    continue
  }
  if {[$master isBlock]} {
    if {[$master getName] ne $::env(SRAM_CELL)} {
      fault "macro [$inst getName] is a [$master getName], not an SRAM"
      continue
    }
    incr srams
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {decap|fill} [$master getName]]} {
    incr fill
  } elseif {[string match CORE* [$master getType]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  } else {
    incr unknown
    if {$unknown <= 10} {
      puts "cell [$inst getName] is of class [$master getType]"
    }
  }
}
if {$unknown} {
  fault "$unknown cells are neither core cells nor SRAMs"
}
if {!$cells} {
  fault "no standard cells"
}
if {$srams != 8} {
  fault "$srams SRAMs, not 8"
}
if {$core_area <= 0.0} {
  fault "the core has no area"
}

# utilization
puts [format "standard cells and taps: %d cells, %.4f mm2" $cells [expr {$cell_area / 1e6}]]
puts [format "SRAMs: %d macros, %.4f mm2" $srams [expr {$sram_area / 1e6}]]
puts "fill and decap: $fill cells, left out"
puts [format "core: %.2f x %.2f um, %.4f mm2" $core_width $core_height [expr {$core_area / 1e6}]]
if {$core_area > 0.0} {
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
  puts [format "utilization %.2f%%" $utilization]
  if {abs($utilization - 46.0) > 1.0} {
    fault [format "utilization is %.2f%%, more than one point from 46%%" $utilization]
  }
}

if {[llength $faults]} {
  error "utilization check: [llength $faults] faults"
}
puts "utilization check: clean"
