# supply: rails on M1 and M2, straps on M5 and M6 in the north band and the
# channels, M7 straps north-south over everything, and an M8 and M9 mesh
# with the supply pins on M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays above M5 break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: supply pins on M4, crossed by M5 straps of their own
define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram7_256x256} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# partitions: supply pins on M6, reached from the M7 straps
define_pdn_grid -name partitions -macro -cells gsdf_part -halo {1 1 1 1} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
