# clocks
# both clocks shift at 100 MHz from one source, in phase
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]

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
# shift mode: every scan mux takes the chain
set_case_analysis 1 [get_ports scan_en]
# shift mode: every clock gate is held open, and the resets keep their synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# core ports
set core_inputs [get_ports {rst_n scan_en test_mode req_valid[*] req_vaddr[*] req_len[*] req_write[*] req_stream[*]
    out_ready[*] mem_arready mem_rvalid mem_rdata[*] mem_rid[*] mem_rresp[*] mem_rlast}]
set core_outputs [get_ports {req_ready[*] out_valid[*] out_paddr[*] out_len[*] out_write[*] out_stream[*] out_fault[*]
    mem_arvalid mem_araddr[*] mem_arid[*] mem_arlen[*] mem_arsize[*] mem_arburst[*] mem_rready}]
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# configuration ports
set cfg_inputs [get_ports {cfg_rst_n cfg_awvalid cfg_awaddr[*] cfg_wvalid cfg_wdata[*] cfg_wstrb[*] cfg_bready
    cfg_arvalid cfg_araddr[*] cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp[*] cfg_arready cfg_rvalid cfg_rdata[*]
    cfg_rresp[*] cfg_irq}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# scan chains
# chain 35 holds the cfg_clk registers, so its ports are timed against cfg_clk
for {set chain 0} {$chain < 35} {incr chain} {
    set_input_delay {*}$outside -max 2000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[35]}]
