source $::env(DESIGN_DIR)/../common/query.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

# slices in two rows on the west four fifths, the first half south; the north row is
# mirrored so that every pin edge faces the spine, which takes the height between the rows
set slices [instances_of_master ssm_slice]
set count [llength $slices]
if { $count == 0 } {
  utl::error FLW 30 "no slice instances"
}
set per_row [expr { ($count + 1) / 2 }]
lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [site_pitch] site_width row_height
set core [$block getCoreArea]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# slice pins fall on the top's M5 tracks when a slice stands on a multiple of the site and the track pitch
set step_x 0.432
set gap [snap_up 4.0 $step_x]
set slice_span [expr { $die_width * 4 / 5 }]
set row_width [expr { $per_row * $slice_width + ($per_row - 1) * $gap }]
if { $row_width > $slice_span } {
  utl::error FLW 31 "$per_row slices take [format %.2f $row_width] um, more than [format %.2f $slice_span]"
}
set x0 $step_x
set y_south [snap_up $core_bottom $row_height]
set y_north [snap_down [expr { $core_top - $slice_height }] $row_height]
set spine [expr { $y_north - $y_south - $slice_height }]
if { $spine < 30.0 } {
  utl::error FLW 32 "two rows of slices [format %.2f $slice_height] um tall leave a spine of [format %.2f $spine] um"
}

foreach inst $slices {
  if { ![regexp {u_slice([0-9]+)} [$inst getName] -> index] } {
    utl::error FLW 33 "slice [$inst getName] has no index"
  }
  set column [expr { $index % $per_row }]
  set x [expr { $x0 + $column * [snap_up [expr { $slice_width + $gap }] $step_x] }]
  if { $index < $per_row } {
    place_macro -macro_name [$inst getName] -location [list $x $y_south] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $y_north] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}
utl::info FLW 34 "$count slices [format %.3f $slice_width] x [format %.3f $slice_height], spine from [format %.2f [expr { $y_south + $slice_height }]] to [format %.2f $y_north]"

# keep-out in the northeast corner: no rows, no cells, no signal wiring on M1 to M5
set keepout [list [expr { $die_width - 114.0 }] [expr { $die_height - 95.0 }] $die_width $die_height]
lassign [lmap value $keepout { expr { round($value * $dbu) } }] kx1 ky1 kx2 ky2
odb::dbBlockage_create $block $kx1 $ky1 $kx2 $ky2
foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] $kx1 $ky1 $kx2 $ky2
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $ky1 || [$box xMax] <= $kx1 } {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr { ($kx1 - [lindex $origin 0]) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}

# east column below the keep-out: the client port and the port side of its collector, the APB
# register file, the timebase's input register and the domain synchronizers. Without a region the
# placer draws them into the spine and leaves the client pins a long way off. Spine and column-tap
# registers stay free, so that they sit by their slices.
set east_patterns {
  u_client_port.* u_apb_regfile.* u_timebase.port_time* u_reset_control.u_core_sync.*
  u_reset_control.u_apb_sync.* u_reset_control.core_ready*
  u_client_collector.reserved* u_client_collector.slot\[* u_client_collector.slot_port*
  u_client_collector.issue_port* u_client_collector.issue_delay* u_client_collector.g_entry*
  u_client_collector.write_ptr* u_client_collector.read_ptr* u_client_collector.out_*
}
set column [list [expr { round($slice_span * $dbu) }] [$core yMin] [$core xMax] $ky1]
set region [odb::dbRegion_create $block east_column]
odb::dbBox_create $region {*}$column
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_column]
set members 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $east_patterns {
    if { [string match $pattern $name] } {
      $group addInst $inst
      incr members
      break
    }
  }
}
# the logic between the members follows them: a cell joins when all that it drives, or all that
# drives it, is in the group already
proc group_side_full { inst group outputs } {
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal] != $outputs } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst || [$other isOutputSignal] == $outputs } {
        continue
      }
      set owner [[$other getInst] getGroup]
      if { $owner eq "NULL" || [$owner getName] ne [$group getName] } {
        return 0
      }
      incr found
    }
  }
  return [expr { $found > 0 }]
}

set free {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst getGroup] eq "NULL" && ![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE" } {
    lappend free $inst
  }
}
for { set pass 0 } { $pass < 16 } { incr pass } {
  set left {}
  foreach inst $free {
    if { [group_side_full $inst $group 1] || [group_side_full $inst $group 0] } {
      $group addInst $inst
      incr members
    } else {
      lappend left $inst
    }
  }
  if { [llength $left] == [llength $free] } {
    break
  }
  set free $left
}
utl::info FLW 36 "east column region [format {%.2f %.2f %.2f %.2f} {*}[lmap value $column { expr { double($value) / $dbu } }]]: $members instances"
