source $::env(FLOW_DIR)/session.tcl

read_db $build/8_cts.odb

foreach library $::env(LIBS_FAST) {
    if {$library ni $::env(LIBS_SLOW)} {
        read_liberty $library
    }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)

set ::clock_tree_built 1
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set reports $build/reports
file mkdir $reports

# global route
# no -allow_congestion, so the stage stops here on overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
set ::test_ports_free 0
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $route(setup_margin)
unset_case_analysis [get_ports $scan(test_ports)]
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# the kit's lef has neither antenna rules nor a diode cell, so this only confirms that nothing is found
check_antennas -report_file $reports/route_antennas.txt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
finish_route

# repair on extracted wires, in the functional mode
read_sdc $::env(SDC)
repair_routed_timing -setup_margin $route(setup_margin) -hold_margin $cts(hold_margin) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# fill
filler_placement $route(fillers)
global_connect
check_placement -verbose

# the router's own markers are counted in the summary and judged at sign-off, so that the hand-off files exist while some are left
hook checks placement power_grid routed antennas clocked timed

write_db $build/9_route.odb
write_def $build/9_route.def
file mkdir $build/final
write_def $build/final/$design.def

# routed timing in the functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/routed_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/routed_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt
report_clock_skew > $reports/routed_skew.txt
report_clock_latency > $reports/routed_latency.txt
report_design_area

detailed_route -check_only -output_drc $reports/routed_drc.rpt
set summary [open $reports/routed_summary.txt w]
puts $summary "router markers [llength [regexp -all -inline {violation type} [exec cat $reports/routed_drc.rpt]]]"
foreach scene {slow fast} {
    puts $summary [format "%-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $summary
puts [exec cat $reports/routed_summary.txt $reports/routed_skew.txt $reports/routed_latency.txt]
