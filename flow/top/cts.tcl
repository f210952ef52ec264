source $::env(FLOW_DIR)/session.tcl

read_db $build/6_placed.odb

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
set slices [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

source $::env(FLOW_DIR)/top/timing.tcl

# port buffers
# every switching port gets a buffer; the north ports' buffers stand in the port strip right under
# their pins, so that the wire from a buffer to its slice pin is a few microns long
set die_top [[$block getDieArea] yMax]
set strip_rows [lmap row [$block getRows] {
    expr {[[$row getBBox] yMin] >= [[[lindex $slices 0] getBBox] yMax] ? [$row getBBox] : [continue]}
}]
set strip_bottom [tcl::mathfunc::min {*}[lmap box $strip_rows { $box yMin }]]
set strip_top [tcl::mathfunc::max {*}[lmap box $strip_rows { $box yMax }]]
set strip_y [ord::dbu_to_microns [expr {($strip_bottom + $strip_top) / 2}]]
set buffered 0
set strip_buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in {clk cfg_clk}} continue
    if {![llength [$net getITerms]]} continue
    set location {}
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= $die_top} {
        set location [list -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $strip_y]]
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -buffer_cell $ports(buffer) -net [get_nets [escaped [$net getName]]] \
            -buffer_name port_buffer -net_name port_net {*}$location]
    } else {
        set buffer [insert_buffer -buffer_cell $ports(buffer) -load_pins [get_ports [escaped $name]] \
            -buffer_name port_buffer -net_name port_net {*}$location]
    }
    if {[llength $location]} {
        lappend strip_buffers [get_full_name $buffer]
    }
    incr buffered
}
puts "port buffers $buffered, [llength $strip_buffers] of them in the port strip"

# reset delay
foreach port $ports(resets) {
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set net [[$buffer findITerm Y] getNet]
    set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    for {set i 0} {$i < $ports(reset_delay_count)} {incr i} {
        set buffer [insert_buffer -buffer_cell $ports(reset_delay) -load_pins [get_pins [escaped "[[$load getInst] getName]/[[$load getMTerm] getName]"]] \
            -buffer_name reset_delay -net_name reset_delay]
        set_dont_touch $buffer
    }
}
set_dont_touch [get_cells port_buffer*]

# the north ports' nets, on both sides of their buffers
# with the clocks balanced, a north port meets the slice's hold arc with its buffer alone and has little
# setup to spare for more, so hold repair leaves these nets alone
set strip_nets [get_nets -of_objects [get_pins [lmap buffer $strip_buffers { escaped $buffer/* }] -filter "direction != internal"]]

# test ports to the slices
# the port buffers drive scan_en and test_mode across the die, and repair passes over nets held by case
# analysis, so the slice pins get a net of their own and are repaired with the test ports free
foreach port $scan(test_ports) {
    set nets {}
    foreach slice $slices {
        dict lappend nets [[$slice findITerm $port] getNet] "[$slice getName]/$port"
    }
    dict for {net pins} $nets {
        if {[llength $pins] > 1} {
            insert_buffer -buffer_cell $ports(buffer) -load_pins [get_pins $pins] -buffer_name ${port}_slices \
                -net_name ${port}_slices
        }
    }
}
unset_case_analysis [get_ports $scan(test_ports)]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC)
detailed_placement

# register trees
# the tree builder would hang the slices on a macro tree of their own and delay the registers to meet
# their insertion delay, so the slices come off the tree for a trunk of their own
foreach slice $slices {
    [$slice findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root) \
    {*}[hook tree_options $cts(max_skew) $cts(max_slew)]
set roots {}
foreach clock {clk cfg_clk} {
    dict set roots $clock [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
}

# slice trunk
# an H-tree along the top rows of the spine band: the root under the notch drives an arm to the middle
# of each row of four slices, each arm splits to the middle of each pair, and each pair ends in a leaf
# buffer under each slice's clock pin, so every pin is the same wire length and buffer count from the port
set clock_net [[$block findBTerm clk] getNet]
set pins {}
foreach slice $slices {
    set iterm [$slice findITerm clk]
    $iterm connect $clock_net
    set box [$iterm getBBox]
    lappend pins [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] "[$slice getName]/clk"]
}
set pins [lsort -real -index 0 $pins]
set slice_pins [get_pins [lmap pin $pins { lindex $pin 1 }]]
set trunk_y [expr {[ord::dbu_to_microns [[[lindex $slices 0] getBBox] yMin]] - $cts(trunk_drop)}]
set trunk_cells {}

proc middle {pins} {
    expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}
}

# repeaters from one node to the next, at most a hop apart, the last one standing at the next node
proc branch {pins from to} {
    global cts trunk_y trunk_cells
    set hops [expr {max(1, int(ceil(abs($to - $from) / $cts(trunk_hop) - 1e-6)))}]
    set loads [get_pins [lmap pin $pins { lindex $pin 1 }]]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set x [expr {$from + ($to - $from) * $hop / $hops}]
        set buffer [insert_buffer -buffer_cell $cts(trunk_buffer) -load_pins $loads -location [list $x $trunk_y] \
            -buffer_name slice_clock -net_name slice_clock]
        lappend trunk_cells [get_full_name $buffer]
    }
}

set centre [middle $pins]
branch $pins $centre $centre
foreach row [list [lrange $pins 0 3] [lrange $pins 4 7]] {
    branch $row $centre [middle $row]
    foreach pair [list [lrange $row 0 1] [lrange $row 2 3]] {
        branch $pair [middle $row] [middle $pair]
        foreach pin $pair {
            branch [list $pin] [middle $pair] [lindex $pin 0]
        }
    }
}
set_dont_touch [get_cells [lmap cell $trunk_cells { escaped $cell }]]
puts "slice trunk [llength $trunk_cells] buffers"

set ::clock_tree_built 1
source $::env(FLOW_DIR)/constrain.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# delay ahead of the top's own trees
# each tree gets a chain between its port and its root: a buffer at the port, so that the port's own net
# stays the same while the chain grows, then large buffers a hop apart on alternate sides of the root, so
# that wire makes up as much of the delay as on the slice trunk, and small ones beside the root; the
# counts come from what the first two large ones and a small one add at the slow and the fast corner,
# measured and taken out again, and are chosen for the least miss at the worse corner
proc add_delay {clock cell location} {
    global roots
    set root [dict get $roots $clock]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [escaped "[$root getName]/A"]] \
        -location $location -buffer_name ${clock}_delay -net_name ${clock}_delay]
    estimate_parasitics -placement
    get_full_name $buffer
}

proc remove_delay {buffer} {
    set inst [[ord::get_db_block] findInst $buffer]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
}

proc arrivals {clock} {
    lmap scene {slow fast} { mean_clock_arrival $clock $scene }
}

proc location_of {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

set delays {}
set delay_steps {}
foreach clock {clk cfg_clk} {
    set box [[$block findBTerm $clock] getBBox]
    set port [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $trunk_y]
    dict lappend delays $clock [add_delay $clock $cts(delay_buffer) $port]
}
set aim [lmap scene {slow fast} { slice_registers $scene }]

proc delay_location {clock cell index} {
    global cts roots
    lassign [location_of [dict get $roots $clock]] x y
    if {$cell ne $cts(delay_buffer)} {
        return [list $x $y]
    }
    set side [expr {$index % 2 ? 0.5 : -0.5}]
    list [expr {$x + $side * $cts(delay_hop)}] $y
}

proc add_step {clock cell index} {
    global delays
    set before [arrivals $clock]
    set buffer [add_delay $clock $cell [delay_location $clock $cell $index]]
    list $buffer [lmap now [arrivals $clock] old $before { expr {$now - $old} }]
}

foreach clock {clk cfg_clk} {
    set start [arrivals $clock]

    # the first large buffer, the second, which is the first with a whole hop of wire, and a small one
    lassign [add_step $clock $cts(delay_buffer) 0] first_buffer first
    lassign [add_step $clock $cts(delay_buffer) 1] second_buffer large
    lassign [add_step $clock $cts(delay_trim) 1] small_buffer small
    dict set delay_steps $clock $small
    foreach buffer [list $small_buffer $second_buffer $first_buffer] {
        remove_delay $buffer
    }

    set gap [lmap want $aim now $start { expr {$want - $now} }]
    set best {}
    for {set n 0} {$n <= $cts(delay_limit)} {incr n} {
        for {set m 0} {$m <= 8} {incr m} {
            set miss [tcl::mathfunc::max {*}[lmap want $gap f $first l $large s $small {
                expr {abs($want - ($n ? $f + ($n - 1) * $l : 0) - $m * $s)}
            }]]
            if {![llength $best] || $miss < [lindex $best 0]} {
                set best [list $miss $n $m]
            }
        }
    }
    lassign $best miss large_count small_count
    for {set i 0} {$i < $large_count} {incr i} {
        dict lappend delays $clock [lindex [add_step $clock $cts(delay_buffer) $i] 0]
    }
    for {set i 0} {$i < $small_count} {incr i} {
        dict lappend delays $clock [lindex [add_step $clock $cts(delay_trim) 0] 0]
    }
    puts [format "%s delay: %d large and %d small, steps %s, %s and %s ps, aim %s ps, start %s ps, now %s ps" $clock \
        $large_count $small_count [lmap v $first { format %.1f $v }] [lmap v $large { format %.1f $v }] [lmap v $small { format %.1f $v }] \
        [lmap v $aim { format %.1f $v }] [lmap v $start { format %.1f $v }] [lmap v [arrivals $clock] { format %.1f $v }]]
}
set_dont_touch [get_cells [lmap buffer [concat {*}[dict values $delays]] { escaped $buffer }]]

# what one small buffer adds at each corner, for the trim on the routed wires
file mkdir $build/reports
set file [open $build/reports/cts_delay_steps.tcl w]
puts $file [list set delay_steps $delay_steps]
close $file
detailed_placement

# port budgets against the built tree
source $::env(FLOW_DIR)/constrain.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)

# hold with the test ports free, so that the scan paths are repaired too
unset_case_analysis [get_ports $scan(test_ports)]
set spine [spine_nets]
unset_dont_touch $spine
set_dont_touch $strip_nets
repair_timing -hold -hold_margin $cts(hold_margin)
unset_dont_touch $strip_nets
set_dont_touch $spine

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
foreach scene {slow fast} {
    set arrivals [lmap pin $slice_pins { arrival $pin $scene clk }]
    puts $summary [format "%-5s registers clk %6.1f ps  cfg_clk %6.1f ps  slices %6.1f to %6.1f ps at the pin, %6.1f ps at their registers" \
        $scene [mean_clock_arrival clk $scene] [mean_clock_arrival cfg_clk $scene] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [slice_registers $scene]]
}
puts $summary "port buffers $buffered, [llength $strip_buffers] in the port strip, slice trunk [llength $trunk_cells] buffers"
puts $summary "delay buffers [llength [dict get $delays clk]] on clk and [llength [dict get $delays cfg_clk]] on cfg_clk"
close $summary
puts [exec cat $reports/cts_summary.txt $reports/cts_skew.txt]

hook checks placement power_grid clocked timed

write_db $build/7_cts.odb
write_def $build/7_cts.def
