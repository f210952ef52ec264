proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# clock arrival midway between early and late
proc arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# rising slew at a pin, the larger of early and late
proc rising_slew {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene $pin }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising slew at [get_full_name $pin]"
    }
    expr {max($early, $late)}
}

# insertion delay of a slice view at the given clock slew, midway between its shortest and longest path
proc view_latency {view slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$start < 0 || $at < 0} {
            error "$view has no $kind on clk"
        }
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
        regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set i 0
        while {$i < [llength $index] - 2 && [lindex $index $i+1] < $slew} {
            incr i
        }
        lassign [lrange $index $i $i+1] x0 x1
        lassign [lrange $values $i $i+1] y0 y1
        set total [expr {$total + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    expr {$total / 2}
}
set views [dict create slow [lsearch -inline $::env(LIBS_SLOW) *iommu_slice*] fast [lsearch -inline $::env(LIBS_FAST) *iommu_slice*]]

# the slice's mean register latency from its clock pin, written with its view at an ideal pin slew
proc mean_register_latency {view} {
    set name [file rootname $view].clock
    if {![file isfile $name]} {
        error "no mean register latency beside $view"
    }
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {^mean_register_latency ([-0-9.]+)\s*$} $text -> value]} {
        error "unreadable mean register latency in $name"
    }
    return $value
}

# mean arrival at the slices' registers: the arrival at each slice pin, the slice's mean register latency,
# and what the pin's slew adds to it by the view's clock-tree arcs
proc slice_registers {scene} {
    global slice_pins views
    set view [dict get $views $scene]
    set mean [mean_register_latency $view]
    set ideal [view_latency $view 0.0]
    set total 0.0
    foreach pin $slice_pins {
        set inside [expr {$mean + [view_latency $view [rising_slew $pin $scene]] - $ideal}]
        set total [expr {$total + [arrival $pin $scene clk] + $inside}]
    }
    expr {$total / [llength $slice_pins]}
}


# early arrival at a pin
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $early
}

# the cells between a north port and its slice pin, and that pin
proc strip_path {bterm} {
    set cells {}
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
                set next $iterm
            }
        }
        if {$next eq "" || [[[$next getInst] getMaster] isBlock]} {
            return [list $cells $next]
        }
        set inst [$next getInst]
        lappend cells $inst
        set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
}


# the north ports' nets, on both sides of their buffers in the port strip, which hold repair leaves alone
proc strip_nets {} {
    set block [ord::get_db_block]
    set strip_top [[$block getDieArea] yMax]
    set names {}
    foreach bterm [$block getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box yMax] < $strip_top || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            foreach pin [[$iterm getInst] getITerms] {
                if {[$pin isInputSignal] || [$pin isOutputSignal]} {
                    lappend names [string map {[ \\[ ] \\]} [[$pin getNet] getName]]
                }
            }
        }
    }
    get_nets [lsort -unique $names]
}

# the spine chains planned at placement, held by dont_touch from setup repair
proc spine_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
            lappend names [escaped [$net getName]]
        }
    }
    get_nets $names
}
