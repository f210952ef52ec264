# drivers of the buses that reach both rows of slices
# a net with pins in both rows is as long wherever its driver stands between them, so the placer leaves
# such a driver, and the register behind it, anywhere along the spine; the walker's registers that drive
# both rows go to the middle of their pins, inside the notch's span, where the farthest pin of either
# row is nearest
proc notch_span {block} {
    set xs {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > 0 && $x < [[$block getDieArea] xMax]} {
            lappend xs $x
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

proc single_driver {net} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        }
    }
    expr {[llength $driver] == 1 && ![llength [$net getBTerms]] ? [lindex $driver 0] : {}}
}

proc move_spine_drivers {block report} {
    lassign [notch_span $block] west east
    set inset [ord::microns_to_dbu 2.0]
    set middle [expr {[[$block getDieArea] xMax] / 2}]
    set moved 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set rows {}
        set xs {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lassign [$iterm getAvgXY] - x y
                lappend xs $x
                dict set rows [expr {$x < $middle}] 1
            }
        }
        if {[dict size $rows] < 2} continue
        set drive [single_driver $net]
        if {$drive eq ""} continue
        incr nets
        set target [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set target [expr {min(max($target, $west + $inset), $east - $inset)}]
        # the driver, and the register that drives it through a single input
        set chain [list [$drive getInst]]
        set inputs [lmap iterm [[$drive getInst] getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] == 1} {
            set behind [single_driver [[lindex $inputs 0] getNet]]
            if {$behind ne "" && [[[$behind getInst] getMaster] isSequential]} {
                lappend chain [$behind getInst]
            }
        }
        foreach inst $chain {
            if {[$inst isFixed]} continue
            lassign [$inst getLocation] x y
            puts $report [format "%-48s %-44s %8.2f -> %8.2f um" [$net getName] [$inst getName] \
                [ord::dbu_to_microns $x] [ord::dbu_to_microns $target]]
            $inst setLocation $target $y
            incr moved
        }
    }
    puts $report "$moved cells of $nets nets reaching both rows moved into the notch's span"
    return $moved
}
