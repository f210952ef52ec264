set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set_thread_count $::env(THREADS)

# inputs
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL clock report $corner: no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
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
    puts "FAIL clock report $corner: [llength $slices] copies of $::env(SLICE) linked, not $::env(SLICE_COPIES)"
    exit 1
}

# parasitics and the functional constraints
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

file mkdir $reports
report_clock_latency -digits 1 > $reports/latency.rpt
report_clock_skew -digits 1 > $reports/skew_setup.rpt
report_clock_skew -hold -digits 1 > $reports/skew_hold.rpt

# a register's insertion delay is midway between its early and late arrival
proc insertion {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# register clock pins by instance, without macros and clock gates, as in the sign-off figures
proc sinks {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell ref_name] in $::env(MACROS)} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            dict set found [get_full_name $cell] $pin
        }
    }
    return $found
}

# registers that launch or capture the paths found
proc path_registers {args} {
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 4 {*}$args] {
        foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
            if {![get_property $pin is_port]} {
                dict set found [get_full_name [get_property $pin instance]] 1
            }
        }
    }
    return $found
}

proc worst_offset {cells latency mean} {
    set worst 0.0
    foreach cell $cells {
        set worst [expr {max($worst, abs([dict get $latency $cell] - $mean))}]
    }
    return $worst
}

set summary [open $reports/summary.txt w]
proc say {line} {
    puts $::summary $line
    puts $line
}
proc figure {name value} {
    puts [format "FIGURE %s %.4f" $name [expr {$value / 1000.0}]]
}

# registers on the paths of the top's ports and of the slice boundary
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
    foreach pin [get_pins -of_objects $slice] {
        if {[get_property $pin name] eq $::env(SLICE_CLOCK)} continue
        if {[get_property $pin direction] eq "input"} {
            lappend slice_inputs $pin
        } else {
            lappend slice_outputs $pin
        }
    }
}
set port_registers [dict merge [path_registers -from $inputs] [path_registers -to [all_outputs]]]
set boundary_registers [dict merge [path_registers -through $slice_inputs] [path_registers -through $slice_outputs]]

# insertion delay and skew by clock and level
# only the skew at port registers has a bound, the larger of 5% of the period and 30 ps as in the
# sign-off limits, so insertion delay is reported without one
say "corner $corner, mode func, times in ps"
set failures {}
set top_means {}
foreach clock [lsort [lmap one [all_clocks] { get_full_name $one }]] {
    set registers [sinks $clock]
    if {![dict size $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set latency [dict map {cell pin} $registers { insertion $pin }]
    lassign [spread [dict values $latency]] least mean most
    set period [get_property [get_clocks $clock] period]
    set bound [expr {max(0.05 * $period, 30.0)}]

    say ""
    say [format "clock %s, period %.0f, %d registers" $clock $period [dict size $registers]]
    say [format "  %-24s %6s %8s %8s %8s %8s" level registers least mean most skew]
    set top_latency {}
    dict for {cell time} $latency {
        if {![string match u_slice_* $cell]} {
            lappend top_latency $time
        }
    }
    if {[llength $top_latency]} {
        lassign [spread $top_latency] top_least top_mean top_most
        dict set top_means $clock $top_mean
        say [format "  %-24s %6d %8.1f %8.1f %8.1f %8.1f" "top" [llength $top_latency] $top_least $top_mean $top_most [expr {$top_most - $top_least}]]
    }

    set slice_worst_skew ""
    set slice_worst_insertion ""
    foreach slice $slices {
        set name [get_full_name $slice]
        set entry [get_pins $name/$::env(SLICE_CLOCK)]
        if {$clock ni [lmap one [get_property $entry clocks] { get_full_name $one }]} continue
        set entry_time [insertion $entry]
        set inside {}
        dict for {cell time} $latency {
            if {[string match $name/* $cell]} {
                lappend inside [expr {$time - $entry_time}]
            }
        }
        lassign [spread $inside] inside_least inside_mean inside_most
        set skew [expr {$inside_most - $inside_least}]
        say [format "  %-24s %6d %8.1f %8.1f %8.1f %8.1f   (pin at %.1f, inside the slice)" $name [llength $inside] $inside_least $inside_mean $inside_most $skew $entry_time]
        if {$slice_worst_skew eq "" || $skew > $slice_worst_skew} {
            set slice_worst_skew $skew
        }
        if {$slice_worst_insertion eq "" || $inside_mean > $slice_worst_insertion} {
            set slice_worst_insertion $inside_mean
        }
    }
    say [format "  %-24s %6d %8.1f %8.1f %8.1f %8.1f" "flat" [dict size $registers] $least $mean $most [expr {$most - $least}]]
    figure flat_clock_latency_${clock}_${corner}_ns $mean
    figure flat_clock_skew_${clock}_${corner}_ns [expr {$most - $least}]
    if {$slice_worst_skew ne ""} {
        figure slice_clock_latency_${clock}_${corner}_ns $slice_worst_insertion
        figure slice_clock_skew_${clock}_${corner}_ns $slice_worst_skew
    }

    # port registers against the mean of every register of the clock
    set port_cells {}
    set boundary_cells {}
    dict for {cell time} $latency {
        if {[dict exists $port_registers $cell]} {
            lappend port_cells $cell
        }
        if {[dict exists $boundary_registers $cell]} {
            lappend boundary_cells $cell
        }
    }
    foreach {label key cells} [list "top ports" port $port_cells "slice boundary" boundary $boundary_cells] {
        if {![llength $cells]} {
            say [format "  %-24s no registers" $label]
            continue
        }
        set offset [worst_offset $cells $latency $mean]
        set verdict [expr {$offset <= $bound ? "within" : "over"}]
        say [format "  %-24s %6d registers, worst %.1f from the mean, %s the bound of %.1f" $label [llength $cells] $offset $verdict $bound]
        figure flat_${key}_skew_${clock}_${corner}_ns $offset
        if {$offset > $bound} {
            lappend failures [format "%s skew of %s %.1f ps over %.1f ps" $label $clock $offset $bound]
        }
    }
}

# clk and cfg_clk come from one source, so their trees should match at the top's registers
if {[dict size $top_means] > 1} {
    set times [dict values $top_means]
    set difference [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    say ""
    say [format "insertion at the top's registers: %s, %.1f apart (reported, no bound)" \
        [join [lmap {clock time} $top_means { format "%s %.1f" $clock $time }] ", "] $difference]
    figure clock_latency_difference_${corner}_ns $difference
}
close $summary

if {[llength $failures]} {
    puts "FAIL clock report $corner: [join $failures {, }]"
    exit 1
}
puts "PASS clock report $corner"
