source $::env(DESIGN_DIR)/../common/query.tcl
global to_transmit to_receive left bottom site_width step_y buffer_area halo_x

# sort the memories by the outputs they feed
set to_transmit [distance_to_outputs tx_out_*]
set to_receive [distance_to_outputs rx_out_*]

proc memory_side { inst } {
  set tx 1000000
  set rx 1000000
  if { [dict exists $::to_transmit $inst] } {
    set tx [dict get $::to_transmit $inst]
  }
  if { [dict exists $::to_receive $inst] } {
    set rx [dict get $::to_receive $inst]
  }
  if { $tx == $rx } {
    utl::warn FLW 1 "[$inst getName] is as near to tx_out as to rx_out, decided by name"
    return [expr { [string match -nocase *rx* [$inst getName]] ? "rx" : "tx" }]
  }
  expr { $tx < $rx ? "tx" : "rx" }
}

proc split_by_side { insts } {
  set sides [dict create tx {} rx {}]
  foreach inst $insts {
    dict lappend sides [memory_side $inst] $inst
  }
  return $sides
}

# the two macros of a queue bank share their address
proc bank_pairs { insts } {
  set groups [dict create]
  foreach inst $insts {
    set net [[$inst findITerm {addr_in[0]}] getNet]
    dict lappend groups [expr { $net eq "NULL" ? [$inst getName] : [$net getName] }] $inst
  }
  set pairs {}
  foreach key [lsort [dict keys $groups]] {
    set group [dict get $groups $key]
    if { [llength $group] != 2 } {
      utl::warn FLW 2 "address groups of the queue banks are not pairs, paired by name"
      set pairs {}
      foreach {lower upper} [lsort -command compare_inst_names $insts] {
        lappend pairs [list $lower $upper]
      }
      return $pairs
    }
    lappend pairs [lsort -command compare_inst_names $group]
  }
  return $pairs
}

set banks [split_by_side [instances_of_master fakeram7_256x34]]
set calendars [split_by_side [instances_of_master fakeram7_256x32]]
set table [instances_of_master fakeram7_128x64]
set tx_pairs [bank_pairs [dict get $banks tx]]
set rx_pairs [bank_pairs [dict get $banks rx]]
if { [llength $tx_pairs] != 2 || [llength $rx_pairs] != 2 || [llength $table] != 1
     || [llength [dict get $calendars tx]] != 1 || [llength [dict get $calendars rx]] != 1 } {
  utl::error FLW 3 "memories of the slice not found as expected"
}

# grid: sites across, and rows that are also M4 tracks upward, so macro pins sit on tracks;
# the core starts on such a row
lassign [site_pitch] site_width row_height
set step_y [expr { $row_height * 8 }]
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set left [expr { double([$core xMin]) / $dbu }]
set right [expr { double([$core xMax]) / $dbu }]
set bottom [expr { double([$core yMin]) / $dbu }]

lassign [master_size [lindex $tx_pairs 0 0]] bank_width bank_height
lassign [master_size [dict get $calendars tx]] calendar_width calendar_height
lassign [master_size $table] table_width table_height

# Memories that stand back to back keep a gap between them. Abutted, their supply bars on M4 came
# within 10 nm of the neighbour's obstruction, which breaks the spacing rules on M1 to M4.
set back_gap [expr { 8 * $site_width }]

# columns from west to east: transmit banks, calendars back to back, receive banks;
# the table stands on the transmit calendar and reaches into the middle channel
set free [expr { $right - $left - 4 * $bank_width - 2 * $calendar_width - 2 * $back_gap }]
set side_channel [expr { ($free - ($table_width - $calendar_width)) / 3.0 }]
set min_channel [expr { 14.0 + 2 * [lindex $::env(MACRO_ROWS_HALO_X) 0] }]
if { $side_channel < $min_channel } {
  utl::error FLW 4 "channels of [format %.2f $side_channel] um leave rows too short for taps"
}

# room for hold buffers: five a memory input in the channel that its pins face
set halo_x [lindex $::env(MACRO_ROWS_HALO_X) 0]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr { double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu }]

proc check_hold_room { name insts width height } {
  set inputs 0
  foreach inst $insts {
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
        incr inputs
      }
    }
  }
  set needed [expr { 5 * $inputs * $::buffer_area }]
  set room [expr { ($width - 2 * $::halo_x) * $height }]
  utl::info FLW 7 "$name channel: $inputs memory inputs, [format %.0f $needed] um2 of hold buffers in [format %.0f $room] um2"
  if { $needed > 0.3 * $room } {
    utl::error FLW 8 "too little room for hold buffers in the $name channel"
  }
}

set bank_stack [expr { [snap_up $bank_height $step_y] + $bank_height }]
check_hold_room transmit [concat {*}$tx_pairs] $side_channel $bank_stack
check_hold_room middle [list [dict get $calendars tx] $table [dict get $calendars rx]] $side_channel \
  [expr { [snap_up $calendar_height $step_y] + $table_height }]
check_hold_room receive [concat {*}$rx_pairs] $side_channel $bank_stack

# the logic passes over every column to reach the pins on the north edge
set top [expr { double([$core yMax]) / $dbu }]
set strip [expr { $top - $bottom - $bank_stack - [lindex $::env(MACRO_ROWS_HALO_Y) 0] }]
if { $strip < 14.0 } {
  utl::error FLW 9 "[format %.2f $strip] um of rows above the memories, too few for the logic under the pins"
}

utl::info FLW 5 "slice channels [format %.2f $side_channel] um at the banks, [format %.2f [expr { $side_channel + $table_width - $calendar_width }]] um in the middle, [format %.2f $strip] um above"

proc place_memory { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc place_column { insts x orient } {
  set y $::bottom
  foreach inst $insts {
    place_memory $inst $x $y $orient
    set y [expr { $::bottom + [snap_up [expr { $y - $::bottom + [lindex [master_size $inst] 1] }] $::step_y] }]
  }
}

proc on_sites { x rounding } {
  expr { $::left + [$rounding [expr { $x - $::left }] $::site_width] }
}
set x_tx_inner [on_sites [expr { $left + $bank_width + $side_channel }] snap_up]
set x_tx_calendar [on_sites [expr { $x_tx_inner + $bank_width + $back_gap }] snap_up]
set x_rx_outer [on_sites [expr { $right - $bank_width }] snap_down]
set x_rx_inner [on_sites [expr { $x_rx_outer - $side_channel - $bank_width }] snap_down]
set x_rx_calendar [on_sites [expr { $x_rx_inner - $back_gap - $calendar_width }] snap_down]

place_column [lindex $tx_pairs 0] $left MY
place_column [lindex $tx_pairs 1] $x_tx_inner R0
place_column [list [dict get $calendars tx] $table] $x_tx_calendar MY
place_column [dict get $calendars rx] $x_rx_calendar R0
place_column [lindex $rx_pairs 1] $x_rx_inner MY
place_column [lindex $rx_pairs 0] $x_rx_outer R0

foreach inst [block_macros] {
  set box [$inst getBBox]
  utl::info FLW 6 [format "%-40s %-16s %-4s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }]]
}

# Cells packed against a pin face crowd its pin access and the wires that come over the memory to
# reach it, which overflowed M6 at the mouth of the transmit channel. A soft blockage keeps the first
# 2.16 um past the halo free in global placement; repair and hold buffers may still use it.
set face_depth [expr { round(($halo_x + 2.16) * $dbu) }]
foreach inst [block_macros] {
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { [$box xMin] - $face_depth }] [$box yMin] \
      [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [$box xMax] [$box yMin] \
      [expr { [$box xMax] + $face_depth }] [$box yMax]]
  }
  $blockage setSoft
}

# The rows over the receive calendar lie between memories whose pins face away from them, so their
# cells reach the receive banks only over the bank column, where M6 overflowed. A soft blockage sends
# that logic into the receive channel or the strip above the memories.
set notch [list [expr { round($x_rx_calendar * $dbu) }] \
  [expr { round(($bottom + [snap_up $calendar_height $step_y]) * $dbu) }] \
  [expr { round($x_rx_inner * $dbu) }] [expr { round(($bottom + $bank_stack) * $dbu) }]]
[odb::dbBlockage_create [ord::get_db_block] {*}$notch] setSoft
