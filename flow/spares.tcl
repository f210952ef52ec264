set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt R
set clock [[$block findBTerm clk] getNet]

proc inside_macro {block x y} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# one cluster at each free point of a grid over the core, its inputs on one tie cell
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set made 0
for {set column 0} {$column < $spares(columns)} {incr column} {
    for {set row 0} {$row < $spares(rows)} {incr row} {
        set x [expr {int([$core xMin] + ($column + 0.5) * $width / $spares(columns))}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $height / $spares(rows))}]
        if {[inside_macro $block $x $y]} continue

        set prefix "spare_${column}_${row}"
        set tie [odb::dbInst_create $block [$db findMaster $spares(tie)] ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        set offset 0
        foreach cell $spares(cells) {
            set master [$db findMaster ${cell}_ASAP7_75t_$vt]
            if {$master eq "NULL"} {
                error "no spare cell ${cell}_ASAP7_75t_$vt"
            }
            set spare [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]]
            foreach iterm [$spare getITerms] {
                set term [$iterm getMTerm]
                if {[$term getSigType] in {POWER GROUND}} continue
                if {[$term getIoType] ne "INPUT"} continue
                if {[$term getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $low
                }
            }
            incr offset [$master getWidth]
            $spare setLocation [expr {$x + $offset}] $y
            $spare setPlacementStatus PLACED
            if {![string match SDF* $cell]} {
                $spare setDoNotTouch 1
            }
            incr made
        }
        $low setDoNotTouch 1
    }
}
global_connect
puts "spares: $made cells"
