source [file join [file dirname [info script]] settings.tcl]

# floorplan
# the grade drops into the place of the 1,000 MHz slice, so it keeps that outline
set floorplan(die) {151.20 75.60}

# ports
# req_stream selects the slot that req_vaddr, req_len and req_write are written to in P0, and their hold
# delay at the P0 registers took 86 ps from that select, the slice's worst path (routed setup report)
set ports(hold_delay) {req_vaddr* req_len* req_write*}
set ports(hold_delay_count) 3
# the top's registers are clocked about 18 ps after the slices' at SS and its north ports get hold delay
# cells (the top's fix-stage summary), neither of which the north budgets hold; with 20 ps here the top
# kept 1 ps at out_ready[2] (fix-stage setup report), so repair closes the north inputs 30 ps further
set ports(north_setup_margin) 30

# clock tree
# hold cells, two thirds of them on the scan shift paths, took the routed slice to 55.2% against the
# window of 53 to 55% (55.00% with 8 ps), and flat timing read hold 0.8 ps worse inside the slice than alone
set cts(hold_margin) 6

# routing
# repair takes SLVT cells here, and the filler of each threshold fills gaps beside cells of its own
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
