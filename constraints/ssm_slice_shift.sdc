# core clock at the tester rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so the macros are derated by 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# test controls
# Shift mode holds the scan enable high and passes the reset pin straight to the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
if {![info exists timing_views]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# tester ports
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}
set outside [at_mean_arrival core_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# The tester changes the reset pin only while the clocks are stopped, so the pin is bounded to one
# period and its release gets no removal check against the running clock.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
