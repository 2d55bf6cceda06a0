source [file join [file dirname [info script]] func.sdc]

# modes
# The layout is timed with scan_en and scan_mode free, so that the scan paths
# from Q to SCD and through the lockup latch are timed beside the functional
# ones and get hold repair too. Neither port has an input delay: both are
# static in every test, and sign-off holds them by case analysis in func and
# shift.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
