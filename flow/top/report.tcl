source $::env(FLOW_DIR)/session.tcl

read_db $build/6_placed.odb
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pin} > $reports/placed_setup.txt
report_checks -path_delay max -group_path_count 1000 -format end > $reports/placed_setup_ends.txt
report_checks -path_delay min -group_path_count 20 > $reports/placed_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.txt
hook report $reports $corner
hook checks timed

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $units / $units}]
}
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $reports/placed_summary.txt w]
puts $summary [format "corner             %s" $corner]
puts $summary [format "worst slack        %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative     %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "cells              %d" $cells]
puts $summary [format "cell area          %.1f um2" $cell_area]
puts $summary [format "row area           %.1f um2" $core_area]
puts $summary [format "macro area         %.1f um2" $macro_area]
close $summary

source $::env(FLOW_DIR)/top/regions.tcl
puts [exec cat $reports/placed_summary.txt $reports/regions.txt]
