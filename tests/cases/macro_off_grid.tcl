# the transmit calendar half a site east
set block [ord::get_db_block]
set moved [$block findInst u_tx_calendar.u_ram.u_macro]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr { $x + [[[lindex [$block getRows] 0] getSite] getWidth] / 2 }] $y
$moved setPlacementStatus FIRM
