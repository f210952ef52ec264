proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

# inputs
set label resolve_sdc
foreach name {RESOLVE_STEP RESOLVE_LABEL RESOLVE_CORNER RESOLVE_LIBS RESOLVE_WORK RESOLVE_DESIGN RESOLVE_NETLIST \
        RESOLVE_SPEF RESOLVE_SDC RESOLVE_OUTPUT THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set label $::env(RESOLVE_LABEL)
set step $::env(RESOLVE_STEP)
set corner $::env(RESOLVE_CORNER)
if {$step ni {write compare}} {
    fail "unknown step $step"
}
if {[llength $corner] != 1} {
    fail "a session times one corner, not $corner"
}
set sdc [expr {$step eq "write" ? $::env(RESOLVE_SDC) : $::env(RESOLVE_OUTPUT)}]
foreach file [concat $::env(RESOLVE_NETLIST) $::env(RESOLVE_SPEF) $sdc $::env(RESOLVE_LIBS)] {
    if {![file isfile $file]} {
        fail "no file $file"
    }
}
set work $::env(RESOLVE_WORK)
file mkdir $work
set figures_file $work/original.figures
set_thread_count $::env(THREADS)

# routed level at one corner, as sign-off times it
define_corners $corner
foreach library $::env(RESOLVE_LIBS) {
    read_liberty -corner $corner $library
}
read_verilog $::env(RESOLVE_NETLIST)
link_design $::env(RESOLVE_DESIGN)
read_spef $::env(RESOLVE_SPEF)

# delays before the constraints, so that the libraries' own messages come out here and not in the sdc's
report_worst_slack -max

# constraints
# the flow's switches (timing_view, test_ports_free and SLICE_TYPICAL_ONLY) change what a mode sdc sets,
# so none may reach this session from the caller's environment
unset -nocomplain ::timing_view ::test_ports_free ::env(SLICE_TYPICAL_ONLY)
set ::clock_tree_built 1
with_output_to_variable messages {
    set failed [catch {read_sdc $sdc} error]
}
puts -nonewline $messages
if {$failed} {
    fail "[file tail $sdc] can't be read: $error"
}
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages message]} {
    fail "[file tail $sdc] reads with a message: $message"
}

# propagated clocks
# sign-off times the built tree, and the copy must say so itself, since the integrator's timer reads nothing else
if {$step eq "write"} {
    set_propagated_clock [all_clocks]
} else {
    if {[info commands at_mean_arrival] ne ""} {
        fail "[file tail $sdc] defines at_mean_arrival, so it reads the helper"
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual] && ![$clock is_propagated]} {
            fail "[file tail $sdc] leaves clock [get_name $clock] ideal"
        }
    }
}

proc reference_pins {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {line clock pin} [regexp -all -inline -line \
            {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        dict set pins $clock $pin
    }
    set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay } $text]]
    return [list $delays [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin } $text] $pins]
}

proc worst {paths} {
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} {
        return none
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# worst slacks overall and on port paths, constrained endpoints and the timer's own checks
proc figures {} {
    set found {}
    foreach {check delay} {setup max hold min} {
        dict set found $check [sta::worst_slack -$delay]
        dict set found ${check}_in [worst [find_timing_paths -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 1]]
        dict set found ${check}_out [worst [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1]]
        set ends [lmap path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
            get_full_name [get_property $path endpoint]
        }]
        dict set found ${check}_endpoints [llength [lsort -unique $ends]]
    }
    with_output_to_variable report { check_setup -verbose }
    dict set found checks [string trim $report]
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $report -> unconstrained
    dict set found unconstrained $unconstrained
    return $found
}

# stand-alone copy and the original's figures, from the one session
if {$step eq "write"} {
    file delete $figures_file
    set output $::env(RESOLVE_OUTPUT)
    file mkdir [file dirname $output]
    write_sdc $output

    lassign [reference_pins $output] delays referenced pins
    if {!$delays} {
        fail "[file tail $output] has no port delay"
    }
    if {$referenced != $delays} {
        fail "[expr {$delays - $referenced}] of $delays port delays in [file tail $output] have no reference pin, so the helper saw no clock tree"
    }
    dict for {clock pin} $pins {
        puts "reference $label $clock: $pin"
    }

    set record [figures]
    set channel [open $figures_file w]
    puts $channel $record
    close $channel
    puts "WROTE $label at $corner: $delays port delays, [file normalize $output]"
    puts "TIMED $label original: setup [format %.3f [dict get $record setup]] ps, hold [format %.3f [dict get $record hold]] ps"
    exit 0
}

# the stand-alone copy in a fresh session, against the original at the same corner
if {![file isfile $figures_file]} {
    fail "no figures of the original ($figures_file)"
}
set channel [open $figures_file]
set original [read $channel]
close $channel
set resolved [figures]

# the kit's libraries are in picoseconds
set tolerance 0.5
set faults {}
set largest 0.0
set rows {}
foreach key {setup hold setup_in setup_out hold_in hold_out} {
    set was [dict get $original $key]
    set now [dict get $resolved $key]
    if {$was eq "none" || $now eq "none"} {
        if {$was ne $now} {
            lappend faults "$key $now against $was"
        }
        lappend rows [format "%-22s %12s %12s" $key $now $was]
        continue
    }
    set difference [expr {abs($now - $was)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
        lappend faults [format "%s %.3f ps against %.3f ps" $key $now $was]
    }
    lappend rows [format "%-22s %12.3f %12.3f" $key $now $was]
}
foreach key {setup_endpoints hold_endpoints unconstrained} {
    set was [dict get $original $key]
    set now [dict get $resolved $key]
    if {$now != $was} {
        lappend faults "$key $now against $was"
    }
    lappend rows [format "%-22s %12d %12d" $key $now $was]
}
if {[dict get $resolved checks] ne [dict get $original checks]} {
    lappend faults "check_setup reports differ"
    puts "check_setup, stand-alone:\n[dict get $resolved checks]"
    puts "check_setup, original:\n[dict get $original checks]"
}

puts [format "%-22s %12s %12s" $label stand-alone original]
puts [join $rows \n]

set summary [format "setup %.3f ps (original %.3f), hold %.3f ps (original %.3f), largest difference %.3f ps, %d setup and %d hold endpoints, %d unconstrained" \
    [dict get $resolved setup] [dict get $original setup] [dict get $resolved hold] [dict get $original hold] \
    $largest [dict get $resolved setup_endpoints] [dict get $resolved hold_endpoints] [dict get $resolved unconstrained]]
if {[llength $faults]} {
    fail "[join $faults {, }]; $summary"
}
puts "PASS $label: $summary"
