source $::env(FLOW_DIR)/session.tcl
source $::env(FLOW_DIR)/eco/dump.tcl

read_db $::env(A1_START)

foreach library $::env(LIBS_FAST) {
    if {$library ni $::env(LIBS_SLOW)} {
        read_liberty $library
    }
}
define_scene slow -liberty $::env(LIBS_SLOW)
define_scene fast -liberty $::env(LIBS_FAST)

set ::clock_tree_built 1
set ::test_ports_free 0
source $::env(FLOW_DIR)/constrain.tcl
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports
set work $build/eco
file mkdir $reports $work
set stage $::env(A1_STAGE)

# the change mapped onto free spares, from the routed netlist and the new synthesis
dump_block $work/start.dump
set cell_libraries [lmap library $::env(LIBS_SLOW) {if {[string match *fakeram* $library]} continue; set library}]
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/a1/spare_patch.py --liberty {*}$cell_libraries \
    --database $work/start.dump --netlist $::env(A1_SYNTH) --registers $::env(A1_REGISTERS) \
    --held {*}$a1(held) --dropped {*}$a1(dropped) --families {*}$a1(families) \
    --max-divisors $a1(max_divisors) --max-gates $a1(max_gates) --exclude-cluster {*}$a1(exclude_clusters) \
    --patch $work/patch.tcl --report $reports/a1_${stage}_patch.txt >@ stdout 2>@ stderr

# the nets that the change reads and writes, from the patch
set patch_nets {}
foreach line [split [exec cat $work/patch.tcl] \n] {
    if {[regexp {^eco_connect \{([^\}]*)\} (\S+) \{([^\}]*)\}} $line -> inst pin net]} {
        lappend patch_nets $net
    }
}
set patch_nets [lsort -unique $patch_nets]

proc timing_through {nets file} {
    set out [open $file w]
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        foreach scene {slow fast} {
            set kind [expr {$scene eq "slow" ? "max" : "min"}]
            set path [lindex [find_timing_paths -through $net -path_delay $kind -scene $scene] 0]
            if {$path eq ""} {
                puts $out [format "%-40s %-4s %-4s no path" $name $scene $kind]
                continue
            }
            puts $out [format "%-40s %-4s %-4s slack %7.1f ps  from %s  to %s" $name $scene $kind \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    close $out
}

# measurement on the released layout, before any change
if {$stage eq "measure"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    timing_through $patch_nets $reports/a1_measure_paths.txt
    foreach scene {slow fast} {
        puts [format "%-5s setup %7.1f ps  hold %6.1f ps" $scene [sta::worst_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
    puts [exec cat $reports/a1_measure_paths.txt]
    exit
}

# rewiring: spares leave their tie nets and take the change's nets, and nothing is placed
set touched {}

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

proc eco_add_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_connect {inst pin net} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    set target [$::block findNet $net]
    set held [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $held
    dict set ::touched $net 1
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
source $work/patch.tcl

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
puts "a1: [dict size $touched] nets touched, wires of $destroyed nets removed"
global_route -end_incremental
detailed_route -output_drc $reports/a1_drc.rpt -verbose 1
finish_route

# every cell keeps its master, place and orientation, fill included
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $before]} {
    error "a1: $moved cells changed or moved, [llength [$block getInsts]] cells against [dict size $before]"
}
puts "a1: every one of [dict size $before] cells in place"

hook checks placement power_grid routed antennas clocked timed

write_db $build/10_a1.odb
write_def $build/10_a1.def
file mkdir $build/final
write_def $build/final/$design.def

# routed timing on extracted wires, in both modes at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
timing_through $patch_nets $reports/a1_eco_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded > $reports/a1_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded > $reports/a1_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/a1_electrical.txt
set summary [open $reports/a1_summary.txt w]
foreach scene {slow fast} {
    puts $summary [format "func  %-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
read_sdc $::env(SHIFT_SDC)
foreach scene {slow fast} {
    puts $summary [format "shift %-5s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
detailed_route -check_only -output_drc $reports/a1_routed_drc.rpt
puts $summary "router markers [llength [regexp -all -inline {violation type} [exec cat $reports/a1_routed_drc.rpt]]]"
close $summary
puts [exec cat $reports/a1_summary.txt $reports/a1_eco_paths.txt]
