source $::env(FLOW_DIR)/session.tcl

read_db $build/3_taps.odb
source $::env(FLOW_DIR)/constrain.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slice supply rails
# the m8 straps follow the slices' m6 rails across the die, so every slice must stand R0 at one height
set block [ord::get_db_block]
set slice [[ord::get_db] findMaster $floorplan(slice)]
set slices [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $slice ? $inst : [continue]} }]
set slice_y [lindex [[lindex $slices 0] getLocation] 1]
foreach inst $slices {
    if {[lindex [$inst getLocation] 1] != $slice_y || [$inst getOrient] ne "R0"} {
        error "[$inst getName] is not placed R0 in the row of the other slices"
    }
}
foreach mterm [$slice getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set rails($type) {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend rails($type) [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set rails($type) [lsort -integer $rails($type)]
}
set rail_pitch [ord::dbu_to_microns [expr {[lindex $rails(POWER) 1] - [lindex $rails(POWER) 0]}]]
set first_rail [ord::dbu_to_microns [expr {$slice_y + [lindex $rails(GROUND) 0] - [[$block getCoreArea] yMin]}]]

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $power(m5_width) -spacing 0.072 -pitch $power(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $power(m6_width) -spacing 0.096 -pitch $power(m6_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $power(m7_width) -pitch $power(m7_pitch) -offset 2.0

# mesh
# every m8 strap lies straight over a slice rail of its own net, so a slice strap meets both in one via stack
add_pdn_stripe -grid core -layer M8 -width $power(m8_width) -pitch $rail_pitch \
    -offset [expr {fmod($first_rail, $rail_pitch)}] -starts_with GROUND
# an m9 pitch under half the bump pad gives every pad at least two straps of its own net
add_pdn_stripe -grid core -layer M9 -width $power(m9_width) -pitch $power(m9_pitch) -offset 2.0

# vias
# V6 and V7 arrays need a cut pitch of 0.078 and V8 arrays 0.114 to keep the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice straps
# the static analysis draws a slice's whole current from the middle of its rails, so two straps of each
# net stand there, and the others repeat at the core pitch, placed symmetrically about the middle
define_pdn_grid -name slices -macro -cells $floorplan(slice) -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
set middle [expr {[ord::dbu_to_microns [$slice getWidth]] / 2}]
set step [expr {$power(m7_width) + $power(m7_gap)}]
add_pdn_stripe -grid slices -layer M7 -width $power(m7_width) -spacing $power(m7_gap) -pitch [expr {2 * $step}] \
    -offset [expr {$middle - 1.5 * $step}] -number_of_straps 2 -starts_with GROUND
add_pdn_stripe -grid slices -layer M7 -width $power(m7_width) -pitch $power(m7_pitch) \
    -offset [expr {fmod($middle - $power(m7_pitch) / 4, $power(m7_pitch))}] -starts_with POWER
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen

source $::env(FLOW_DIR)/top/bumps.tcl

write_db $build/4_power.odb
write_def $build/4_power.def
