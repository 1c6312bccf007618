# Damage to a Liberty view of mode shift that the hand-off check must report
# expect: scan_out[3] setup slack is
# expect: scan_out[3] hold slack is
# expect: scan_en has no setup check in the parent
# expect: scan_en has no hold check in the parent

set channel [open $liberty]
set text [read $channel]
close $channel

# a pin group as a range of the text, up to its closing brace
proc pin_group {text name} {
  set start [string first "    pin(\"$name\") \{\n" $text]
  if {$start < 0} {
    error "the Liberty has no pin $name to damage"
  }
  set end [string first "\n    \}\n" $text $start]
  list $start [expr {$end + 6}]
}

# every clock-to-output delay of scan_out[3] 0.1 ns longer, early and late
# The transitions are left alone, so only the arc moves.
lassign [pin_group $text {scan_out[3]}] start end
set group [string range $text $start $end]
set moved 0
set damaged ""
set last 0
foreach range [regexp -all -inline -indices {cell_(?:rise|fall)\([^)]*\) \{[^\}]*\}} $group] {
  lassign $range first final
  set table [string range $group $first $final]
  set shifted ""
  set at 0
  foreach number [regexp -all -inline -indices {\-?\d+\.\d+} $table] {
    lassign $number from to
    append shifted [string range $table $at [expr {$from - 1}]]
    append shifted [format %.5f [expr {[string range $table $from $to] + 0.1}]]
    set at [expr {$to + 1}]
  }
  append shifted [string range $table $at end]
  append damaged [string range $group $last [expr {$first - 1}]] $shifted
  set last [expr {$final + 1}]
  incr moved
}
if {$moved != 4} {
  error "scan_out\[3\] has $moved delay tables to damage, not the four of its early and late arcs"
}
append damaged [string range $group $last end]
set text [string replace $text $start $end $damaged]

# scan_en with its pin and without its setup and hold arcs
lassign [pin_group $text scan_en] start end
set group [string range $text $start $end]
set arcs [string first "      timing() \{\n" $group]
if {$arcs < 0} {
  error "scan_en has no arcs to drop"
}
set text [string replace $text [expr {$start + $arcs}] [expr {$end - 6}]]

set liberty $check_dir/damaged_${mode}_$corner.lib
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel
