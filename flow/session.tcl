set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set_thread_count $::env(THREADS)

source $::env(SETTINGS)

# tool hooks
proc hook {name args} {
    if {[info commands hook_$name] ne ""} {
        hook_$name {*}$args
    }
}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# timing libraries
foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty $library
}
