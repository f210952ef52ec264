source $::env(FLOW_DIR)/session.tcl

read_db $build/5_global.odb
source $::env(FLOW_DIR)/constrain.tcl

source $::env(FLOW_DIR)/spares.tcl

write_db $build/6_spares.odb
write_def $build/6_spares.def
