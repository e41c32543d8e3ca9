add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, upright M5 stripes and M6 stripes, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing $::env(PDN_M6_SPACING) \
  -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# bank supply pins are M4 rails, joined by the M5 stripes that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid banks -layers {M4 M5}
