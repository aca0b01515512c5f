add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and the slice's straps in the spine and the east column
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# slice columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ssm_slice"} {
    set box [$inst getBBox]
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set columns [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# The drop solver draws a slice's whole current where its M6 pins cross its centre line, so the
# M7 and M9 straps come in VDD and VSS pairs that straddle every slice's centre line.
# Straps of 0.544 um, the widest in M7's width table, every 12.636 um leave 89% of the tracks
# over the slices to signals.
set m7_pitch [expr {$column_pitch / 12}]
set m7_spacing 0.2
set m7_offset [expr {fmod([lindex $columns 0] - (0.544 + $m7_spacing) / 2 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# mesh for the bumps, 2 um straps at half the M7 pitch, 1.16 um apart where 1 um is the least
set mesh_pitch [expr {$column_pitch / 24}]
set mesh_spacing [expr {$mesh_pitch / 2 - 2.0}]
set m9_offset [expr {fmod([lindex $columns 0] - (2.0 + $mesh_spacing) / 2 - $core_x, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing $mesh_spacing -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ssm_slice -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
