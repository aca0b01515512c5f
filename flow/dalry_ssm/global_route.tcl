# input hold against the whole block's mean clock arrival
# Each slice's registers are clocked well ahead of the top's own mean arrival, because the slice's
# timing view gives a longer insertion delay than its tree has when a clock buffer of the top drives
# it (50.8 ps at SS in the flat timing of run r20). An input register of the top then has that much
# less hold than this level's constraints show, so the input ports' hold is repaired once more with
# their minimum delay PORT_HOLD_LEAD below the mean, and the constraints are read again afterwards.
if { [info commands at_mean_arrival] eq "" } {
  source $::env(SDC_HELPER)
}
set ::clock_tree_built 1
set core [at_mean_arrival core_clk]
set inputs [get_ports {cli_tx_valid cli_tx_data cli_tx_id cli_tx_two cli_rx_ready mtn_rx_valid mtn_rx_data
  mtn_rx_chan mtn_rx_sor mtn_tx_ready tb_time}]
set_input_delay {*}$core -min [expr { -$::env(PORT_HOLD_LEAD) }] $inputs
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental

read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(DESIGN_DIR)/../common/global_route_post.tcl
