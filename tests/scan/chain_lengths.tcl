proc report_lengths {log} {
    set file [open $log]
    set lengths {}
    while {[gets $file line] >= 0} {
        if {[regexp {chain ([0-9]+)(?: on \S+)?: ([0-9]+) flops} $line -> chain length]} {
            dict set lengths $chain $length
        }
    }
    close $file
    if {![dict size $lengths]} {
        error "$log reports no scan chain"
    }
    return $lengths
}

# spare flops stand tied off, outside the chains
proc scan_flops {netlist} {
    set file [open $netlist]
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s+(\S+)} $line -> name] && ![string match spare_* $name]} {
            incr count
        }
    }
    close $file
    return $count
}

# a report from another run than the netlist's would give the simulation wrong lengths
proc check_count {lengths netlist} {
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    set count [scan_flops $netlist]
    if {$total != $count} {
        error "the chains hold $total flops, but $netlist has $count scan flops"
    }
}

lassign $argv output slice_log slice_netlist top_log top_netlist

set slice [report_lengths $slice_log]
check_count $slice $slice_netlist
set slice_chains [dict size $slice]

# top chain 4s + k is chain k of slice s
if {$top_log ne ""} {
    set top [report_lengths $top_log]
    check_count $top $top_netlist
    set lengths {}
    set own_chains [lsort -integer [dict keys $top]]
    set first_own [lindex $own_chains 0]
    if {$first_own % $slice_chains} {
        error "the top's own chains start at $first_own, inside a slice's group"
    }
    for {set chain 0} {$chain < $first_own} {incr chain} {
        lappend lengths [dict get $slice [expr {$chain % $slice_chains}]]
    }
    foreach chain $own_chains {
        if {$chain != [llength $lengths]} {
            error "top chain [llength $lengths] is missing"
        }
        lappend lengths [dict get $top $chain]
    }
} else {
    set lengths [lmap chain [lsort -integer [dict keys $slice]] {dict get $slice $chain}]
}

set file [open $output w]
puts $file "package scan_chains_pkg;"
puts $file "  localparam int CHAINS = [llength $lengths];"
puts $file "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "endpackage"
close $file
puts "[llength $lengths] chains, [join $lengths { }] flops"
