source [file join [file dirname [info script]] settings.tcl]

# fix stage
# the join of scan_en and test_mode drives every clock gate's test enable, and the fixes' five clock gates
# took its net over the slew limit at 13 pins (sign-off of run signoff-a1-3, 0.65 ns at SS against 0.32 ns);
# the gate holds case analysis and keeps its cell, so it drives its loads through a buffer
set eco(gate_slew_buffer) 1
