source [file join [file dirname [info script]] settings.tcl]

# floorplan
# stepping A1 takes the place of the released slice in the top, so it keeps that outline
set floorplan(die) {151.20 75.60}
