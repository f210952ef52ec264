source $::env(FLOW_DIR)/session.tcl

read_db $build/10_a1.odb

# the top drives the slice pins with its own cells, so the views leave the port drivers out
set ::timing_view 1
set ::test_ports_free 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
hook checks timed

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

# the view's clock-tree arcs give only the earliest and the latest register, so the mean clock arrival at
# the slice's registers from its clock pin, which the top's trees meet, is written beside it
set latency [open $build/views/${design}_$corner.clock w]
puts $latency [format "mean_register_latency %.4f" [mean_clock_arrival clk]]
close $latency

# the kit has one set of wire rules, so one spef serves every corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    file mkdir $build/final
    write_verilog $build/final/$design.v
    write_spef $build/final/$design.spef
    write_sdc $build/final/$design.sdc
}
