# Router options beyond OpenROAD's, expanded by the layout scripts

# repair_design also buffers the nets of ports under case analysis
# (scan_en, test_mode), which otherwise keep every load
set ::env(REPAIR_DESIGN_OPTIONS) -case_ports

# placement seed
set ::env(GLOBAL_PLACEMENT_OPTIONS) {-random_seed 1}

# the tree's slew aim and skew limit, from the settings
set ::env(CLOCK_TREE_OPTIONS) [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
# sink clusters, where a release sets them
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend ::env(CLOCK_TREE_OPTIONS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  lappend ::env(CLOCK_TREE_OPTIONS) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[info exists ::env(CTS_BUF_DISTANCE)]} {
  lappend ::env(CLOCK_TREE_OPTIONS) -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
# copies of the clock gates, where a release lets the tree builder make them
if {[info exists ::env(CTS_CLONE_GATES)] && $::env(CTS_CLONE_GATES)} {
  lappend ::env(CLOCK_TREE_OPTIONS) -clone_clock_gates
}
