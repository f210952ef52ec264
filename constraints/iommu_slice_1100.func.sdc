# clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram has a typical view only, so it takes 10% both ways in place of the 5% above
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# mode
# the flow sets test_ports_free so that repair sees the shift paths as well, as sign-off times both modes
if {![info exists ::test_ports_free] || !$::test_ports_free} {
    # functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: the clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
}

# port drive and load
# timing views are written without the driver, which the top's own cells replace
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the north ports' budgets hold the top's share: the port buffer in the strip and its wire (50 ps), and
# the on-chip variation of the clock path from the top's clock port to the slice's clock pin, which the
# slice alone does not see (5% of about 370 ps at SS on each side of the check, 40 ps); on hold, that
# variation (5% of about 330 ps at FF each way) is more than the port buffer's 16 ps, so the north inputs
# may change 20 ps before the mean arrival, and the slice's hold repair pads its own short input paths,
# where the strip's delay would also slow the long ones
set north_early -20

# the flow's settings may close the north inputs some picoseconds beyond their budgets, and sign-off,
# which has no such setting, times them at the budgets
set north_margin 0
if {[info exists ::ports(north_setup_margin)]} {
    set north_margin $::ports(north_setup_margin)
}

# dma request, outer edge
set request_inputs [get_ports -filter "direction == input" req_*]
set request_outputs [get_ports -filter "direction == output" req_*]
set_input_delay {*}$outside -max [expr {490 + $north_margin}] $request_inputs
set_input_delay {*}$outside -min $north_early $request_inputs
set_output_delay {*}$outside -max 490 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# translated output, outer edge
set translated_inputs [get_ports -filter "direction == input" out_*]
set translated_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$outside -max [expr {540 + $north_margin}] $translated_inputs
set_input_delay {*}$outside -min $north_early $translated_inputs
set_output_delay {*}$outside -max 540 $translated_outputs
set_output_delay {*}$outside -min 0 $translated_outputs

# spine, registered at both ends
# the walker's flop and the wire to the far slice take the same 650 ps as at 1,000 MHz, and the walker
# reads the slices' outputs over a shorter wire, so the slice keeps more of the period behind them
set spine_inputs [get_ports -filter "direction == input" {rst_n miss_* fill_* inv_* ctl_*}]
set spine_outputs [get_ports -filter "direction == output" {miss_* inv_*}]
set_input_delay {*}$outside -max 650 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 560 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# test
set test_inputs [get_ports {scan_en scan_in[*] test_mode}]
set_input_delay {*}$outside -max 182 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 182 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
