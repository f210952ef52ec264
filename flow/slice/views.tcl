source $::env(FLOW_DIR)/session.tcl

read_db $build/7_placed.odb

# the top drives the slice pins with its own cells, so the views leave the port drivers out
set ::timing_view 1
set ::test_ports_free 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
hook checks timed

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
