source $::env(FLOW_DIR)/session.tcl

read_db $build/6_spares.odb
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

estimate_parasitics -placement
repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
hook checks placement power_grid clocked timed

write_db $build/7_placed.odb
write_def $build/7_placed.def
write_verilog $build/7_placed.v
