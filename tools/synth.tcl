set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
set reports $::env(SYNTH_REPORTS)
file mkdir $results $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the clock gates are instantiated by hand, and an always-open one would be swept
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort high -stages $results/stages

# reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv

# netlist and constraints
write_netlist $results/$top.v
set source [open $::env(SYNTH_SDC)]
set text [netlist_names [read $source]]
close $source
set target [open $results/$top.sdc w]
puts -nonewline $target $text
close $target
