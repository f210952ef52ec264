source $::env(FLOW_DIR)/session.tcl

read_db $build/2_floorplan.odb
source $::env(FLOW_DIR)/constrain.tcl

tapcell -distance $taps(distance) \
    -tapcell_master $taps(cell) \
    -endcap_master $taps(cell) \
    -halo_width_x $taps(halo_x) \
    -halo_width_y $taps(halo_y)

source $::env(FLOW_DIR)/scan_swap.tcl

write_db $build/3_taps.odb
write_def $build/3_taps.def
