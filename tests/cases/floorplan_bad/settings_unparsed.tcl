# taps
set taps(cell) TAPCELL_ASAP7_75t_R
set taps(distance) 25
set taps(halo) [expr {2 * 0.54}]
