# Checks of a placed stage in one mode: constraints, macros and supplies
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set mode $::env(MODE)
set faults {}

read_db $flow_dir/$::env(STAGE).odb
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}
source flow/libraries.tcl
read_sdc $::env(CONSTRAINTS_DIR)/eyrie_frm_$mode.sdc

# constraints
# Any input without a delay, output without a delay, unclocked register or
# unconstrained endpoint fails. Names that match nothing are warnings of
# read_sdc, which the make rule finds in the log.
set report $flow_dir/reports/check_setup_$::env(STAGE)_$mode.rpt
file mkdir [file dirname $report]
check_setup -verbose > $report
set channel [open $report]
set gaps [string trim [read $channel]]
close $channel
if {$gaps ne ""} {
  puts $gaps
  lappend faults "check_setup in mode $mode is not clean"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# placement
if {[catch {check_placement} message]} {
  lappend faults "placement is not legal: $message"
}

# supplies
# Every supply pin of every instance is on VDD or VSS, and both nets hold
# together from the straps to the cells.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not on their net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "the grid of $net is cut: $message"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults]} {
  error "check: [llength $faults] faults in $::env(STAGE), mode $mode"
}
puts "check: $::env(STAGE) in mode $mode is clean"
