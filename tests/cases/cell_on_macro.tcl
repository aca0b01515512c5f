# a cell moved into the middle of the client table, on a row and a site
set block [ord::get_db_block]
set macro [$block findInst u_client_state.u_table.u_macro]
set box [$macro getBBox]
set site [[lindex [$block getRows] 0] getSite]
set core [$block getCoreArea]
set x [expr { [$core xMin] + (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / [$site getWidth] * [$site getWidth] }]
set y [expr { [$core yMin] + (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / [$site getHeight] * [$site getHeight] }]
foreach inst [$block getInsts] {
  if { [string match INVx1_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setLocation $x $y
    break
  }
}
