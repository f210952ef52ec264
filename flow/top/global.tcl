source $::env(FLOW_DIR)/session.tcl

read_db $build/4_power.odb
source $::env(FLOW_DIR)/constrain.tcl

# the slices block M1 to M6, so only M7 crosses them
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
# the placer would buffer the spine buses in cells of every size, so it leaves the netlist alone and the
# resize stage plans their repeaters; it would also spread the spine's registers along the buses, but the
# walker's registers drive the slices of both rows and belong beside it
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place(density) {*}[hook place_options]

source $::env(FLOW_DIR)/top/spine_drivers.tcl
file mkdir $build/reports
set report [open $build/reports/spine_drivers.txt w]
move_spine_drivers [ord::get_db_block] $report
close $report

hook checks clocked timed

source $::env(FLOW_DIR)/top/scan_stitch.tcl

write_db $build/5_global.odb
write_def $build/5_global.def
