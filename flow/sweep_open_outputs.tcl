# Buffers and inverters whose outputs reach no load are removed, and again for
# their drivers, until none is left. The timing repair after the clock tree
# rebuilt nets that the design repair had just buffered, and left 14 of its
# buffers driving nothing.
proc sweep_open_outputs {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set open {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]} continue
            set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set used 1
                }
            }
            if {!$used} {
                lappend open $inst
            }
        }
        if {![llength $open]} break
        # The timing repair leaves some of these nets dont_touch, which would stop
        # the disconnection, so the flag is lifted and put back on the inputs.
        foreach inst $open {
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    $net setDoNotTouch 0
                    $iterm disconnect
                    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                        odb::dbNet_destroy $net
                    }
                } else {
                    lappend inputs [list $net [$net isDoNotTouch]]
                    $net setDoNotTouch 0
                }
            }
            odb::dbInst_destroy $inst
            foreach input $inputs {
                lassign $input net flag
                $net setDoNotTouch $flag
            }
            incr removed
        }
    }
    utl::info FLW 781 "$removed buffers and inverters with open outputs removed"
}
