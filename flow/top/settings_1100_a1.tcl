source [file join [file dirname [info script]] settings_1100.tcl]

# routing
# the repair on global routes was taken back whole, since its worst end was a spine path into slice 0
# (u_slice_0/fill_offset[23], -43.9 ps) that it may not touch, so the walker's 17 other late ends were
# left; closing the ends within reach first took them to -7.2 ps (runs/a1_layout.rst, trial R)
set route(reachable_first) 1
# the hold cells that repair put in on global routes stood on the walker's descriptor compare with
# 94 ps of hold slack left on the extracted wires, and took 66 ps of its setup, so hold is repaired
# on the extracted wires of the fix stage alone (trials R and H)
set route(hold_repair) 0
