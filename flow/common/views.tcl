source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# a view from a routed slice carries its clock tree and extracted wires
set routed [string match 6_* $::env(ABSTRACT_SOURCE)]
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/views.spef
  read_spef $::env(RESULTS_DIR)/views.spef
} else {
  estimate_parasitics -placement
}

# the model carries no source latency of its own
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
