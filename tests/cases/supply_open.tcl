# the first inverter loses its power pin
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
