source $::env(FLOW_DIR)/session.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
source $::env(FLOW_DIR)/constrain.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set slice_master [$db findMaster $floorplan(slice)]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

# outline
# the notch is as deep as the slices, so its floor lines up with their south edges and the walker
# below it is exactly as tall as the spine band
set edge $floorplan(edge)
set channel $floorplan(channel)
set wall $floorplan(wall)
set notch_width $floorplan(notch_width)
set spine $floorplan(spine)
set row_length [expr {4 * $slice_width + 3 * $channel}]
# two sites of slack take up the slices' snapping to the tracks
set die_width [snap [expr {2 * ($edge + $row_length + $wall) + $notch_width + 0.108}] 0.054]
set slice_y [expr {$edge + $spine}]
set slice_top [expr {$slice_y + $slice_height}]
set strip [expr {$floorplan(strip_rows) * $floorplan(row_height)}]
set die_height [expr {2 * $edge + [snap [expr {$spine + $slice_height}] $floorplan(row_height)] + $strip}]
set notch_west [snap [expr {$edge + $row_length + $wall}] 0.054]
set notch_east [snap [expr {$notch_west + $notch_width}] 0.054]
set notch_floor [expr {$slice_y + $edge}]

set die [list 0 0 $die_width 0 $die_width $die_height $notch_east $die_height $notch_east $notch_floor \
    $notch_west $notch_floor $notch_west $die_height 0 $die_height]
set inner_top [expr {$die_height - $edge}]
set core [list $edge $edge [expr {$die_width - $edge}] $edge [expr {$die_width - $edge}] $inner_top \
    [expr {$notch_east + $edge}] $inner_top [expr {$notch_east + $edge}] $slice_y \
    [expr {$notch_west - $edge}] $slice_y [expr {$notch_west - $edge}] $inner_top $edge $inner_top]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

# rows
# the slices fill the band above the spine, and the channels between them are too narrow for taps,
# so only the spine band and the port strip above the slices keep their rows
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $slice_y + 1e-3 && [ord::dbu_to_microns [$box yMin]] < $slice_top - 1e-3} {
        odb::dbRow_destroy $row
    }
}

# slices
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $slice_master} continue
    regexp {u_slice_(\d+)} [$inst getName] -> index
    set column [expr {$index % 4}]
    if {$index < 4} {
        set x [expr {$edge + $column * ($slice_width + $channel)}]
    } else {
        set x [expr {$notch_east + $wall + $column * ($slice_width + $channel)}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
    $inst setPlacementStatus LOCKED
}

# north edge ports
# each request, output and slice scan port stands straight above the slice pin that it feeds
set placed {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pins [lmap iterm [$net getITerms] {
        expr {[[$iterm getInst] getMaster] eq $slice_master ? $iterm : [continue]}
    }]
    if {[llength $pins] != 1} continue
    set pin [lindex $pins 0]
    set box [$pin getBBox]
    set inst_box [[$pin getInst] getBBox]
    if {[$box yMin] < ([$inst_box yMin] + [$inst_box yMax]) / 2} continue
    set layer [[[lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_height] -force_to_die_boundary
    lappend placed [$bterm getName]
}

# notch ports
# the memory port takes the floor with the clocks, resets and the top's own scan ports at its centre,
# and the configuration port climbs the walls from the floor, writes on the west and reads on the east
set names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
proc take {patterns} {
    upvar names names placed placed
    set taken {}
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name] && $name ni $placed} {
                lappend taken $name
                lappend placed $name
            }
        }
    }
    return $taken
}
set floor [concat [take {mem_ar*}] [take {clk rst_n scan_en test_mode scan_in* scan_out* cfg_clk cfg_rst_n}] \
    [take {mem_r*}]]
set west_wall [take {cfg_aw* cfg_w* cfg_b*}]
set east_wall [take {cfg_ar* cfg_r* cfg_irq}]

# the placer would move these pins to the die's outer edges, so each is set with one end on the notch
set pin_length 0.084
set pitch $floorplan(floor_pitch)
set x [expr {($notch_west + $notch_east - ([llength $floor] - 1) * $pitch) / 2}]
foreach name $floor {
    place_pin -pin_name $name -layer $floorplan(floor_layer) -pin_size [list 0.024 $pin_length] \
        -location [list $x [expr {$notch_floor - $pin_length / 2}]]
    set x [expr {$x + $pitch}]
}
set pitch $floorplan(wall_pitch)
foreach side {west east} names [list $west_wall $east_wall] x [list [expr {$notch_west - $pin_length / 2}] \
    [expr {$notch_east + $pin_length / 2}]] {
    set y [expr {$notch_floor + $floorplan(wall_start)}]
    foreach name $names {
        place_pin -pin_name $name -layer $floorplan(wall_layer) -pin_size [list $pin_length 0.024] \
            -location [list $x $y]
        set y [expr {$y + $pitch}]
    }
}

# pins on their tracks
# place_pin leaves the notch pins between tracks, where the router reaches them only with markers, so each
# pin moves across to its nearest track
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set across [expr {[$layer getDirection] eq "HORIZONTAL" ? "Y" : "X"}]
            lassign [$grid getGridPattern$across 0] origin count step
            set centre [expr {$across eq "Y" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            set shift [expr {$origin + round(double($centre - $origin) / $step) * $step - $centre}]
            if {$shift == 0} continue
            odb::dbBox_destroy $box
            if {$across eq "Y"} {
                odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]
            } else {
                odb::dbBox_create $bpin $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
            }
        }
    }
}

# notch obstruction
# the die polygon fills the notch with obstructions on every layer that abut its walls and floor, and the
# router reads each as wide metal, so every pin ending on those edges is a short and an end-of-line miss.
# On the pins' layers the obstruction is cut back in front of each pin by the layer's spacing to wide
# metal, which the pin keeps and no other wire can use
proc subtract {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set kept {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend kept $box
            continue
        }
        set bottom [expr {max($y0, $cy0)}]
        set top [expr {min($y1, $cy1)}]
        if {$cy0 > $y0} { lappend kept [list $x0 $y0 $x1 $cy0] }
        if {$cy1 < $y1} { lappend kept [list $x0 $cy1 $x1 $y1] }
        if {$cx0 > $x0} { lappend kept [list $x0 $bottom $cx0 $top] }
        if {$cx1 < $x1} { lappend kept [list $cx1 $bottom $x1 $top] }
    }
    return $kept
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set cut 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {![$obstruction isSystemReserved] || $name ni [list $floorplan(floor_layer) $floorplan(wall_layer)]} continue
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set clearance [$layer getSpacing [$box getDY] [$box getDX]]
    set pieces [list $notch]
    foreach pin [dict get $pin_boxes $name] {
        lassign $pin x0 y0 x1 y1
        set pieces [subtract $pieces [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
            [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]]
    }
    if {[llength $pieces] == 1} continue
    odb::dbObstruction_destroy $obstruction
    lassign $notch nx0 ny0 nx1 ny1
    foreach piece $pieces {
        set made [odb::dbObstruction_create $block $layer {*}$piece]
        $made setIsSystemReserved 1
        # the teeth left between pockets at the walls' pin pitch are narrower than the layer's wide metal,
        # and read as narrow they let the router bring wires closer than sign-off's check allows: each
        # piece keeps the width of the whole notch
        $made setEffectiveWidth [expr {min($nx1 - $nx0, $ny1 - $ny0)}]
    }
    incr cut
}
if {$cut != 2} {
    error "the notch obstruction was cut on $cut layers, not on $floorplan(floor_layer) and $floorplan(wall_layer)"
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
