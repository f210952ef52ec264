# walker and spine band outlines
set block [ord::get_db_block]
set core [$block getCoreArea]
set notch {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [[$block getDieArea] xMax]} {
        lappend notch $x $y
    }
}
set xs [lmap {x y} $notch { set x }]
set ys [lmap {x y} $notch { set y }]
set edge [expr {[$core xMin]}]
set walker_west [expr {[tcl::mathfunc::min {*}$xs] - $edge}]
set walker_east [expr {[tcl::mathfunc::max {*}$xs] + $edge}]
set band_top [expr {[tcl::mathfunc::min {*}$ys] - $edge}]
set regions [list \
    walker [list $walker_west [$core yMin] $walker_east $band_top] \
    spine_west [list [$core xMin] [$core yMin] $walker_west $band_top] \
    spine_east [list $walker_east [$core yMin] [$core xMax] $band_top]]

# utilization
set report [open $reports/regions.txt w]
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set width [expr {min($x1, [$r xMax]) - max($x0, [$r xMin])}]
        set height [expr {min($y1, [$r yMax]) - max($y0, [$r yMin])}]
        if {$width > 0 && $height > 0} {
            set rows [expr {$rows + double($width) * $height}]
        }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set b [$inst getBBox]
        set x [expr {([$b xMin] + [$b xMax]) / 2}]
        set y [expr {([$b yMin] + [$b yMax]) / 2}]
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set cells [expr {$cells + double([$b getDX]) * [$b getDY]}]
        incr count
    }
    puts $report [format "%-11s %6d cells %9.1f um2 of %9.1f um2 rows  %5.1f%%" $name $count \
        [expr {$cells / 1e6}] [expr {$rows / 1e6}] [expr {100 * $cells / max($rows, 1)}]]
}

# channels between the slices and from the slices to the notch walls
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]] : [continue]}
}]]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
    lassign $left - left_edge left_name
    lassign $right right_edge - right_name
    puts $report [format "%-9s to %-9s %7.3f um" $left_name $right_name [ord::dbu_to_microns [expr {$right_edge - $left_edge}]]]
}

# routes across the walker's side edges
# a global route gives the demand of the spine buses where they converge beside the router
global_route -guide_file $reports/route.guide -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
set crossings {}
set guides [open $reports/route.guide]
while {[gets $guides line] >= 0} {
    if {$line eq "("} continue
    if {$line eq ")"} {
        continue
    }
    if {[llength $line] == 1} {
        set net $line
        continue
    }
    lassign $line gx0 gy0 gx1 gy1 layer
    foreach side {west east} x [list $walker_west $walker_east] {
        if {$gx0 < $x && $gx1 > $x && $gy1 > [$core yMin] && $gy0 < $band_top} {
            dict set crossings $side $layer $net 1
            dict set crossings $side all $net 1
        }
    }
}
close $guides
set height [ord::dbu_to_microns [expr {$band_top - [$core yMin]}]]
foreach side {west east} {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set nets [expr {[dict exists $crossings $side $layer] ? [dict size [dict get $crossings $side $layer]] : 0}]
        set tracks [expr {int($height / [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]])}]
        puts $report [format "%-5s edge %s: %4d nets on %4d tracks" $side $layer $nets $tracks]
    }
    puts $report [format "%-5s edge, all layers: %4d nets" $side [dict size [dict get $crossings $side all]]]
}
close $report
