# floorplan
# the die is derived from the slice's outline: two rows of four slices, the notch between the rows,
# and the spine band under both
set floorplan(slice) iommu_slice
set floorplan(edge) 1.08
set floorplan(channel) 10.0
set floorplan(wall) 4.0
set floorplan(notch_width) 140.0
set floorplan(spine) 36.18
# the port strip above the slices holds every north port's buffer and hold delay
set floorplan(strip_rows) 16
set floorplan(row_height) 0.27
set floorplan(floor_layer) M5
set floorplan(floor_pitch) 0.576
set floorplan(wall_layer) M4
set floorplan(wall_pitch) 0.192
set floorplan(wall_start) 1.0

# taps
set taps(cell) TAPCELL_ASAP7_75t_R
set taps(distance) 25
set taps(halo_x) 2.0
set taps(halo_y) 1.08

# scan
set scan(flops) DFFHQNx\[123\]_ASAP7_75t_*
set scan(twins) {DFFHQN SDFH}
set scan(cells) SDFH*
set scan(enable) scan_en
set scan(test_ports) {scan_en test_mode}
set scan(chains) {clk {32 33 34} cfg_clk {35}}
set scan(column) 10.0

# power
set power(m5_width) 0.12
set power(m5_pitch) 5.4
set power(m6_width) 0.288
set power(m6_pitch) 5.4
set power(m7_width) 0.544
set power(m7_pitch) 10.8
set power(m7_gap) 0.072
# straps of 1 um and more on m8 and m9 need a gap of 1 um, and the deck allows them at most 2 um wide
set power(m8_width) 1.16
set power(m9_width) 2.0
set power(m9_pitch) 6.0
set power(bump_pitch) 50.0
set power(bump_pad) 16.0

# placement
set place(density) 0.65
set place(setup_margin) 80
set place(repeater) BUFx4f_ASAP7_75t_L
set place(repeater_hop) 100
# percent of the slew limit kept in hand at placement: routed wires read up to a tenth worse (the scan-enable
# net of the walk cache's clock gates, 0.353 ns in sign-off against 0.32 on a trial build)
set place(slew_margin) 20

# port buffers
set ports(buffer) BUFx4_ASAP7_75t_R
# the resets are data to their first synchronizer stage in shift mode, where that stage wants about 60 ps
# at FF and 85 ps at SS beyond the port buffer, so each gets a fixed chain of small buffers
set ports(resets) {rst_n cfg_rst_n}
set ports(reset_delay) BUFx2_ASAP7_75t_R
set ports(reset_delay_count) 6

# clock tree
# clock wires are estimated on m5, which has about a third of the platform's default clock resistance
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts(root) BUFx12_ASAP7_75t_L
set cts(max_skew) 25
set cts(max_slew) 45
# the slice trunk's repeaters stand at most a hop apart, a little under the slices' south edge
set cts(trunk_buffer) BUFx16f_ASAP7_75t_L
set cts(trunk_hop) 120
set cts(trunk_drop) 2.0
set cts(delay_buffer) BUFx16f_ASAP7_75t_L
set cts(delay_hop) 160
set cts(delay_trim) BUFx2_ASAP7_75t_L
set cts(delay_limit) 40
set cts(setup_margin) 40
# hold inside a slice reads a few ps worse in flat timing than through its view, so the top's repair
# leaves that much beyond zero; repair never takes a path below its setup
set cts(hold_margin) 6

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(setup_margin) 10
# the repair on global routes may close the ends within its reach before the worst, and hold is
# repaired there as well as on the extracted wires of the fix stage
set route(reachable_first) 0
set route(hold_repair) 1
set route(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# fixes on the routed wires
set eco(hold_cell) BUFx2_ASAP7_75t_R
# a north port's delay cells are judged on the routed wires before they are routed again, which took up
# to 4 ps, and sign-off read the ports up to 10 ps worse than the flow's final timing (signoff-all-6); a
# cell that would leave less setup than its margin is not added
set eco(hold_margin) 24
set eco(setup_margin) 10
# every other endpoint is judged at the top alone, where sign-off reads hold up to 5 ps worse than the
# routed wires here; its delay cells keep more setup, since repair sees only estimates of their new wires
set eco(inner_hold_margin) 6
set eco(inner_setup_margin) 25
# flat timing reads the clk outputs on the notch from a slice register up to about 25 ps after the slices'
# mean, late by the constraints' derate, with the hold uncertainty of 8 ps
set eco(late_derate) 1.05
set eco(notch_hold_margin) 38
# the kit's slew limit (ps), and the percent of it kept in hand on the routed wires; a driver that leaves
# less is sized up through its buffer family
set eco(slew_limit) 320
set eco(slew_margin) 5
set eco(slew_sizes) {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
# a slice output that leaves less gets a buffer this far under its pin
set eco(slew_buffer) BUFx6f_ASAP7_75t_L
set eco(slew_drop) 1.5
# a logic gate whose routed net reads over the slew limit may get a buffer at the middle of its loads
set eco(gate_slew_buffer) 0
