# a tie net that is left without loads goes, with its tie cell
proc remove_idle_tie { net } {
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# The chain ends on its scan output behind the port's own buffer, so that the port never shares a
# net with the logic that the last flop drives.
proc end_chain_on_port { scan_out previous } {
  set net [$scan_out getNet]
  if { $net ne "NULL" } {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isOutputSignal] && [string match BUF* [$master getName]]
           && [llength [$net getITerms]] == 1 } {
        set input [[$iterm getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $previous
        remove_idle_tie $tied
        return
      }
    }
  }
  # names without brackets, which parasitics would read as a bus bit and leave unannotated
  set base [string map {[ _ ] {}} [$scan_out getName]]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
  set port_net [odb::dbNet_create $block ${base}_port]
  $scan_out disconnect
  $scan_out connect $port_net
  # the net that the port leaves keeps its other loads, and must not keep the port's name too
  if { $net ne "NULL" && [$net getName] eq [$scan_out getName] } {
    $net rename ${base}_left
  }
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $previous
  set core [$block getCoreArea]
  set master [$buffer getMaster]
  lassign [[lindex [$scan_out getBPins] 0] getBoxes] box
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  remove_idle_tie $net
}
