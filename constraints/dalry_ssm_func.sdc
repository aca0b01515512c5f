# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_pclk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Scan shift and the reset bypass are off in mission mode, so both pins are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SDC_HELPER)
}
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_pclk]

# client port, east edge
set client_inputs [get_ports {cli_tx_valid cli_tx_data cli_tx_id cli_tx_two cli_rx_ready}]
set client_outputs [get_ports {cli_tx_ready cli_rx_valid cli_rx_data cli_rx_id cli_rx_two}]
set_input_delay {*}$core -max 376 $client_inputs
set_input_delay {*}$core -min 0 $client_inputs
set_output_delay {*}$core -max 376 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# MTN port, west edge
set mtn_inputs [get_ports {mtn_rx_valid mtn_rx_data mtn_rx_chan mtn_rx_sor mtn_tx_ready}]
set mtn_outputs [get_ports {mtn_rx_ready mtn_tx_valid mtn_tx_data mtn_tx_chan mtn_tx_sor}]
set_input_delay {*}$core -max 518 $mtn_inputs
set_input_delay {*}$core -min 0 $mtn_inputs
set_output_delay {*}$core -max 518 $mtn_outputs
set_output_delay {*}$core -min 0 $mtn_outputs

# timebase, reset and test, south edge
set south_inputs [get_ports {tb_time core_rst_n scan_en test_mode scan_in}]
set_input_delay {*}$core -max 470 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 470 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# APB slave, south edge
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# asynchronous reset
# The reset pin clears at once and is released through the synchronizers, so it is bounded to one
# core period with no hold check. Its path through the scan bypass is false with test_mode low, but
# the glitch-free bypass that synthesis builds leaves that path open to case analysis.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# APB to core crossings
# Requests enter the core domain through two-flop synchronizers, and their address and data are held
# until the request is seen, so the bound is one core period and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Hold between the two asynchronous clocks is not checked, since the bound above covers the crossing.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# core to APB crossings
# Answers and status return through synchronizers in the APB domain, with read data held until the
# acknowledge is seen, so the bound is one core period and hold is not checked.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Hold between the two asynchronous clocks is not checked, since the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
