source $::env(FLOW_DIR)/session.tcl

read_db $build/7_placed.odb
set ::test_ports_free 0
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pin} > $reports/placed_setup_$corner.txt
report_checks -path_delay max -group_path_count 1000 -format end > $reports/placed_setup_ends_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical_$corner.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/placed_hold_$corner.txt
hook report $reports $corner
hook checks timed

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set summary [open $reports/placed_summary_$corner.txt w]
puts $summary [format "corner             %s" $corner]
puts $summary [format "worst slack        %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative     %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "worst hold slack   %.1f ps (ideal clocks)" [sta::worst_slack -min]]
puts $summary [format "cells              %d" $cells]
puts $summary [format "cell area          %.1f um2" $cell_area]
puts $summary [format "tap area           %.1f um2" $tap_area]
puts $summary [format "macro area         %.1f um2" $macro_area]
puts $summary [format "core area          %.1f um2" $core_area]
puts $summary [format "utilization        %.1f %%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $reports/placed_summary_$corner.txt]

# congestion estimate, on a global route that is not kept
if {$corner eq "slow"} {
    set_routing_layers -signal M2-M6 -clock M2-M6
    global_route -verbose -allow_congestion -congestion_report_file $reports/placed_congestion.rpt
}
