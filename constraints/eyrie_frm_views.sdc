# Eyrie-FRM, a mode's constraints for the hand-off views

# The views leave the ports' drive and load to the parent, since a timing
# model would count a driving cell into every arc. The mode's own file is
# read as it stands, with set_driving_cell and set_load passed over, so the
# budgets are kept in one place. MODE names the mode (func or shift), and
# CONSTRAINTS_DIR the folder of the mode's file (this one's by default; a
# speed grade has its own).
set views_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$views_mode ni {func shift}} {
  error "mode $views_mode is neither func nor shift"
}
set views_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
try {
  source [file join $views_dir eyrie_frm_$views_mode.sdc]
} finally {
  rename set_driving_cell {}
  rename set_load {}
  rename views_set_driving_cell set_driving_cell
  rename views_set_load set_load
}
