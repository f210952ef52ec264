set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc net_of {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# clock root of a flop, through clock gates and buffers back to a port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# a flop whose data comes straight from a port may be a synchronizer's first stage, and never ends a chain
proc takes_port {flop} {
    set net [[$flop findITerm D] getNet]
    expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}

set flops_of {}
foreach inst [$block getInsts] {
    if {![string match $scan(cells) [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    dict lappend flops_of [clock_root [$inst findITerm CLK]] $inst
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $scan(chains) $clock]} {
        error "scan flops on clock '$clock' have no chains"
    }
}

set band [expr {$scan(band) * $units}]
dict for {clock chains} $scan(chains) {
    if {![dict exists $flops_of $clock]} {
        error "no scan flops on clock $clock"
    }

    # one serpentine through the clock's flops, from the north edge down, cut into equal chains
    set keyed {}
    foreach flop [dict get $flops_of $clock] {
        lassign [$flop getLocation] x y
        set row [expr {-int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
    set count [llength $order]
    set length [expr {int(ceil(double($count) / [llength $chains]))}]

    set index 0
    foreach chain $chains {
        set members [lrange $order [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        incr index
        if {![llength $members]} {
            error "chain $chain is empty"
        }
        set last [expr {[llength $members] - 1}]
        for {set k $last} {$k >= 0 && [takes_port [lindex $members $k]]} {incr k -1} {}
        if {$k < 0} {
            error "chain $chain holds only flops fed from ports"
        }
        set moved [lindex $members $k]
        set members [lreplace $members $k $k [lindex $members $last]]
        set members [lreplace $members $last $last $moved]

        set previous [net_of $block "scan_in\[$chain\]"]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $previous
            }
        }

        # the rtl ties each scan output low until the chain is stitched
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            foreach iterm [$tied getITerms] {
                set cell [$iterm getInst]
                if {[string match TIE* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                    odb::dbInst_destroy $cell
                }
            }
            if {![llength [$tied getITerms]]} {
                odb::dbNet_destroy $tied
            }
        }
        $port connect $previous
        puts "scan chain $chain on $clock: [llength $members] flops, ends at [[lindex $members end] getName]"
    }
}
