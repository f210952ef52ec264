# worst setup and hold slack of the paths between clk and cfg_clk, on a sign-off run's layout, parasitics
# and functional constraints at one corner
set run $::env(XCLK_RUN)
set corner $::env(XCLK_CORNER)
set session $run/timing/func/$corner/sta.tcl
if {![file exists $session]} {
    puts "FAIL no timing session of the run at $corner: $session"
    exit 1
}

# the run's own libraries, database, parasitics, constraints and variables
namespace eval ::so {}
set found {}
set handle [open $session]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|helper) } $line -> key]} {
        eval $line
        lappend found $key
    }
}
close $handle
foreach key {libs odb spef sdc vars} {
    if {$key ni $found} {
        puts "FAIL the session names no $key"
        exit 1
    }
}
foreach {name value} $::so::vars {
    set ::env($name) $value
}

suppress_message STA 1212
foreach library $::so::libs {
    read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $::so::sdc {
    read_sdc $file
}

foreach {from to} {clk cfg_clk cfg_clk clk} {
    foreach side {max min} {
        set paths [sta::find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL no $side path from $from to $to"
            exit 1
        }
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e12}]
        puts [format "SLACK %s %s %s %s %.1f ps %s -> %s" $corner $side $from $to $slack \
            [sta::get_full_name [sta::get_property $path startpoint]] [sta::get_full_name [$path pin]]]
    }
}
