source $::env(FLOW_DIR)/session.tcl

read_db $build/7_placed.odb

# slow and fast scenes, so that setup and hold are repaired together
foreach library $::env(LIBS_FAST) {
    if {$library ni $::env(LIBS_SLOW)} {
        read_liberty $library
    }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)

source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_wire_rc -clock -layer $cts(wire_layer)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# test enables of the clock gates
# the walk goes through any logic up to the registers and gates, since the rtl may join test_mode into the enable
set enable_loads 0
set enable_gates 0
set enable_nets [list [$block findNet $scan(enable)]]
set walked {}
while {[llength $enable_nets]} {
    set net [lindex $enable_nets 0]
    set enable_nets [lrange $enable_nets 1 end]
    if {[dict exists $walked $net]} continue
    dict set walked $net 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[string match ICG* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enable_gates
            }
            continue
        }
        if {[$master isSequential] || [$master isBlock]} continue
        foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend enable_nets [$output getNet]
            }
        }
    }
    set enable_loads [expr {max($enable_loads, $loads)}]
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
if {$enable_gates != $gates} {
    error "$enable_gates of $gates clock gates have their test enable on $scan(enable)"
}
if {$enable_loads > $cts(enable_fanout)} {
    error "a net of the $scan(enable) tree drives $enable_loads loads, over $cts(enable_fanout)"
}

# dead drivers on the scan outputs
# the scan stitch leaves the synthesized tie buffers of scan_out on nets that keep the ports' names, and a reader of the def joins each to its port
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || $net eq [$bterm getNet]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        error "net [$net getName] has the name of a port that it is not on, and loads"
    }
    set cell [[lindex $iterms 0] getInst]
    set input [[$cell findITerm A] getNet]
    puts "removed [$cell getName] ([[$cell getMaster] getName]) on [$net getName]"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set iterms [$input getITerms]
    if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        set tie [[lindex $iterms 0] getInst]
        puts "removed [$tie getName] ([[$tie getMaster] getName])"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $input
    }
}

# port buffers
# buffer_ports leaves out an input whose loads are under dont_touch, such as scan_en and test_mode into the gates that the scan swap keeps
buffer_ports -buffer_cell $cts(port_buffer)
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell $cts(port_buffer) -net [[$bterm getNet] getName] -buffer_name port_buffer -net_name port_net
}

# hold delay behind the data inputs named in the settings
# a north data input that meets a select from req_stream in front of a register would otherwise get its
# hold delay at the register's pin, where it also slows the select
set delayed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![llength [lmap pattern $ports(hold_delay) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
    set driver [lindex [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set loads [lmap iterm [[[$driver findITerm Y] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}
    }]
    for {set stage 0} {$stage < $ports(hold_delay_count)} {incr stage} {
        set_dont_touch [insert_buffer -buffer_cell $ports(hold_delay_cell) -load_pins [get_pins $loads] \
            -buffer_name hold_delay -net_name hold_delay]
    }
    incr delayed
}
puts "hold delay on $delayed inputs, $ports(hold_delay_count) cells each"
detailed_placement

# sram clock pins off the tree
# the tree builder puts the srams on a macro tree of their own, clocked well before the registers, so they join the register tree after
set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan(sram)} {
        [$inst findITerm clk] disconnect
        lappend rams $inst
    }
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root) \
    {*}[hook tree_options $cts(max_skew) $cts(max_slew)]

# srams on the nearest ungated leaf, each behind a buffer of its own so that the leaf keeps its slew
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $scan(cells) [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    set driver ""
    set upper $net
    while {![llength [$upper getBTerms]]} {
        set source ""
        foreach iterm [$upper getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            set driver ""
            break
        }
        if {$driver eq ""} {
            set driver $source
        }
        set upper [[[$source getInst] findITerm A] getNet]
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    dict set leaves $net [list $x $y]
}
foreach ram $rams {
    set pin [$ram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set distance inf
    dict for {net location} $leaves {
        lassign $location leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} {
            set nearest $net
            set distance $length
            set near [list [expr {double($leaf_x) / $units}] [expr {double($leaf_y) / $units}]]
        }
    }
    $pin connect $nearest
    insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins [$ram getName]/clk] \
        -location $near -buffer_name sram_clock -net_name sram_clock
    puts [format "sram %s on %s, %.1f um from its driver" [$ram getName] [$nearest getName] [expr {$distance / $units}]]
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constrain.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# setup in the functional mode only, because the shift paths run at a tenth of the clock
# timed at 1 ns, the test-mode paths into the clock gate enables missed by far and stopped the repair short
set ::test_ports_free 0
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $cts(setup_margin)

# hold with the test ports free again, so that the scan paths are repaired too
unset_case_analysis [get_ports $scan(test_ports)]
repair_timing -hold -hold_margin $cts(hold_margin)

detailed_placement
global_connect
check_placement -verbose

# reports in the functional mode
read_sdc $::env(SDC)
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/cts_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/cts_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set summary [open $reports/cts_summary.txt w]
foreach scene {slow fast} {
    puts $summary [format "%-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
puts $summary "clock gates $gates, all enabled by $scan(enable), largest fanout in its tree $enable_loads"
close $summary
puts [exec cat $reports/cts_summary.txt $reports/cts_skew.txt $reports/cts_latency.txt]

hook checks placement power_grid clocked timed

write_db $build/8_cts.odb
write_def $build/8_cts.def
