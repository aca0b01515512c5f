# buffer tree on scan_en, built by location
# Mission-mode constraints hold scan_en constant, so the buffers that placement adds to it follow no
# plan and stack up to 14 deep. They are replaced by a tree that splits the loads in halves across
# their longer spread until a group fits one buffer, then buffers the groups' buffers in the same way
# up to the port.
proc sink_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  list $x $y
}

proc split_groups { sinks fanout } {
  if { [llength $sinks] <= $fanout } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $spread_x >= $spread_y ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]
}

proc buffer_level { sinks fanout master level } {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group [split_groups $sinks $fanout] {
    set name scan_en_buffer_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $drivers
}

# loads behind the buffers and inverters that placement put on the port, which are taken out
proc tree_loads { net inverted } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set output [[$inst findITerm Y] getNet]
      set loads [concat $loads [tree_loads $output [expr { $inverted ^ [string match INV* $master] }]]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif { $inverted } {
      utl::error FLW 51 "[$inst getName] sees scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set scan_enable_port [[ord::get_db_block] findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set scan_enable_sinks {}
foreach iterm [tree_loads $scan_enable_net 0] {
  lappend scan_enable_sinks [concat [sink_location $iterm] $iterm]
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set level 0
set sinks $scan_enable_sinks
while { [llength $sinks] > 1 } {
  set sinks [buffer_level $sinks 24 [expr { $level == 0 ? $leaf_master : $trunk_master }] $level]
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $scan_enable_net
}
utl::info FLW 50 "scan_en: [llength $scan_enable_sinks] loads under $level levels of buffers"
global_connect
