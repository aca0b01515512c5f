add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps are twice the width of the top's, since the drop at the client-state table stood
# above the slice's share of the budget with 0.12 um
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: the core's M5 straps cross their M4 supply bars
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -cells {fakeram7_256x34 fakeram7_256x32 fakeram7_128x64} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid memories -layers {M4 M5}
