set folder [file normalize [lindex $argv 0]]
set inputs $folder/in
set dropped $::env(EQUIV_DROPPED)
file delete -force $inputs $folder/report.json
file mkdir $inputs

# reference
set command [list gatesyn ref --top $::env(EQUIV_TOP) --threads $::env(EQUIV_THREADS)]
foreach parameter $::env(EQUIV_PARAMETERS) {
    lappend command -G $parameter
}
foreach library $::env(EQUIV_LIBS) {
    lappend command --lib $library
}
foreach port $dropped {
    lappend command --remove-port $port
}
lappend command --findings $inputs/ref.findings -o $inputs/ref.v {*}$::env(EQUIV_FILES)
exec {*}$command >@ stdout 2>@ stderr

# netlist copy without the dropped outputs
# each dropped output stays declared as a wire, so that the cells and assigns that drive it still read
set source [open $::env(EQUIV_NETLIST)]
set text [read $source]
close $source
if {![regexp -indices {module\s+\S+\s*\(([^)]*)\)} $text -> span]} {
    error "no module header in $::env(EQUIV_NETLIST)"
}
set ports [lmap port [split [string range $text {*}$span] ,] {string trim $port}]
foreach port $dropped {
    if {$port ni $ports} {
        error "the netlist has no port $port"
    }
    set pattern [format {^\s*output\s+(\[[0-9:]+\]\s+)?%s;$} $port]
    if {[regsub -line $pattern $text [format { wire \1%s;} $port] text] != 1} {
        error "the netlist declares no single output $port"
    }
}
set kept [lmap port $ports {if {$port in $dropped} continue; set port}]
set text [string replace $text {*}$span [join $kept ",\n    "]]
set target [open $inputs/net.v w]
puts -nonewline $target $text
close $target

# job
set quoted [lmap library $::env(EQUIV_LIBS) {format '%s' $library}]
set clocks [lmap clock $::env(EQUIV_CLOCKS) {format '%s' $clock}]
set held [lmap pair $::env(EQUIV_HELD) {string map {= ": "} $pair}]
set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$::env(EQUIV_TOP)'" \
    "verilog_design2_top: '$::env(EQUIV_TOP)'" \
    "liberty_files: \[[join $quoted {, }]\]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \[[join $clocks {, }]\]" \
    "constants: {[join $held {, }]}" \
    "hints: \['[file normalize $::env(EQUIV_HINTS)]'\]" \
    "threads: $::env(EQUIV_THREADS)" \
    "budget_wall_s: $::env(EQUIV_BUDGET)" \
    "report_json: 'report.json'" \
    "log_file: 'eqcheck.log'"]
set job [open $folder/job.yaml w]
puts $job [join $lines \n]
close $job
