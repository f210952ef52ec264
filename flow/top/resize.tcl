source $::env(FLOW_DIR)/session.tcl

read_db $build/5_global.odb
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# spine repeaters
# the buses between the walker and the slices run up to 700 um along the spine band, so each gets a
# repeater at every hop from its driver towards its farthest pins, and repair then only sizes them
set block [ord::get_db_block]
set hop [ord::microns_to_dbu $place(repeater_hop)]

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc pin_name {iterm} {
    escaped "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    expr {[string match BUFx* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

proc slice_net {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# buffers that synthesis left on the buses come out first, so that each bus gets one even chain
set found {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || ![slice_net $net]} continue
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer $inst] || [dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $next ne $current && [$next getSigType] eq "SIGNAL"} {
                    lappend queue $next
                }
            }
        }
    }
}
if {[dict size $found]} {
    remove_buffers {*}[lmap name [dict keys $found] { escaped $name }]
}
puts "buffers taken off the spine buses [dict size $found]"

set spine_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {![llength [lmap iterm $iterms { expr {[[[$iterm getInst] getMaster] isBlock] ? 1 : [continue]} }]]} continue
    set driver {}
    set loads {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - x y
        if {[$iterm isOutputSignal]} {
            set driver [list $x $y]
        } else {
            lappend loads [list $x $y [pin_name $iterm]]
        }
    }
    if {![llength $driver]} continue
    lappend spine_nets [list $driver $loads]
}

set repeaters 0
set planned {}
foreach entry $spine_nets {
    lassign $entry driver loads
    lassign $driver driver_x driver_y
    foreach side {-1 1} {
        set x $driver_x
        set y $driver_y
        while 1 {
            set far [lmap load $loads {
                expr {($side * ([lindex $load 0] - $x) > $hop) ? $load : [continue]}
            }]
            if {![llength $far]} break
            set farthest [lindex [lsort -integer -index 0 $far] [expr {$side < 0 ? 0 : "end"}]]
            set y [expr {$y + ([lindex $farthest 1] - $y) * double($hop) / abs([lindex $farthest 0] - $x)}]
            set x [expr {$x + $side * $hop}]
            set buffer [insert_buffer -buffer_cell $place(repeater) -load_pins [get_pins [lmap load $far { lindex $load 2 }]] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {round($y)}]]] \
                -buffer_name spine_repeater -net_name spine_net]
            lappend planned {*}[get_nets -of_objects [get_pins [get_full_name $buffer]/*]]
            incr repeaters
        }
    }
}
puts "spine repeaters $repeaters on [llength $spine_nets] nets"
detailed_placement

# the planned chains keep their repeaters through every setup repair, which only sizes them, and hold
# repair alone may add to them
set planned [lsort -unique $planned]
set_dont_touch $planned

# scan_en and test_mode are held by case analysis here but switch in test, so their trees are built too
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) {*}[hook repair_options]

estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -skip_buffer_removal

detailed_placement
check_placement -verbose
hook checks placement clocked timed

write_db $build/6_placed.odb
write_def $build/6_placed.def
