# Hand-off views of the final layout, one corner a session
source flow/settings.tcl
set final_dir $::env(FLOW_DIR)/final
set view_dir $::env(FLOW_DIR)/handoff
set corner $::env(CORNER)
file mkdir $view_dir

read_db $final_dir/$::env(DESIGN_NAME).odb
read_liberty $::env([string toupper $corner]_LIB_FILES)
read_liberty $::env(SRAM_LIB)
set ::clock_tree_built 1
read_sdc constraints/eyrie_frm_func.sdc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$::env(DESIGN_NAME)_$corner.spef
read_spef $view_dir/$::env(DESIGN_NAME)_$corner.spef
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$::env(DESIGN_NAME).lef
  write_sdc $view_dir/$::env(DESIGN_NAME)_func.sdc
  write_verilog $view_dir/$::env(DESIGN_NAME).v
}
