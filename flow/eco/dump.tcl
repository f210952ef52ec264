# netlist and places of the loaded block, one record a line, for the patch writer
proc dump_block {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "U [$block getDbUnitsPerMicron]"
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![dict exists $masters $master_name]} {
            dict set masters $master_name 1
            set kind [expr {[$master isBlock] ? "block" : ([$master isSequential] ? "sequential" : "cell")}]
            puts $out "M $master_name $kind [$master getWidth]"
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {POWER GROUND}} continue
                puts $out "T $master_name [$term getName] [$term getIoType]"
            }
        }
        lassign [$inst getLocation] x y
        puts $out "I [$inst getName] $master_name $x $y [$inst getPlacementStatus] [$inst isDoNotTouch]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] in {POWER GROUND}} continue
            puts $out "C [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out "B [$bterm getName] [$bterm getIoType] [$net getName]"
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            puts $out "D [$net getName]"
        }
    }
    close $out
}
