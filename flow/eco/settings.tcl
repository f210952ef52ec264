source [file join [file dirname [info script]] .. slice settings.tcl]

# change
# a spare serves only where it stands near the cone's endpoint, since the slice's setup slack is some 25 ps
set eco(spare_reach) 20
set eco(twins) {DFFHQN SDFH}
set eco(held) {scan_en test_mode}
set eco(dropped) {scan_out}
set eco(placement_rounds) 5
set eco(setup_margin) 5
set eco(hold_margin) 10
