source $::env(FLOW_DIR)/session.tcl

read_db $build/3_taps.odb
source $::env(FLOW_DIR)/constrain.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, the m6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -pitch $power(m5_pitch) -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -pitch $power(m6_pitch) -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid, m5 straps across the macros' m4 supply stripes
define_pdn_grid -name sram -macro -cells $floorplan(sram) -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $power(m5_width) -pitch $power(m5_pitch) -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
hook checks power_grid

write_db $build/4_power.odb
write_def $build/4_power.def
