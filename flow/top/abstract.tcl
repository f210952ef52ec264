# write_abstract_lef takes the notched die as its bounding box: it blocks every layer over the notch, where
# the chip places the router and routes, and gives each supply as all its special wires from M1 up. Its signal
# pins are kept, the supplies are cut down to the mesh above the signal layers, which the bumps feed, and the
# signal layers are blocked again over the die polygon alone. The kit's technology LEF has no OVERLAP layer,
# so the size stays the box.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]
set top_signal [[$tech findLayer [lindex [split $route(signal_layers) -] 1]] getRoutingLevel]

proc lef_rect {box} {
    global dbu digits
    format "RECT  %s ;" [join [lmap value $box {
        string trimright [string trimright [format %.${digits}f [expr {$value / double($dbu)}]] 0] .
    }]]
}

# die polygon as boxes, one band between each pair of corner heights
set corners [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {int($value)} } }]
set walls {}
foreach from $corners to [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1} {
        lappend walls [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
}
set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
set die {}
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
    set xs [lsort -integer [lmap wall $walls {
        lassign $wall x bottom top
        expr {$bottom <= $low && $top >= $high ? $x : [continue]}
    }]]
    foreach {left right} $xs {
        lappend die [list $left $low $right $high]
    }
}

proc subtract {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set kept {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend kept $box
            continue
        }
        set bottom [expr {max($y0, $cy0)}]
        set top [expr {min($y1, $cy1)}]
        if {$cy0 > $y0} { lappend kept [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend kept [list $x0 $cy1 $x1 $y1] }
        if {$cx0 > $x0} { lappend kept [list $x0 $bottom $cx0 $top] }
        if {$cx1 < $x1} { lappend kept [list $cx1 $bottom $x1 $top] }
    }
    return $kept
}

# obstructions on the signal layers
# a chip wire that lands on a pin from outside must clear the obstruction as wide metal, since the
# technology LEF turns USEMINSPACING OBS off, so each pin's layer is opened around it by that spacing
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal} {
        dict set obstructions [$layer getName] $die
    }
}
set wide [[$block getDieArea] dy]
set signal_pins 0
foreach bterm [$block getBTerms] {
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set length [expr {max([$box getDX], [$box getDY])}]
            set clearance [$layer getSpacing $wide $length]
            set window [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            dict set obstructions [$layer getName] [subtract [dict get $obstructions [$layer getName]] $window]
        }
    }
}

# supply pins: the straps above the signal layers
set supplies {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} continue
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] <= $top_signal} continue
            dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict size $straps]} {
        error "[$net getName] has no strap above [lindex [split $route(signal_layers) -] 1]"
    }
    lappend supplies [$net getName] $type $straps
}

# the tool's abstract, with its vias, supplies and obstructions replaced
set file [file tempfile raw $views/abstract]
close $file
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set out [open $views/$design.lef w]
set skip ""
set skipped 0
set pin {}
set written 0
while {[gets $in line] >= 0} {
    if {$skip ne ""} {
        if {$line eq $skip} {
            set skip ""
            set skipped 1
        }
        continue
    }
    if {$skipped && $line eq ""} {
        continue
    }
    set skipped 0
    if {[llength $pin]} {
        lappend pin $line
        if {$line eq "  END [lindex $pin 0 1]"} {
            if {![regexp {USE (POWER|GROUND) ;} [join $pin \n]]} {
                puts $out [join $pin \n]
                incr written
            }
            set pin {}
        }
        continue
    }
    if {[regexp {^VIA (\S+)} $line -> name]} {
        set skip "END $name"
        continue
    }
    if {[regexp {^  PIN \S+$} $line]} {
        set pin [list $line]
        continue
    }
    if {$line ne "  OBS"} {
        puts $out $line
        continue
    }
    set skip "  END"
    foreach {name type straps} $supplies {
        puts $out "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT"
        dict for {layer boxes} $straps {
            puts $out "      LAYER $layer ;"
            foreach box $boxes {
                puts $out "        [lef_rect $box]"
            }
        }
        puts $out "    END\n  END $name"
    }
    puts $out "  OBS"
    dict for {layer boxes} $obstructions {
        puts $out "    LAYER $layer ;"
        foreach box $boxes {
            puts $out "      [lef_rect $box]"
        }
    }
    puts $out "  END"
}
close $in
close $out
file delete $raw
if {$written != $signal_pins} {
    error "the abstract has $written signal pins for $signal_pins ports"
}
