# ============================================================================
# mode_sdc.tcl    Mode SDC read with its case values applied last
# ============================================================================

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1.
# With test_mode at 1 while the shift SDC is read, the mean clock arrival that
# the port budgets count from is taken over the free-running registers only,
# or over none in the lane. The case values are therefore set once the SDC is
# read, so that the budgets name the register of functional mode, as in
# sign-off.
proc read_mode_sdc {file} {
    set ::held_cases {}
    rename ::set_case_analysis ::mode_sdc_set_case_analysis
    proc ::set_case_analysis {args} { lappend ::held_cases $args }
    set failed [catch {read_sdc $file} result options]
    rename ::set_case_analysis {}
    rename ::mode_sdc_set_case_analysis ::set_case_analysis
    if {$failed} { return -options $options $result }
    foreach case $::held_cases { set_case_analysis {*}$case }
}
