source $::env(DESIGN_DIR)/../common/pins.tcl

# north edge, west to east: transmit ports over the transmit banks, common inputs and
# configuration in the middle, receive ports over the receive banks
set transmit [concat [port_bits tx_out_data*] [port_bits tx_out_valid] [port_bits tx_out_sor] \
  [port_bits tx_out_ready] [port_bits tx_in_credit] [port_bits tx_in_valid] [port_bits tx_in_two] \
  [port_bits tx_in_client*] [port_bits tx_in_data*]]
set middle [concat [port_bits tb_time*] [port_bits slice_id*] [port_bits scan_in*] [port_bits scan_en] \
  [port_bits core_rst_n] [port_bits core_clk] [port_bits test_mode] [port_bits scan_out*] \
  [port_bits cfg_valid] [port_bits cfg_write] [port_bits cfg_slice*] [port_bits cfg_addr*] \
  [port_bits cfg_wdata*] [port_bits cfg_done] [port_bits cfg_init_done] [port_bits cfg_rdata*]]
set receive [concat [port_bits rx_in_data*] [port_bits rx_in_sor] [port_bits rx_in_valid] \
  [port_bits rx_out_ready] [port_bits rx_out_valid] [port_bits rx_out_two] [port_bits rx_out_client*] \
  [port_bits rx_out_data*]]

set all_ports [lsort [port_bits *]]
set grouped [lsort [concat $transmit $middle $receive]]
if { $all_ports ne $grouped } {
  utl::error FLW 11 "slice ports and pin groups differ"
}

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin 1.0
set span [expr { double([$die dx]) / $dbu - 2 * $margin }]
set total [llength $all_ports]
set from $margin
foreach group [list $transmit $middle $receive] {
  set to [expr { $from + $span * [llength $group] / $total }]
  place_edge_pins $group top M5 $from $to
  set from $to
}
