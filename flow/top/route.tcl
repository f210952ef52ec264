source $::env(FLOW_DIR)/session.tcl

read_db $build/7_cts.odb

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

# the platform gives m8 and m9 no resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]
source $::env(FLOW_DIR)/top/timing.tcl

set strip_nets [strip_nets]

# global route
# without -allow_congestion the stage stops here on overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
if {$route(reachable_first)} {
    hook repair_reachable
}
repair_timing -setup -setup_margin $route(setup_margin)
unset_case_analysis [get_ports $scan(test_ports)]
# the north ports are left to the fixes on the routed wires, since their setup and hold both hang on the
# slice trunk, which global routes estimate slower than it routes
set spine [spine_nets]
unset_dont_touch $spine
set_dont_touch $strip_nets
if {$route(hold_repair)} {
    repair_timing -hold -hold_margin $cts(hold_margin)
}
unset_dont_touch $strip_nets
set_dont_touch $spine

read_sdc $::env(SDC)
estimate_parasitics -global_routing
# the functional mode wins back what hold repair took from setup elsewhere
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas
# the kit's lef has neither antenna rules nor a diode cell, so this only confirms that nothing is found
check_antennas -report_file $reports/route_antennas.txt

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# fill
filler_placement $route(fillers)
global_connect
check_placement -verbose

hook checks placement power_grid routed antennas clocked

write_db $build/8_route.odb
write_def $build/8_route.def
file mkdir $build/final
write_def $build/final/$design.def

# routed timing in the functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/routed_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/routed_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/routed_electrical.txt
report_clock_skew > $reports/routed_skew.txt
report_clock_latency > $reports/routed_latency.txt
report_design_area

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/route_drc.rpt]]]
}
set summary [open $reports/routed_summary.txt w]
puts $summary "router markers $markers"
foreach scene {slow fast} {
    puts $summary [format "%-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
foreach scene {slow fast} {
    puts $summary [format "%-5s registers clk %6.1f ps  cfg_clk %6.1f ps" $scene \
        [mean_clock_arrival clk $scene] [mean_clock_arrival cfg_clk $scene]]
}
close $summary
puts [exec cat $reports/routed_summary.txt $reports/routed_skew.txt]
