source $::env(FLOW_DIR)/session.tcl

read_db $::env(TOP_ODB)
set views $::env(VIEWS)
file mkdir $views

# the chip drives the top's ports with its own cells, so the views leave the port drivers out; the mode's
# constraints set them for sign-off unconditionally, so they are read from a copy without those lines
set file [open $::env(SDC)]
set text [read $file]
close $file
regsub -all -line {^[ \t]*set_driving_cell\M.*$} $text {} text
set file [file tempfile undriven $views/constraints]
puts -nonewline $file $text
close $file

set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# the kit has one set of wire rules, so the abstract, netlist and constraints are written once
if {$corner eq "slow"} {
    source $::env(FLOW_DIR)/top/abstract.tcl
    write_verilog $views/$design.v
    write_sdc $views/$design.sdc
}
