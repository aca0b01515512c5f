# buffer tree on scan_en, built by location
# Mission-mode constraints hold scan_en constant, so the buffers that placement adds to it follow no
# plan and stack up to 14 deep. They are replaced by a tree that splits the loads in halves across
# their longer spread until a group fits one buffer, then buffers the groups' buffers in the same way
# up to the port.
# The repairs see no edge on a net held constant, so they never size this tree for slew. At the top
# they took out a third of its buffers and shrank others to BUFx2 with 42 loads, which sign-off found
# far over the slew limit, so a level can keep the tree as built with SCAN_ENABLE_DONT_TOUCH. The reach
# of each net of the tree is bounded here.

# The clock tree builder moves each clock gate beside the registers it gates, up to 170 um away, so a
# clock gate counts where those registers are.
proc clock_gate_location { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if { [$sink isInputSignal] } {
        lassign [$sink getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if { $count == 0 } {
    set box [$inst getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  list [expr { $sum_x / $count }] [expr { $sum_y / $count }]
}

proc sink_location { iterm } {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [clock_gate_location $inst]
  }
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  list $x $y
}

proc split_groups { sinks fanout reach } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set spread_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set spread_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] == 1 || ([llength $sinks] <= $fanout && $spread_x + $spread_y <= $reach) } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $spread_x >= $spread_y ? 0 : 1 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $fanout $reach] \
    [split_groups [lrange $sorted $half end] $fanout $reach]
}

proc place_buffer { master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc drive_sinks { buffer net_name sinks } {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
}

proc buffer_level { groups master level } {
  set drivers {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]
    set buffer [place_buffer $master scan_en_buffer_${level}_$index $x $y]
    drive_sinks $buffer scan_en_${level}_$index $group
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

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set scan_enable_sinks {}
foreach iterm [tree_loads $scan_enable_net 0] {
  lappend scan_enable_sinks [concat [sink_location $iterm] $iterm]
}

# levels
# A group spans at most 200 um (width plus height), which held the far end of every net under 0.2 ns
# at SS on placed wires. A level whose groups would all be single takes twice the reach, so the last
# levels still join.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set fanout 24
set reach [expr { 200 * $dbu }]
set level 0
set sinks $scan_enable_sinks
while { [llength $sinks] > 1 } {
  set groups [split_groups $sinks $fanout $reach]
  while { [llength $groups] == [llength $sinks] } {
    set reach [expr { 2 * $reach }]
    set groups [split_groups $sinks $fanout $reach]
  }
  set sinks [buffer_level $groups [expr { $level == 0 ? $leaf_master : $trunk_master }] $level]
  incr level
}

# repeaters from the pin to a root farther than 80 um, one at the pin and one every 80 um, first
# along y and then along x
lassign [lindex $sinks 0] root_x root_y
set pin_box [lindex [[lindex [$scan_enable_port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set half_width [expr { [$trunk_master getWidth] / 2 }]
set half_height [expr { [$trunk_master getHeight] / 2 }]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set pin_x [expr { min(max($pin_x, [$core xMin] + $half_width), [$core xMax] - $half_width) }]
set pin_y [expr { min(max($pin_y, [$core yMin] + $half_height), [$core yMax] - $half_height) }]
set span [expr { 80 * $dbu }]
set length [expr { abs($root_x - $pin_x) + abs($root_y - $pin_y) }]
set repeaters [expr { $length > $span ? int(ceil(double($length) / $span)) : 0 }]
for { set index [expr { $repeaters - 1 }] } { $index >= 0 } { incr index -1 } {
  set along [expr { $length * $index / $repeaters }]
  set rise [expr { min($along, abs($root_y - $pin_y)) }]
  set x [expr { $pin_x + ($root_x > $pin_x ? 1 : -1) * ($along - $rise) }]
  set y [expr { $pin_y + ($root_y > $pin_y ? 1 : -1) * $rise }]
  set buffer [place_buffer $trunk_master scan_en_repeater_$index $x $y]
  drive_sinks $buffer scan_en_trunk_$index $sinks
  set sinks [list [list $x $y [$buffer findITerm A]]]
}

foreach sink $sinks {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $scan_enable_net
}

# the finished tree is left to placement alone
proc keep_tree { net } {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match scan_en_* [$inst getName]] } {
      $inst setDoNotTouch 1
      keep_tree [[$inst findITerm Y] getNet]
    }
  }
}
if { [env_var_equals SCAN_ENABLE_DONT_TOUCH 1] } {
  keep_tree $scan_enable_net
}
utl::info FLW 50 "scan_en: [llength $scan_enable_sinks] loads under $level levels of buffers and $repeaters repeaters"
global_connect
