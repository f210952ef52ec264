source $::env(FLOW_DIR)/session.tcl

read_db $build/4_power.odb
source $::env(FLOW_DIR)/constrain.tcl

set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1

source $::env(FLOW_DIR)/scan_stitch.tcl

hook checks clocked timed

write_db $build/5_global.odb
write_def $build/5_global.def
write_verilog $build/5_global.v
