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

# timebase and test, south edge
set south_inputs [delete_from_list [get_ports {tb_time scan_en test_mode scan_in*}] [get_ports {scan_in[15]}]]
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
# chain 15 begins with the APB-domain registers, so its scan input is timed against their clock
set_input_delay {*}$apb -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]

# asynchronous reset
# The pin clears the core synchronizer and the ready registers at once and is released through the
# synchronizer, which holds every synchronous reset for two more edges, so a ready register's D input
# is still low when its own clear lets go. The release therefore need not land in one cycle, and the
# pin is bounded to two core periods, with no hold check. The pin reaches the ready registers at both
# edges of the top, which lie up to 540 um from it.
set_input_delay {*}$core -max 470 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# slice resets
# A slice releases its reset through its own synchronizer, so its reset pin is asynchronous to the
# slice's clock tree. It is bounded to one core period from the last register of the reset tree, with
# no hold check.
set slice_resets [get_pins u_slice*/core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_cells u_reset_control.g_tree*] -to $slice_resets
set_false_path -hold -from [get_cells u_reset_control.g_tree*] -to $slice_resets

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

# scan paths
# With scan_en held low every scan flop takes its D input, so nothing crosses a scan input in mission
# mode and its setup is not timed. Hold stays timed, since shifting has the same hold and the flow
# repairs it here. Hops between the clocks keep the crossing bounds above. The scan flops come in at
# layout, so synthesis finds none.
foreach clock {core_clk apb_pclk} {
    set scan_inputs {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            lappend scan_inputs $pin
        }
    }
    if {[llength $scan_inputs]} {
        set_false_path -setup -from [get_clocks $clock] -to $scan_inputs
    }
}
# Inside a slice each scan input reaches only the scan input of its first flop, which mission mode
# does not select either. Hold stays timed, as above.
set_false_path -setup -to [get_pins u_slice*/scan_in*]
# The chains end on scan_out, which the RTL ties low. Mission mode reads nothing there, and the
# tester samples it only while shifting, which the shift mode times.
set_false_path -setup -to [get_ports scan_out]
