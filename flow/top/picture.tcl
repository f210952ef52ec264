read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# the whole die needs an explicit area in a session with the gui
set block [ord::get_db_block]
set die [$block getDieArea]
set die_area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $die_area -resolution 0.25 $::env(PICTURE)

# walker beside the notch floor
set west [[$block findInst u_slice_3] getBBox]
set east [[$block findInst u_slice_4] getBBox]
set walker_area [list [expr {[ord::dbu_to_microns [$west xMax]] - 60}] 0 \
    [expr {[ord::dbu_to_microns [$east xMin]] + 60}] [expr {[ord::dbu_to_microns [$west yMin]] + 20}]]
save_image -area $walker_area -resolution 0.05 [string map {.png _walker.png} $::env(PICTURE)]
exit
