source $::env(FLOW_DIR)/session.tcl

read_db $build/5_global.odb
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# scan_en and test_mode are held by case analysis here but switch in test, so their trees are built too
estimate_parasitics -placement
repair_design {*}[hook repair_options]

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)

detailed_placement
check_placement -verbose
hook checks placement clocked timed

write_db $build/6_placed.odb
write_def $build/6_placed.def
