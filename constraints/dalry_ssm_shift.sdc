# clocks at the tester rate
# Both clocks come from the tester in phase while shifting, so the APB registers that head chain 15
# are timed into the core registers behind their lockup latch like any other path.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_pclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Shift mode holds the scan enable high and passes the reset pins straight to the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester ports
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# core domain
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set core_inputs [delete_from_list [all_inputs -no_clocks] $apb_inputs]
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB domain
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# The tester changes the reset pins only while the clocks are stopped, so each pin is bounded to one
# period and its release gets no removal check against the running clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# APB to core crossings
# While shifting every scan flop takes its scan input, and the synchronizers are in no chain, so
# nothing that a core register's D input takes from the APB domain is observed. The core tree
# arrives about 390 ps after the APB tree, so these paths are cut for hold. Hops into scan inputs,
# the lockup latch's among them, stay timed.
set core_data_pins {}
foreach pin [all_registers -clock core_clk -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
        lappend core_data_pins $pin
    }
}
set_false_path -hold -from [get_clocks apb_pclk] -to $core_data_pins
# With scan_en high every clock gate passes its clock whatever its enable holds.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins */ENA]
