source $::env(FLOW_DIR)/session.tcl

read_db $build/3_taps.odb
source $::env(FLOW_DIR)/constrain.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine band and walker
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing 0.072 -pitch $power(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -spacing 0.096 -pitch $power(m6_pitch) -offset 0.513

# straps and mesh over the whole die
# each rail has an M9 strap every 10 um, so a 16 um bump covers at least one of its own
add_pdn_stripe -grid core -layer M7 -width $power(m7_width) -pitch $power(m7_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $power(mesh_width) -pitch $power(mesh_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $power(mesh_width) -pitch $power(mesh_pitch) -offset 2.0

# vias
# V6 and V7 arrays need a cut pitch of 0.078 and V8 arrays 0.114 to keep the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice supply pins
define_pdn_grid -name slices -macro -cells $floorplan(slice) -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

source $::env(FLOW_DIR)/top/bumps.tcl

write_db $build/4_power.odb
write_def $build/4_power.def
