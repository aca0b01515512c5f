source $::env(DESIGN_DIR)/../common/stage_figures.tcl

# each corner reads the extracted parasitics of its own
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
report_stage_figures 6_final
report_port_registers core_clk 6_final
