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

# M7 straps take about 12% of the tracks, which leaves the rest for signals over the slices
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# mesh for the bumps, one strap of each supply every 11.25 um at the layers' widest legal strap
# With the slices' 79 mW each counted at the top, straps of 1.6 um every 22.5 um dropped 14.7% at SS.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.625 -pitch 11.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.625 -pitch 11.25 -offset 5.0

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
