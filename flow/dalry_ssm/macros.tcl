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
