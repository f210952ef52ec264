# floorplan
# growth is the routed over the synthesized standard-cell area, as measured on the routed slice (1.29)
# a margin of 2.16 um, a whole number of rows and of m4 tracks, puts the sram pins on their tracks
set floorplan(utilization) 0.54
set floorplan(growth) 1.29
set floorplan(aspect) 2.0
set floorplan(margin) 2.16
# the die is sized from the synthesized area where none is named here (width and height in um)
set floorplan(die) {}
set floorplan(sram) fakeram7_128x64
set floorplan(stack_gap) 2.16
set floorplan(pin_layer) M3
set floorplan(spine_pitch) 0.288

# taps
set taps(cell) TAPCELL_ASAP7_75t_R
set taps(distance) 25
set taps(halo) 1.08

# scan
set scan(flops) DFFHQNx\[123\]_ASAP7_75t_*
set scan(twins) {DFFHQN SDFH}
set scan(cells) SDFH*
set scan(enable) scan_en
set scan(test_ports) {scan_en test_mode}
set scan(chains) {clk {0 1 2 3}}
set scan(band) 5.4

# power
set power(m5_width) 0.12
set power(m5_pitch) 2.16
set power(m6_width) 0.288
set power(m6_pitch) 4.32

# spares
set spares(cells) {NAND2x1 NOR2x1 AOI22x1 OAI22x1 INVx2 BUFx2 XOR2x1 SDFHx1}
set spares(columns) 3
set spares(rows) 2
set spares(tie) TIELOx1_ASAP7_75t_R

# placement
set place(density) 0.62
set place(setup_margin) 20

# ports
# data inputs that get hold delay behind their port buffers, with its cell and count
set ports(hold_delay) {}
set ports(hold_delay_cell) BUFx2_ASAP7_75t_R
set ports(hold_delay_count) 0
# picoseconds beyond the north inputs' budgets that repair closes them to, where the constraints read it
set ports(north_setup_margin) 0

# clock tree
# clock wires are estimated on m5, which has about a third of the platform's default clock resistance
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root) BUFx12_ASAP7_75t_L
set cts(max_skew) 25
set cts(max_slew) 45
set cts(enable_fanout) 64
set cts(port_buffer) BUFx4_ASAP7_75t_R
set cts(sram_buffer) BUFx4_ASAP7_75t_L
set cts(setup_margin) 15
# flat timing at the top reads hold 4 to 6 ps worse inside the slice
set cts(hold_margin) 10

# routing
set route(signal_layers) M2-M6
set route(clock_layers) M4-M6
set route(setup_margin) 10
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
