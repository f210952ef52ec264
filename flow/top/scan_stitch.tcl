# each clock's flops are cut into its chains from west to east, and each chain runs out from its ports
# through the lower half of its columns and back through the upper half, so that both ends stay at the
# ports on the notch floor
set column_width $scan(column)

proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}
        }] 0]
        if {$input eq ""} break
        set net [$input getNet]
    }
    return ""
}

# the tie and port buffer that drove a scan output until stitching
proc remove_dead {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} return
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} return
            if {[string match BUF* $master]} {
                set next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# a chain must not end on the first stage of a reset synchronizer, whose D comes from a reset port
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    expr {$net ne "NULL" && [clock_port $net] in {rst_n cfg_rst_n}}
}

set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
    if {![string match $scan(cells) [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan(chains) $port]} {
        error "scan flop [$inst getName] is clocked from '$port', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend members $port [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
}

set chains {}
dict for {clock numbers} $scan(chains) {
    if {![dict exists $members $clock]} {
        error "no scan flops on $clock"
    }
    set flops [lsort -real -index 0 [dict get $members $clock]]
    set length [expr {int(ceil(double([llength $flops]) / [llength $numbers]))}]
    foreach chain $numbers {
        dict set chains $chain [lrange $flops 0 $length-1]
        set flops [lrange $flops $length end]
    }
}

dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_x [ord::dbu_to_microns [[$scan_in getBBox] xMin]]
    set heights [lsort -real [lmap flop $flops { lindex $flop 1 }]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {int([lindex $flop 0] / $column_width)}] $flop
    }
    set outward [lsort -integer [dict keys $columns]]
    if {abs($port_x - [lindex $flops end 0]) < abs($port_x - [lindex $flops 0 0])} {
        set outward [lreverse $outward]
    }
    set ordered {}
    set down 0
    foreach half {lower upper} order [list $outward [lreverse $outward]] {
        foreach column $order {
            set part [lmap flop [dict get $columns $column] {
                expr {($half eq "lower") == ([lindex $flop 1] < $middle) ? $flop : [continue]}
            }]
            set part [lsort -real -index 1 -[expr {$down ? "decreasing" : "increasing"}] $part]
            lappend ordered {*}[lmap flop $part { lindex $flop 2 }]
            set down [expr {!$down}]
        }
    }
    if {[first_stage [lindex $ordered end]]} {
        set ordered [linsert [lrange $ordered 0 end-2] end [lindex $ordered end] [lindex $ordered end-1]]
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach flop $ordered {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    # the port was tied low in the netlist until the chain reached it
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dead $tied
    if {[llength [$previous getBTerms]]} {
        error "chain $chain ends on a net that already drives a port"
    }
    $scan_out connect $previous
    puts "chain $chain: [llength $ordered] flops, ends at [[lindex $ordered end] getName]"
}
