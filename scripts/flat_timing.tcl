set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set_thread_count $::env(THREADS)

# inputs
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL flat timing $mode $corner: no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
        exit 1
    }
}

# netlists of both levels
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [get_cells -filter "ref_name == $::env(SLICE)" *]
if {[llength $slices] != $::env(SLICE_COPIES)} {
    puts "FAIL flat timing $mode $corner: [llength $slices] copies of $::env(SLICE) linked, not $::env(SLICE_COPIES)"
    exit 1
}

# parasitics of the top and of every slice copy
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# extraction coverage
# tie outputs and spare cells drive nothing and have no parasitics, so only a driver with a load counts
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
        incr unannotated
    }
}

# reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/hold.rpt

# paths across the slice boundary
set into {}
set out_of {}
foreach slice $slices {
    foreach pin [get_pins -of_objects $slice] {
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
}
report_checks -path_delay max -through $into -group_path_count 10 -format full_clock_expanded > $reports/into_slices_setup.rpt
report_checks -path_delay min -through $into -group_path_count 10 -format full_clock_expanded > $reports/into_slices_hold.rpt
report_checks -path_delay max -through $out_of -group_path_count 10 -format full_clock_expanded > $reports/out_of_slices_setup.rpt
report_checks -path_delay min -through $out_of -group_path_count 10 -format full_clock_expanded > $reports/out_of_slices_hold.rpt

proc worst_through {pins delay} {
    set worst ""
    foreach end [find_timing_paths -path_delay $delay -through $pins -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# summary
# the kit's libraries and the constraints are in picoseconds
set summary [open $reports/summary.txt w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set lines [list \
    [format "mode %s, corner %s, %d slice copies" $mode $corner [llength $slices]] \
    [format "%-28s %10.1f ps" "setup worst slack" $setup] \
    [format "%-28s %10.1f ps" "setup total negative" [sta::total_negative_slack -max]] \
    [format "%-28s %10.1f ps" "hold worst slack" $hold] \
    [format "%-28s %10.1f ps" "hold total negative" [sta::total_negative_slack -min]]]
foreach {label pins} [list "into the slices" $into "out of the slices" $out_of] {
    foreach {check delay} {setup max hold min} {
        set worst [worst_through $pins $delay]
        if {$worst eq ""} {
            lappend lines [format "%-28s %10s" "$check $label" "no path"]
        } else {
            lappend lines [format "%-28s %10.1f ps" "$check $label" $worst]
        }
    }
}
lappend lines [format "%-28s %10d" "unannotated loaded drivers" $unannotated]
foreach line $lines {
    puts $summary $line
    puts $line
}
close $summary

puts [format "FIGURE flat_setup_slack_%s_%s_ns %.4f" $mode $corner [expr {$setup / 1000.0}]]
puts [format "FIGURE flat_hold_slack_%s_%s_ns %.4f" $mode $corner [expr {$hold / 1000.0}]]

# verdict
set failures {}
if {$setup < 0} {
    lappend failures "setup slack [format %.1f $setup] ps"
}
if {$hold < 0} {
    lappend failures "hold slack [format %.1f $hold] ps"
}
if {$unannotated} {
    lappend failures "$unannotated loaded drivers without parasitics"
}
if {[llength $failures]} {
    puts "FAIL flat timing $mode $corner: [join $failures {, }]"
    exit 1
}
puts "PASS flat timing $mode $corner"
