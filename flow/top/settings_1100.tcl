source [file join [file dirname [info script]] settings.tcl]

# clock tree
# routing took up to 87 ps from the walker's deepest paths, the miss arbiter's dispatch into the engines'
# state (trial routed setup report), so repair after the tree keeps more of the period in hand
set cts(setup_margin) 100
