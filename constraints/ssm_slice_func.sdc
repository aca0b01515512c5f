# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# test controls
# Scan shift and the reset bypass are off in mission mode, so both pins are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Timing views leave the driver out, because it would be counted into every arc of the view.
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every slice port meets a register at the pin edge, and the top drives it from a column tap
# over up to 230 um of spine wire. The top gets 565 ps (60% of the period) in each direction.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}
set outside [at_mean_arrival core_clk]

# spine inputs
set spine_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 565 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# spine outputs
set_output_delay {*}$outside -max 565 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous reset
# The reset pin clears at once and is released through the synchronizers, so it is bounded to one
# core period with no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan paths
# With scan_en held low every scan flop takes its D input, so nothing crosses a scan input in mission
# mode and its setup is not timed. Hold stays timed, since shifting has the same hold and the flow
# repairs it here. The scan flops come in at layout, so synthesis finds none.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs]} {
    set_false_path -setup -to $scan_inputs
}
