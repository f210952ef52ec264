source $::env(FLOW_DIR)/session.tcl
if {[info exists ::env(ECO_HOOKS)]} {
    source $::env(ECO_HOOKS)
}
source $::env(ECO_FLOW)/dump.tcl
source $::env(ECO_FLOW)/scan_chains.tcl

read_db $::env(ECO_START)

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

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set work $build/eco
file mkdir $reports $work

# edits from the two netlists
dump_block $work/closed.dump
set cell_libraries [lmap library $::env(LIBS_SLOW) {if {[string match *fakeram* $library]} continue; set library}]
exec $::env(PYTHON_EXE) $::env(ECO_FLOW)/patch.py --liberty {*}$cell_libraries \
    --database $work/closed.dump --netlist $build/synth/$design.v \
    --old-netlist $::env(START_SYNTH)/$design.v --old-registers $::env(START_SYNTH)/reports/registers.tsv \
    --new-registers $build/synth/reports/registers.tsv \
    --held {*}$eco(held) --dropped {*}$eco(dropped) --twins {*}$eco(twins) \
    --spare-reach $eco(spare_reach) --threads $::env(THREADS) --work $work --patch $work/patch.tcl --report $reports/eco_patch.txt >@ stdout 2>@ stderr

# edit commands of the patch
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set added {}
set touched {}

proc eco_add_cell {name master x y} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "no cell $name of $master"
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::added $cell
}

proc eco_take_spare {name} {
    set cell [$::block findInst $name]
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            # the tie net of a spare cluster is dont_touch, so it is freed for the cut alone
            set net [$iterm getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch $held
            dict set ::touched [$net getName] 1
        }
    }
}

proc eco_rename_cell {name new_name} {
    if {![[$::block findInst $name] rename $new_name]} {
        error "$name cannot be renamed $new_name"
    }
}

proc eco_add_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect [$::block findNet $net]
    dict set ::touched $net 1
}

proc eco_remove_cell {inst} {
    set cell [$::block findInst $inst]
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set ::touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $cell
}

remove_fillers
global_route -start_incremental
source $work/patch.tcl

# nets left without pins
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
global_connect
puts "eco: [llength $added] cells added, [llength [dict keys $touched]] nets touched, $emptied nets removed"

# new cells at the middle of what they connect to, before legalization
for {set round 0} {$round < $eco(placement_rounds)} {incr round} {
    foreach cell $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $cell} continue
                lassign [[$other getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} {
            $cell setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

# the change's new scan flops join the chain of the nearest scan flop, just ahead of it: the new flop's
# scan input takes the net that fed that flop's scan input, and that flop's scan input takes the new
# flop's output, so every chain keeps its ports and gets one stage longer for each new flop
proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "scan flop [$inst getName] has no output"
}

# the new flops are the added cells and the spares renamed to take a register's place
set new_flops {}
set chain_flops {}
foreach inst [$block getInsts] {
    if {![string match $scan(cells) [[$inst getMaster] getName]]} continue
    if {[dict exists $before [$inst getName]]} {
        lappend chain_flops $inst
    } else {
        lappend new_flops $inst
    }
}

# chains before the stitching, to hold each one's growth to the flops stitched into it
set traced [trace_scan_chains $block]
set chain_of {}
dict for {chain entry} $traced {
    foreach flop [lindex $entry 1] {
        dict set chain_of [$flop getName] $chain
    }
}
set joined {}

set stitched {}
set report [open $reports/eco_scan.txt w]
foreach cell $new_flops {
    lassign [$cell getLocation] x y
    set nearest {}
    foreach inst $chain_flops {
        if {[dict exists $stitched [$inst getName]]} continue
        set si [$inst findITerm SI]
        set net [$si getNet]
        # a flop whose scan input is its own data, or tied, is on no chain
        if {$net eq "NULL" || $net eq [[$inst findITerm D] getNet] || [$net getSigType] ne "SIGNAL"} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $inst]
        }
    }
    if {![llength $nearest]} {
        error "no chain flop for [$cell getName]"
    }
    set next [lindex $nearest 1]
    if {![dict exists $chain_of [$next getName]]} {
        error "[$next getName] takes a scan input but is on no chain"
    }
    dict incr joined [dict get $chain_of [$next getName]]
    set chain_net [[$next findITerm SI] getNet]
    set output [scan_output $cell]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block eco_scan_[llength [dict keys $stitched]]]
    }
    set own [$cell findITerm SI]
    if {[$own getNet] ne "NULL"} {
        dict set touched [[$own getNet] getName] 1
        $own disconnect
    }
    $own connect $chain_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [$output getNet]
    foreach net [list $chain_net [$output getNet]] {
        dict set touched [$net getName] 1
    }
    dict set stitched [$next getName] 1
    puts $report [format "%-48s ahead of %-48s %6.2f um away" [$cell getName] [$next getName] \
        [ord::dbu_to_microns [lindex $nearest 0]]]
}
puts $report "[dict size $stitched] new scan flops stitched"

# chains after the stitching, in the stitching stage's own format, which the scan shift reads
# the line with the length before has no colon after the clock, so that the scan shift's parser passes it by
set wrong {}
dict for {chain entry} [trace_scan_chains $block] {
    lassign $entry clock flops
    set earlier [llength [lindex [dict get $traced $chain] 1]]
    set new [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : 0}]
    set lines [list "scan chain $chain on $clock held $earlier flops before stitching, $new new" \
        "scan chain $chain on $clock: [llength $flops] flops, ends at [[lindex $flops end] getName]"]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    if {[llength $flops] != $earlier + $new} {
        lappend wrong $chain
    }
}
close $report
if {[llength $wrong]} {
    error "scan chains $wrong: the length after stitching is not the length before plus the new flops"
}

# legalize the new cells alone
proc lock_unchanged {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $::before $name] || [dict get $::before $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set locked [lock_unchanged]
detailed_placement
unlock $locked

# repair on placement estimates, in the functional mode for setup and with the test ports free for hold
set ::test_ports_free 0
read_sdc $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -setup_margin $eco(setup_margin) {*}[hook eco_repair_options]
unset_case_analysis [get_ports $scan(test_ports)]
repair_timing -hold -hold_margin $eco(hold_margin)
read_sdc $::env(SDC)
report_worst_slack -max
report_worst_slack -min

set locked [lock_unchanged]
detailed_placement
unlock $locked

# nets of the new and resized cells
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
puts "eco: $changed_cells cells new or resized"

# wires of the nets whose pins changed
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets removed"
global_route -end_incremental

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
finish_route

# fill
filler_placement $route(fillers)
global_connect
check_placement -verbose

hook checks placement power_grid routed antennas clocked timed

write_db $build/10_eco.odb
write_def $build/10_eco.def
file mkdir $build/final
write_def $build/final/$design.def

# routed timing in the functional mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/eco_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/eco_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

detailed_route -check_only -output_drc $reports/eco_routed_drc.rpt
set summary [open $reports/eco_summary.txt w]
puts $summary "router markers [llength [regexp -all -inline {violation type} [exec cat $reports/eco_routed_drc.rpt]]]"
foreach scene {slow fast} {
    puts $summary [format "%-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
close $summary
puts [exec cat $reports/eco_patch.txt | tail -1]
puts [exec cat $reports/eco_summary.txt]
