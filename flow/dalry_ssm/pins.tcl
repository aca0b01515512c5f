source $::env(DESIGN_DIR)/../common/pins.tcl
source $::env(DESIGN_DIR)/../common/query.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]

# client ports on the east edge between 100 and 185 um
set client [concat [port_bits cli_tx_ready] [port_bits cli_tx_valid] [port_bits cli_tx_two] \
  [port_bits cli_tx_id*] [port_bits cli_tx_data*] [port_bits cli_rx_data*] [port_bits cli_rx_id*] \
  [port_bits cli_rx_two] [port_bits cli_rx_valid] [port_bits cli_rx_ready]]
place_edge_pins $client right M4 100.0 185.0

# MTN ports on the west edge, across the spine
set spine_bottom 1e9
set spine_top 0
foreach inst [block_macros] {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set spine_bottom [expr { min($spine_bottom, double([$box yMax]) / $dbu) }]
  } else {
    set spine_top [expr { max($spine_top, double([$box yMin]) / $dbu) }]
  }
}
set mtn [concat [port_bits mtn_tx_data*] [port_bits mtn_tx_chan*] [port_bits mtn_tx_sor] \
  [port_bits mtn_tx_valid] [port_bits mtn_tx_ready] [port_bits mtn_rx_ready] [port_bits mtn_rx_valid] \
  [port_bits mtn_rx_sor] [port_bits mtn_rx_chan*] [port_bits mtn_rx_data*]]
place_edge_pins $mtn left M4 [expr { $spine_bottom + 1.0 }] [expr { $spine_top - 1.0 }]

# timebase, APB, clocks, reset and test on the south edge under the east column
set south [concat [port_bits scan_in*] [port_bits scan_out*] [port_bits scan_en] [port_bits test_mode] \
  [port_bits tb_time*] [port_bits core_rst_n] [port_bits core_clk] [port_bits apb_pclk] \
  [port_bits apb_presetn] [port_bits apb_psel] [port_bits apb_penable] [port_bits apb_pwrite] \
  [port_bits apb_paddr*] [port_bits apb_pwdata*] [port_bits apb_prdata*] [port_bits apb_pready] \
  [port_bits apb_pslverr]]
place_edge_pins $south bottom M5 [expr { $die_width * 4 / 5 + 2.0 }] [expr { $die_width - 2.0 }]

set all_ports [lsort [port_bits *]]
if { $all_ports ne [lsort [concat $client $mtn $south]] } {
  utl::error FLW 35 "top ports and pin groups differ"
}
