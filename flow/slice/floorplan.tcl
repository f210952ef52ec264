source $::env(FLOW_DIR)/session.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $build/synth/$design.v
link_design $design
source $::env(FLOW_DIR)/constrain.tcl

# outline from the synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * $floorplan(growth) + $macro_area) / $floorplan(utilization)}]

set row_height 0.27
set site_width 0.054
set margin $floorplan(margin)
set ratio $floorplan(aspect)

# core height for a die of the given aspect with equal margins
set core_height [expr {(-2 * $margin * ($ratio - 1) + sqrt(4 * $margin * $margin * ($ratio - 1) ** 2 + 4 * $ratio * $core_area)) / (2 * $ratio)}]

set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$ratio * $die_height}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "outline: cells %.0f um2 (x %.2f), macros %.0f um2, die %.3f x %.3f um" \
    $cell_area $floorplan(growth) $macro_area $die_width $die_height]

# a level that must keep another's outline names its die, which then replaces the sized one
if {[llength $floorplan(die)]} {
    lassign $floorplan(die) die_width die_height
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    puts [format "outline: kept at die %.3f x %.3f um, %.0f%% of the core for the synthesized cells" \
        $die_width $die_height [expr {100 * ($cell_area * $floorplan(growth) + $macro_area) / $core_width / $core_height}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# sram stacks
# the pins are on the macro's west edge, so the west stack is mirrored to face the centre
set rams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(sram)} continue
    $inst getName
}]]
if {[llength $rams] != 4} {
    error "expected four $floorplan(sram) instances, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $units}]
set ram_height [expr {double([$ram_master getHeight]) / $units}]
set west $margin
set east [expr {$margin + $core_width - $ram_width}]
# the upper macro's lowest pin sits too close to the lower one's obstruction when they abut,
# so the stacks keep a gap of whole rows and M4 tracks between them
set upper [expr {$margin + $ram_height + $floorplan(stack_gap)}]
set places [list \
    [list $west $margin MY] \
    [list $west $upper MY] \
    [list $east $margin R0] \
    [list $east $upper R0]]
foreach ram $rams spot $places {
    lassign $spot x y orientation
    place_macro -macro_name $ram -location [list $x $y] -orientation $orientation -exact
}

# pins
proc ports_like {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc place_row {names layer from to y} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set track 0.036
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {0.009 + round(($x - 0.009) / $track) * $track}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set layer $floorplan(pin_layer)
set middle [expr {$die_width / 2}]

# north edge: requests on the west half, translated outputs and scan on the east half
set requests [ports_like $block {req_valid req_ready* req_stream* req_write req_len* req_vaddr*}]
set outputs [ports_like $block {out_valid out_ready out_stream* out_write out_fault out_len* out_paddr* scan_in* scan_out*}]
place_row $requests $layer $margin $middle $die_height
place_row $outputs $layer $middle [expr {$die_width - $margin}] $die_height

# south edge: spine buses either side of clock, reset and test enables
set west_spine [ports_like $block {miss_* inv_*}]
set centre [ports_like $block {rst_n test_mode clk scan_en ctl_*}]
set east_spine [ports_like $block {fill_*}]
set spine [concat $west_spine $centre $east_spine]
set pitch $floorplan(spine_pitch)
set start [expr {$middle - ([llength $west_spine] + [llength $centre] / 2.0) * $pitch}]
place_row $spine $layer $start [expr {$start + [llength $spine] * $pitch}] 0

set placed [llength [concat $requests $outputs $spine]]
if {$placed != [llength [$block getBTerms]]} {
    error "pins placed $placed of [llength [$block getBTerms]]"
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
