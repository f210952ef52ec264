source $::env(FLOW_DIR)/session.tcl

read_db $build/8_route.odb

foreach library $::env(LIBS_FAST) {
    if {$library ni $::env(LIBS_SLOW)} {
        read_liberty $library
    }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)

set ::clock_tree_built 1
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set reports $build/reports
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set slice_pins [get_pins [lmap slice $slices { expr {"[$slice getName]/clk"} }]]
source $::env(FLOW_DIR)/top/timing.tcl
source $reports/cts_delay_steps.tcl

proc extracted {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/$name.spef
    read_spef $build/reports/$name.spef
}

proc arrivals {clock} {
    lmap scene {slow fast} { mean_clock_arrival $clock $scene }
}

proc net_of {pin} {
    [ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins [escaped $pin]]]]
}

# the wires of the routed top
extracted eco_start
set touched {}
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set report [open $reports/eco_summary.txt w]
global_route -start_incremental

# clock trim
# the delay chains were counted on estimated wires, so small buffers at each root are added or taken
# out until the top's registers meet the slices' mean arrival on the routed wires
set aim [lmap scene {slow fast} { slice_registers $scene }]
foreach clock {clk cfg_clk} {
    set chain [lsort [lmap inst [$block getInsts] {
        expr {[string match ${clock}_delay* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set smalls [lmap name $chain { expr {[[[$block findInst $name] getMaster] getName] eq $cts(delay_trim) ? $name : [continue]} }]
    set root {}
    foreach name $chain {
        foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && ![string match ${clock}_delay* [$load getName]]} {
                set root $load
            }
        }
    }
    set before [arrivals $clock]
    set gap [lmap want $aim now $before { expr {$want - $now} }]
    set step [dict get $delay_steps $clock]
    set best {}
    for {set k [expr {-[llength $smalls]}]} {$k <= 8} {incr k} {
        set miss [tcl::mathfunc::max {*}[lmap want $gap s $step { expr {abs($want - $k * $s)} }]]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $k]
        }
    }
    set change [lindex $best 1]
    for {set i 0} {$i < -$change} {incr i} {
        set name [lindex $smalls $i]
        lappend touched [[[[$block findInst $name] findITerm A] getNet] getName]
        unset_dont_touch [get_cells [escaped $name]]
        remove_buffers [escaped $name]
    }
    lassign [$root getLocation] x y
    for {set i 0} {$i < $change} {incr i} {
        set buffer [insert_buffer -buffer_cell $cts(delay_trim) -load_pins [get_pins [escaped "[$root getName]/A"]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${clock}_delay -net_name ${clock}_delay]
        set_dont_touch $buffer
        foreach pin {A Y} {
            lappend touched [[net_of "[get_full_name $buffer]/$pin"] getName]
        }
    }
    puts $report [format "%-7s trim %+d small buffers, aim %s ps, routed %s ps" $clock $change \
        [lmap v $aim { format %.1f $v }] [lmap v $before { format %.1f $v }]]
}

# north ports
# a port that misses setup gives up hold buffers that its hold slack covers, and one that misses hold
# gets a delay cell in the strip under its pin while its setup allows
set strip_top [[$block getDieArea] yMax]
set strip_y [ord::dbu_to_microns [expr {[[[lindex $slices 0] getBBox] yMax] + ($strip_top - [[[lindex $slices 0] getBBox] yMax]) / 2}]]
set removed 0
set added 0
set kept_short 0
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] < $strip_top || [$bterm getNet] eq "NULL"} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    lassign [strip_path $bterm] cells end
    if {$end eq ""} continue
    set pin [get_pins [escaped "[[$end getInst] getName]/[[$end getMTerm] getName]"]]
    set check [expr {$input ? $pin : [get_ports [escaped [$bterm getName]]]}]
    foreach inst $cells {
        if {[get_property $check slack_max] >= 0} break
        if {![string match hold* [$inst getName]]} continue
        set name [escaped [$inst getName]]
        set delay [expr {[pin_arrival [get_pins $name/Y] fast] - [pin_arrival [get_pins $name/A] fast]}]
        if {[get_property $check slack_min] - $delay < $eco(hold_margin)} continue
        lappend touched [[[$inst findITerm A] getNet] getName]
        remove_buffers $name
        incr removed
    }
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    while {[get_property $check slack_min] < $eco(hold_margin) && [get_property $check slack_max] > $eco(setup_margin)} {
        # an output's delay goes ahead of the cell nearest the slice pin, the port buffer itself where it
        # stands alone, whose dont_touch is lifted for the insertion only
        set held {}
        if {$input} {
            set loads $pin
        } else {
            set first [lindex $cells end]
            set loads [get_pins [escaped "[$first getName]/A"]]
            if {[$first isDoNotTouch]} {
                set held $first
                $first setDoNotTouch 0
            }
        }
        set buffer [insert_buffer -buffer_cell $eco(hold_cell) -load_pins $loads -location [list $x $strip_y] \
            -buffer_name eco_hold -net_name eco_hold]
        if {$held ne ""} {
            $held setDoNotTouch 1
        }
        # a cell that would take the path below its setup margin comes out again, and the port keeps
        # the hold slack it had
        if {[get_property $check slack_max] < $eco(setup_margin)} {
            remove_buffers [escaped [get_full_name $buffer]]
            incr kept_short
            break
        }
        foreach side {A Y} {
            lappend touched [[net_of "[get_full_name $buffer]/$side"] getName]
        }
        incr added
        lassign [strip_path $bterm] cells end
    }
}
puts $report "north ports: $removed hold buffers taken out, $added delay cells added, $kept_short short of the hold margin for their setup"

# notch outputs of clk
# flat timing counts their delays from a register inside a slice, whose tree shares only the clock port with
# the top's, so no reconvergence credit takes off the derates; each output of clk on the notch gets delay
# cells at its port buffer until its earliest arrival at FF clears the slices' mean register arrival, late,
# by the margin, while its setup allows
set notch_target [expr {[lindex $aim 1] * $eco(late_derate) + $eco(notch_hold_margin)}]
set notch_added 0
set notch_short {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= $strip_top} continue
    set port [get_ports [escaped [$bterm getName]]]
    set path [find_timing_paths -to $port -path_delay min -scenes fast]
    if {![llength $path] || [get_full_name [get_property $path endpoint_clock]] ne "clk"} continue
    while {[get_property $path arrival] < $notch_target} {
        if {[get_property $port slack_max] < $eco(setup_margin)} {
            lappend notch_short [$bterm getName]
            break
        }
        set driver [[lindex [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
        lassign [$driver getLocation] x y
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $eco(hold_cell) -load_pins [get_pins [escaped "[$driver getName]/A"]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco_hold -net_name eco_hold]
        $driver setDoNotTouch $held
        foreach side {A Y} {
            lappend touched [[net_of "[get_full_name $buffer]/$side"] getName]
        }
        incr notch_added
        set path [find_timing_paths -to $port -path_delay min -scenes fast]
    }
}
puts $report [format "notch outputs of clk: %d delay cells added, earliest arrival aimed at %.1f ps, %d short for their setup (%s)" \
    $notch_added $notch_target [llength $notch_short] $notch_short]

# hold on the routed wires
# earlier repairs judged hold on estimated wires, and paths behind the walker's clock gates can read
# several ps short once extracted, so every other endpoint under the margin gets delay cells here, in
# both modes and at both corners, never at the cost of the setup margin
set before [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
set cells_before [llength [$block getInsts]]
set strip_nets [strip_nets]
set spine [spine_nets]
unset_dont_touch $spine
set_dont_touch $strip_nets
unset_case_analysis [get_ports $scan(test_ports)]
repair_timing -hold -hold_margin $eco(inner_hold_margin) -setup_margin $eco(inner_setup_margin)
source $::env(FLOW_DIR)/constrain.tcl
unset_dont_touch $strip_nets
set_dont_touch $spine
puts $report [format "hold: worst %.1f ps before, %d delay cells added" $before \
    [expr {[llength [$block getInsts]] - $cells_before}]]

# slew on the routed wires
# the spine chains were planned on placement estimates, and a few of their repeaters' inputs read over the
# slew limit once routed, so the driver of each pin that leaves less than the margin is sized up a step of
# its buffer family at a time; a resize keeps the wires, and the cell is legalized and routed again below
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

set_max_transition [expr {$eco(slew_limit) * (1 - $eco(slew_margin) / 100.0)}] [current_design]
# sign-off judges slew on the test ports' trees too, which case analysis would leave without a transition
unset_case_analysis [get_ports $scan(test_ports)]
set resized 0
set unsized {}
set buffered {}
for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    set block_pins {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet [escaped $name]]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_full_name [get_cells -of_objects $driver]]
            dict set drivers $cell 1
            dict lappend block_pins $cell [get_full_name $driver]
        }
    }
    if {![dict size $drivers]} break
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        # a slice output is budgeted for a load of 4 fF, so a buffer at its pin takes the planned chain's
        # first hop of wire
        if {[[$inst getMaster] isBlock]} {
            foreach pin [lsort -unique [dict get $block_pins $name]] {
                set iterm [$inst findITerm [lindex [split $pin /] end]]
                set net [$iterm getNet]
                set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? [escaped "[[$other getInst] getName]/[[$other getMTerm] getName]"] : [continue]} }]
                lassign [$iterm getAvgXY] - x y
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                set buffer [insert_buffer -buffer_cell $eco(slew_buffer) -load_pins [get_pins $loads] \
                    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - $eco(slew_drop)}]] \
                    -buffer_name eco_slew -net_name eco_slew]
                $net setDoNotTouch $held
                lappend touched [$net getName]
                incr resized
            }
            continue
        }
        # a logic gate that drives a wide net, such as the join of scan_en and test_mode into every clock gate's
        # test enable, keeps its cell, which holds case analysis, and drives its loads through a buffer at their middle
        if {$eco(gate_slew_buffer) && ![string match BUF* $master] && ![dict exists $buffered $name]} {
            set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
            set loads {}
            set xs 0
            set ys 0
            foreach other [$net getITerms] {
                if {![$other isInputSignal]} continue
                lappend loads [escaped "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                lassign [$other getAvgXY] - x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
            }
            set count [llength $loads]
            set buffer [insert_buffer -buffer_cell $eco(slew_buffer) -load_pins [get_pins $loads] \
                -location [list [ord::dbu_to_microns [expr {$xs / $count}]] [ord::dbu_to_microns [expr {$ys / $count}]]] \
                -buffer_name eco_slew -net_name eco_slew]
            dict set buffered $name 1
            incr resized
            continue
        }
        if {![regexp {^(BUF\w+?)_(ASAP7_75t_\w+)$} $master -> size flavour] || [set step [lsearch $eco(slew_sizes) $size]] < 0 \
                || $step == [llength $eco(slew_sizes)] - 1} {
            dict set unsized $name $master
            continue
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [escaped $name]] [get_lib_cells */[lindex $eco(slew_sizes) $step+1]_$flavour]
        $inst setDoNotTouch $held
        incr resized
    }
}
puts $report "slew: $resized drivers sized up or buffered at a slice pin, [dict size $unsized] left as they were ([dict keys $unsized])"
# the constraints again, without the tighter slew limit
source $::env(FLOW_DIR)/constrain.tcl

# new and resized cells alone are legalized, and their nets routed again
remove_fillers
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}
puts $report "cells new or resized on the routed wires: $changed"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# the touched nets are routed again
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

filler_placement $route(fillers)
global_connect
check_placement -verbose

hook checks placement power_grid routed antennas clocked

write_db $build/9_eco.odb
write_def $build/9_eco.def
file mkdir $build/final
write_def $build/final/$design.def

# timing on the routed wires after the trim
extracted eco_final
file copy -force $reports/eco_final.spef $build/final/$design.spef
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/eco_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/eco_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
    set markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts $report "router markers $markers"
foreach scene {slow fast} {
    puts $report [format "%-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
set aim [lmap scene {slow fast} { slice_registers $scene }]
foreach clock {clk cfg_clk} {
    puts $report [format "%-7s registers %s ps, slices' registers %s ps" $clock \
        [lmap v [arrivals $clock] { format %.1f $v }] [lmap v $aim { format %.1f $v }]]
}
close $report
puts [exec cat $reports/eco_summary.txt]
