source $::env(DESIGN_DIR)/../common/stage_figures.tcl
report_stage_figures 5_1_grt
