proc hook_report {reports corner} {
    report_failing_paths -file $reports/failing_paths_$corner.json
}

proc hook_checks {args} {
    check_run $args
}

# the router's tree builder spends skew on timing unless bounded
proc hook_tree_options {max_skew max_slew} {
    return [list -max_skew $max_skew -max_slew $max_slew]
}

# the router builds trees for ports under case analysis only when asked
proc hook_repair_options {} {
    return [list -case_ports]
}

# the router's timing-driven placer spreads registers along long late paths unless told not to
proc hook_place_options {} {
    return [list -skip_register_spreading]
}

# the router's repair goes by the worst end unless told to close the ends within its reach first
proc hook_repair_reachable {} {
    set_opt_config -close_reachable 1
}
