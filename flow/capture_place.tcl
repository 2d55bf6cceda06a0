# Every SRAM output is captured in a register at the macro. Left to the
# placer, those registers follow their loads, up to 1.5 mm away, and the
# repairs then buffer the long data nets, so that the bits of one port reach
# their registers up to 1 ns apart at ss and the read's window loses that
# much. Each capture flip-flop is put beside its data pin, just outside the
# macro's halo, and held there through global placement; detailed placement
# then legalizes it.
proc capture_flop {iterm} {
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            if {[$inst findITerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

proc place_captures {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        set box [$sram getBBox]
        # the halo's widths, and a micron more
        set halo [$sram getHalo]
        set clearance $dbu
        if {$halo ne "NULL"} {
            incr clearance [tcl::mathfunc::max [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
        }
        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set flop [capture_flop $iterm]
            if {$flop eq ""} continue
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set width [[$flop getMaster] getWidth]
            set height [[$flop getMaster] getHeight]
            # the macro edge nearest to the pin
            set sides [list \
                [list bottom [expr {$y - [$box yMin]}]] [list top [expr {[$box yMax] - $y}]] \
                [list left [expr {$x - [$box xMin]}]] [list right [expr {[$box xMax] - $x}]]]
            switch [lindex [lsort -integer -index 1 $sides] 0 0] {
                bottom { set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $clearance - $height}]] }
                top { set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $clearance}]] }
                left { set location [list [expr {[$box xMin] - $clearance - $width}] [expr {$y - $height / 2}]] }
                right { set location [list [expr {[$box xMax] + $clearance}] [expr {$y - $height / 2}]] }
            }
            $flop setLocation {*}$location
            $flop setPlacementStatus FIRM
            incr count
        }
    }
    utl::info FLW 827 "$count SRAM read capture flip-flops placed beside their data pins"
}

# after global placement, the capture flip-flops are legalized with the rest
proc release_captures {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        $inst setPlacementStatus PLACED
        incr count
    }
    utl::info FLW 828 "$count held flip-flops released for legalization"
}
