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

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

# port buffers
# the ports that meet only slice pins stand on the north edge above the slices, where no row is left
set buffered 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || $name in {clk cfg_clk}} continue
    set cells [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
    if {![llength $cells]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $ports(buffer) -net [get_nets [escaped [$net getName]]] \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell $ports(buffer) -load_pins [get_ports [escaped $name]] \
            -buffer_name port_buffer -net_name port_net
    }
    incr buffered
}
puts "port buffers $buffered"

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
# their insertion delay, near 700 ps at the slow corner, so the slices come off the tree for a trunk of
# their own
foreach slice $slices {
    [$slice findITerm clk] disconnect
}
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root) \
    {*}[hook tree_options $cts(max_skew) $cts(max_slew)]
set roots {}
foreach clock {clk cfg_clk} {
    dict set roots $clock [[lindex [[[$block findBTerm $clock] getNet] getITerms] 0] getInst]
}

# slice trunk from the clock port
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
foreach slice $slices {
    [$slice findITerm clk] connect $clock_net
}
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set slice_pins [get_pins [lmap slice $slices { expr {"[$slice getName]/clk"} }]]
set trunk [insert_buffer -buffer_cell $cts(slice_root) -load_pins $slice_pins -location [list $port_x $port_y] \
    -buffer_name slice_clock -net_name slice_clock]
set trunk_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $trunk]/Y]]]
clock_tree_synthesis -clk_nets $trunk_net -buf_list $cts(slice_buffers) -root_buf $cts(slice_root) -no_insertion_delay

# clock arrival midway between early and late
proc arrival {pin scene clock} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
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

set ::clock_tree_built 1
source $::env(FLOW_DIR)/constrain.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

# registers delayed to the slices' own registers
# the slice pins wired straight to ports can get no cell at the top, so the clk registers are delayed
# for the best of setup at slow and hold at fast on these pins, and cfg_clk then meets the same mean
set feedthrough {}
foreach slice $slices {
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        lappend feedthrough [get_pins [escaped "[$slice getName]/[[$iterm getMTerm] getName]"]]
    }
}

proc feedthrough_slack {pins} {
    set setup inf
    set hold inf
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    list $setup $hold
}

# the delay buffers stand a hop apart on either side of the port, so that wire makes up as much of the
# delay as on the slice trunk and the two keep in step from the slow to the fast corner; small buffers
# at the port then trim what is left
proc add_delay {pin clock cell hop} {
    global port_x port_y
    set side [expr {[llength [get_cells -quiet ${clock}_delay*]] % 2 ? 0.5 : -0.5}]
    set location [list [expr {$port_x + $side * $hop}] $port_y]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [escaped $pin]] \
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

set delays {}
set chain {}
set head "[[dict get $roots clk] getName]/A"
set best [tcl::mathfunc::min {*}[feedthrough_slack $feedthrough]]
foreach {cell hop} [list $cts(delay_buffer) $cts(delay_hop) $cts(delay_trim) 0] {
    while {[llength $chain] < $cts(delay_limit)} {
        set buffer [add_delay $head clk $cell $hop]
        set slack [tcl::mathfunc::min {*}[feedthrough_slack $feedthrough]]
        if {$slack <= $best} {
            remove_delay $buffer
            break
        }
        set best $slack
        lappend chain $buffer
        set head $buffer/A
    }
}
dict set delays clk [llength $chain]

set aim [mean_clock_arrival clk slow]
set head "[[dict get $roots cfg_clk] getName]/A"
set mean [mean_clock_arrival cfg_clk slow]
set count 0
foreach {cell hop} [list $cts(delay_buffer) $cts(delay_hop) $cts(delay_trim) 0] {
    while {$count < $cts(delay_limit)} {
        set buffer [add_delay $head cfg_clk $cell $hop]
        set later [mean_clock_arrival cfg_clk slow]
        if {abs($aim - $later) >= abs($aim - $mean)} {
            remove_delay $buffer
            break
        }
        lappend chain $buffer
        set head $buffer/A
        set mean $later
        incr count
    }
}
dict set delays cfg_clk $count
set_dont_touch [get_cells [lmap buffer $chain { escaped $buffer }]]
detailed_placement

# port budgets against the built tree
source $::env(FLOW_DIR)/constrain.tcl
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts(setup_margin)

# hold with the test ports free, so that the scan paths are repaired too
# a hold buffer on a feedthrough would stand in the spine band and cost its setup twice the slice height
set_dont_touch [get_nets -of_objects $feedthrough]
unset_case_analysis [get_ports $scan(test_ports)]
repair_timing -hold -hold_margin $cts(hold_margin)
unset_dont_touch [get_nets -of_objects $feedthrough]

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
    set pins [lmap pin $slice_pins { arrival $pin $scene clk }]
    set latency [view_latency [dict get $views $scene] $cts(slice_slew)]
    puts $summary [format "%-5s registers clk %6.1f ps  cfg_clk %6.1f ps  slices %6.1f to %6.1f ps at the pin, %6.1f ps inside" \
        $scene [mean_clock_arrival clk $scene] [mean_clock_arrival cfg_clk $scene] \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $latency]
}
puts $summary [format "feedthroughs %d pins, setup %6.1f ps  hold %6.1f ps" [llength $feedthrough] {*}[feedthrough_slack $feedthrough]]
puts $summary "port buffers $buffered, delay buffers [dict get $delays clk] on clk and [dict get $delays cfg_clk] on cfg_clk"
close $summary
puts [exec cat $reports/cts_summary.txt $reports/cts_skew.txt]

hook checks placement power_grid clocked timed

write_db $build/7_cts.odb
write_def $build/7_cts.def
