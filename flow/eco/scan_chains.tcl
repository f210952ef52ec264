# scan flops of one chain in shift order, traced back from scan_out[k] through single-input cells and
# each scan flop's scan input until scan_in[k]
proc trace_scan_chain {block chain cells} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan chain $chain: no connected port scan_out\[$chain\]"
    }
    set source "scan_in\[$chain\]"
    set net [$port getNet]
    set flops {}
    set seen {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            if {[$bterm getName] ne $source} {
                error "scan chain $chain reaches the port [$bterm getName], not $source"
            }
            if {![llength $flops]} {
                error "scan chain $chain holds no scan flop"
            }
            return [lreverse $flops]
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} {
            error "scan chain $chain: net [$net getName] has [llength $drivers] drivers and no port"
        }
        set cell [[lindex $drivers 0] getInst]
        set name [$cell getName]
        if {[dict exists $seen $name]} {
            error "scan chain $chain meets $name twice"
        }
        dict set seen $name 1
        set master [[$cell getMaster] getName]
        if {[string match $cells $master]} {
            lappend flops $cell
            set input [$cell findITerm SI]
        } else {
            set inputs [lmap iterm [$cell getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] != 1} {
                error "scan chain $chain meets $name ($master), which has [llength $inputs] inputs and is no scan flop"
            }
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            error "scan chain $chain stops at the open pin $name/[[$input getMTerm] getName]"
        }
    }
}

# every chain of the settings, as chain -> {clock flops}
proc trace_scan_chains {block} {
    set chains {}
    dict for {clock numbers} $::scan(chains) {
        foreach chain $numbers {
            dict set chains $chain [list $clock [trace_scan_chain $block $chain $::scan(cells)]]
        }
    }
    return $chains
}
