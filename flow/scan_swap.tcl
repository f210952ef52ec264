set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet $scan(enable)]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan(enable)]
    [$block findBTerm $scan(enable)] connect $enable
}

# the scan twin has more pins than swapMaster allows, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $scan(flops) $master_name]} continue
    set twin_name [string map $scan(twins) $master_name]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] || [string match DHL* $master_name] || [string match DLL* $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left]} {
    error "sequential cells without a scan twin: [lrange $left 0 9]"
}
puts "scan swap: $swapped flops"

# keep the gates that read a test enable
# the gates that read a test port stay as synthesis wrote them, so that case analysis on scan_en and
# test_mode meets the same logic at every stage
set kept 0
foreach port $scan(test_ports) {
    set net [$block findNet $port]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] isSequential] || [string match ICG* [[$cell getMaster] getName]]} continue
        $cell setDoNotTouch 1
        incr kept
    }
}
puts "test enable gates kept: $kept"
