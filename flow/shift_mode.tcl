# In scan shift the tester drives both clocks in phase, so every path between
# the domains is timed for hold there, while the flow's own constraints leave
# hold between them false. The repairs therefore time shift as a second mode,
# at both corners. Its constraints are read once the mode has its scenes,
# because their port delays count from the mean clock arrival. Both modes are
# read anew with propagated clocks, since the repairs follow the tree.
proc add_shift_mode {parasitics} {
    set ::clock_tree_built 1
    set_mode func
    read_sdc $::env(LAYOUT_SDC)
    set_mode shift
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    estimate_parasitics $parasitics
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_scene slow
    foreach scene {slow fast shift_slow shift_fast} {
        utl::info FLW 770 [format "%-10s setup %7.3f hold %7.3f" $scene \
            [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}
