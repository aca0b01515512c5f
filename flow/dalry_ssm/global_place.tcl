# The east column region has served global placement, which kept the other cells out of it, the
# port buffers too. Repair and legalization are left free of it, and the buffers of the pins along
# the column go back beside their pins.
set block [ord::get_db_block]
set region [$block findRegion east_column]
if { $region ne "NULL" } {
  set box [lindex [$region getBoundaries] 0]
  set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region

  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set pin_x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    set pin_y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    if { $pin_x < [lindex $column 0] || $pin_y > [lindex $column 3] } {
      continue
    }
    set iterms [$net getITerms]
    if { [llength $iterms] != 1 } {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    set master [$buffer getMaster]
    if { ![string match BUF* [$master getName]] } {
      continue
    }
    set x [expr { min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    incr moved
  }
  utl::info FLW 37 "east column region released, $moved port buffers beside their pins"
}

# Port buffering leaves out some inputs, and the floorplan's repair may take a buffer out again.
# Each input that still meets a standard cell other than a buffer gets its own buffer here. The
# clocks and the two test controls are left to the clock tree and the scan enable tree.
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
       || [lsearch -exact {core_clk apb_pclk scan_en test_mode} $name] >= 0 } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![string match BUF* [$master getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set base [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name ${base}_input \
      -net_name ${base}_input
    incr added
  }
}
utl::info FLW 38 "$added input ports buffered after port buffering"

source $::env(DESIGN_DIR)/scan_stitch.tcl
