# clocks
create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]

# cfg_clk comes from the source of clk with its rising edges on every other clk edge, so the two are
# related and every path between them is timed
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# typical-only views get 10% in place of 5%
set typical_only [get_lib_cells -quiet */fakeram7_128x64]
if {[info exists ::env(SLICE_TYPICAL_ONLY)] && $::env(SLICE_TYPICAL_ONLY)} {
    lappend typical_only {*}[get_lib_cells */iommu_slice]
}
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
}

# mode
# functional mode: scan shift is off, so every scan mux takes functional data
set_case_analysis 0 [get_ports scan_en]
# functional mode: the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# dma requests
set request_inputs [get_ports {req_valid[*] req_vaddr[*] req_len[*] req_write[*] req_stream[*]}]
set_input_delay {*}$outside -max 400 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 400 [get_ports {req_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {req_ready[*]}]

# translated outputs
set_input_delay {*}$outside -max 450 [get_ports {out_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {out_ready[*]}]
set translated_outputs [get_ports {out_valid[*] out_paddr[*] out_len[*] out_write[*] out_stream[*] out_fault[*]}]
set_output_delay {*}$outside -max 450 $translated_outputs
set_output_delay {*}$outside -min 0 $translated_outputs

# memory read port
set memory_inputs [get_ports {mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast}]
set memory_outputs [get_ports {mem_arvalid mem_araddr[*] mem_arid[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready}]
set_input_delay {*}$outside -max 350 $memory_inputs
set_input_delay {*}$outside -min 0 $memory_inputs
set_output_delay {*}$outside -max 350 $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# configuration port
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*] cfg_rresp[*] cfg_irq}]
set_input_delay {*}$cfg_outside -max 900 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 900 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan ports
# chain 35 holds the cfg_clk registers, so its ports are timed against cfg_clk
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 35} {incr chain} {
    set_input_delay {*}$outside -max 200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$cfg_outside -max 400 [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max 400 [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]

# resets
# rst_n is asynchronous and only feeds the first stage of its synchronizer in this mode, so its wire
# is bounded to one clk period and has no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and only feeds the first stage of its synchronizer in this mode, so its
# wire is bounded to one cfg_clk period and has no hold check
set_max_delay 2000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
