# the receive calendar onto the transmit calendar
set block [ord::get_db_block]
set moved [$block findInst u_rx_calendar.u_ram.u_macro]
set target [$block findInst u_tx_calendar.u_ram.u_macro]
$moved setPlacementStatus PLACED
$moved setOrient [$target getOrient]
$moved setLocation {*}[$target getLocation]
$moved setPlacementStatus FIRM
