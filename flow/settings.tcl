# Eyrie-FRM layout settings, by stage

set ::env(DESIGN_NAME) eyrie_frm
if {![info exists ::env(FLOW_DIR)]} {
  set ::env(FLOW_DIR) build/flow
}
# The constraints of a mode are CONSTRAINTS_DIR/eyrie_frm_MODE.sdc; a speed
# grade (release 3.0: speed/constraints) has a folder of its own.
if {![info exists ::env(CONSTRAINTS_DIR)]} {
  set ::env(CONSTRAINTS_DIR) constraints
}
# Released results are built on 8 threads; trial runs beside others may pin
# fewer.
if {![info exists ::env(NUM_CORES)]} {
  set ::env(NUM_CORES) 8
}

# kit
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
set ::env(SC_LEF) $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
set ::env(SLOW_LIB_FILES) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set ::env(FAST_LIB_FILES) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set ::env(PLACE_SITE) unithd
set ::env(TAP_CELL_NAME) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::env(TIE_CELL) sky130_fd_sc_hd__conb_1

# cells kept out of every step: probes and the low-power family
# and2_0 is out too, because its npc layer lies so near its top edge that the
# cell above breaks npc.2 (four such pairs in the first routed layout).
set ::env(DONT_USE_CELLS) {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}

# SRAM views
# The flow reads copies made at run time. The Liberty loses the 0.04 ns
# slew limit on its inputs, which no cell meets, and each LEF input gains a
# gate area, so that antenna repair sees the nets into the macro.
set ::env(SRAM_CELL) sky130_sram_2kbyte_1rw1r_32x512_8
set ::env(SRAM_KIT_DIR) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set ::env(SRAM_LEF) $::env(FLOW_DIR)/views/$::env(SRAM_CELL).lef
set ::env(SRAM_LIB) $::env(FLOW_DIR)/views/$::env(SRAM_CELL)_TT_1p8V_25C.lib
set ::env(SRAM_ANTENNA_GATE_AREA) 0.06

# synthesis
# Flops are mapped plain and swapped for their scan twins after the
# floorplan. Enable flops are left out, since their scan twins are slow.
set ::env(SYNTH_DONT_USE_CELLS) "$::env(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dl*"
set ::env(SYNTH_EFFORT) medium

# floorplan
# The outline is fixed at RTL freeze from the routed areas of run r04
# (standard cells, taps and SRAMs, 2,653,441 um2) at the 46% utilization
# target in a 2:1 core, rounded to whole rows and sites; the plan's floorplan
# section gives the derivation. The two targets stay here for the checks.
set ::env(CORE_UTILIZATION) 46
set ::env(DIE_ASPECT_RATIO) 0.5
set ::env(DIE_AREA) {0 0 3420.56 1721.76}
set ::env(CORE_AREA) {10.12 10.88 3410.44 1710.88}
set ::env(MACRO_CHANNEL) 60
set ::env(MACRO_HALO) 12
set ::env(MACRO_ROW_GRID) 6.9
set ::env(MACRO_ROW_OFFSET) 0.8
set ::env(PIN_LAYER_NORTH) met2
set ::env(PIN_LAYER_EAST) met3
set ::env(PIN_PITCH) 2.76
set ::env(TAPCELL_DISTANCE) 14
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4

# power grid
# The met5 straps carry the supply in from the west and east edges across
# 3.4 mm, so they are wide and close; met4 is shared with signals.
set ::env(PDN_RAIL_WIDTH) 0.48
set ::env(PDN_MET4_WIDTH) 1.6
set ::env(PDN_MET4_PITCH) 76.8
set ::env(PDN_MET5_WIDTH) 8.0
set ::env(PDN_MET5_PITCH) 38.4

# scan
set ::env(SCAN_CHAINS) 8
set ::env(SCAN_STRIP_HEIGHT) 40
set ::env(SCAN_TREE_ORDER) {u_clkrst/u_mux_tx u_clkrst/u_mux_sys u_clkrst/u_mux_cfg u_clkrst/u_mux_rx}
set ::env(SCAN_LOCKUP_CELL) sky130_fd_sc_hd__dlxtn_1
set ::env(SCAN_LOCKUP_CELL_FALLING) sky130_fd_sc_hd__dlxtp_1
set ::env(SCAN_OUT_BUFFER) sky130_fd_sc_hd__buf_2

# global placement
set ::env(PLACE_DENSITY) 0.45
set ::env(CFG_REGION_WIDTH) 300
set ::env(PORT_BUFFER) sky130_fd_sc_hd__buf_2
set ::env(DIVIDER_CELL) sky130_fd_sc_hd__sdfxtp_4
set ::env(CFG_REGION_HEIGHT) 230

# detailed placement
set ::env(TIE_PADDING) 1

# clock tree
# At ss a clkinv_16 stage is about 0.15 ns faster than a clkbuf_16 stage at
# the same load. With both to choose from, the tree builder makes larger leaf
# clusters and a tree one level shallower (run r05d). Nets above the leaves
# take met3 and met4, whose resistance is about a sixth of met1's and met2's,
# with double spacing at every level.
set ::env(CTS_ROOT_BUFFER) sky130_fd_sc_hd__clkinv_16
set ::env(CTS_BUFFERS) {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set ::env(CTS_MAX_SKEW) 0.3
set ::env(CTS_MAX_SLEW) 0.18
set ::env(CTS_NDR) full
set ::env(CLOCK_ROUTING_LAYERS) met3-met4

# repair behind the tree
set ::env(SETUP_MARGIN) 0.05
set ::env(HOLD_MARGIN) 0.05

# global route
set ::env(GRT_LAYER_ADJUSTMENTS) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set ::env(ANTENNA_MARGIN) 30

# detailed route
set ::env(ROUTE_SEED) 1

# ECO
# Wires are extracted with the kit's rules for the corner, as at sign-off.
# The platform's single nominal model read no slew over the limit where
# sign-off found three pins (run r05c).
set ::env(ECO_RC_RULES_SLOW) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set ::env(ECO_RC_RULES_FAST) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set ::env(ECO_ANTENNA_ROUNDS) 3
set ::env(ANTENNA_DIODE_CELL) sky130_fd_sc_hd__diode_2

# fill and views
set ::env(FILL_CELLS) {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set ::env(SC_GDS) $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set ::env(SRAM_GDS) $::env(SRAM_KIT_DIR)/gds/$::env(SRAM_CELL).gds
set ::env(KLAYOUT_TECH) $::env(PLATFORM_DIR)/sky130hd.lyt

# A release with a layout of its own (release 2.0: lp/settings.tcl) gives its
# settings on top of these.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# options that only the router takes, from the settings above
source tools/router_options.tcl
