set floorplan(die) {151.20 75.60}
source [file join [file dirname [info script]] settings.tcl]
