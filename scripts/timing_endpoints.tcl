set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
set limit [expr {[info exists ::env(TIMING_SLACK_MAX)] ? $::env(TIMING_SLACK_MAX) : 0.0}]
set_thread_count $::env(THREADS)

# inputs
foreach name {TIMING_LIBS TIMING_NETLISTS TIMING_SPEFS TIMING_SDC TIMING_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL timing endpoints $corner: $name is not set"
        exit 1
    }
}
foreach file [concat $::env(TIMING_NETLISTS) $::env(TIMING_SDC)] {
    if {![file isfile $file]} {
        puts "FAIL timing endpoints $corner: no file $file"
        exit 1
    }
}

# design
foreach library $::env(TIMING_LIBS) {
    read_liberty $library
}
foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TIMING_TOP)

# parasitics, each entry a file or an instance path and a file
foreach entry $::env(TIMING_SPEFS) {
    lassign [split $entry =] first second
    if {$second eq ""} {
        read_spef $first
    } else {
        foreach cell [get_cells -quiet $first] {
            read_spef -path [get_full_name $cell] $second
        }
    }
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# every endpoint below the limit, with its start
file mkdir $reports
foreach {check delay} {setup max hold min} {
    set table [open $reports/${check}_endpoints.tsv w]
    puts $table "endpoint\tstartpoint\tslack_ps"
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $table [format "%s\t%s\t%.1f" $end $start [get_property $path slack]]
    }
    close $table
    puts [format "%s: %d endpoints at or below %.1f ps, worst %.1f ps" $check [llength $paths] $limit \
        [sta::worst_slack -[string map {setup max hold min} $check]]]
    report_checks -path_delay $delay -group_path_count 40 -format full_clock_expanded -fields {slew cap fanout} \
        > $reports/${check}_paths.rpt
}
