proc hook_report {reports corner} {
    report_failing_paths -file $reports/failing_paths_$corner.json
}

proc hook_checks {args} {
    check_run $args
}
