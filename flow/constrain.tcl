# scan_en and test_mode stay free in the flow, so that repair also meets the shift paths
set ::test_ports_free 1
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
