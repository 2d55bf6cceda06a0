set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]

# macros by instance name
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_chest\.} $name]} {
        dict set macros chest $inst
    } elseif {[regexp {^u_band_i\.} $name]} {
        dict set macros band_i $inst
    } elseif {[regexp {^u_band_q\.} $name]} {
        dict set macros band_q $inst
    } elseif {[string match "*u_colbank*" $name] && [regexp {\[(\d+)\\?\]} $name -> lane]} {
        dict set macros bank$lane $inst
    } else {
        utl::error FLW 701 "macro $name has no place in the floorplan"
    }
}
foreach key {chest band_i band_q bank0 bank1 bank2 bank3} {
    if {![dict exists $macros $key]} {
        utl::error FLW 702 "no macro found for $key"
    }
}

proc macro_size {inst orient} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $height $width]
    }
    return [list $width $height]
}

# Origins go on the met4 pitch in x and the met5 pitch in y. The top edge then
# goes about 0.8 um above a multiple of 6.9 um, where SRAM pins routed best.
proc place_sram {inst orient x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [macro_size $inst $orient] width height
    set x_pitch 0.92
    set y_pitch 3.40
    set x [expr {round($x / $x_pitch) * $x_pitch}]
    set best ""
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set k [expr {round($y / $y_pitch) + $sign * $step}]
            set top [expr {$k * $y_pitch + $height}]
            set above [expr {$top - 6.9 * floor($top / 6.9)}]
            if {abs($above - 0.8) <= 0.15} {
                set best [expr {$k * $y_pitch}]
                break
            }
        }
        if {$best ne ""} break
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($best * $dbu)}]
    $inst setPlacementStatus FIRM
    return [list $x $best [expr {$x + $width}] [expr {$best + $height}]]
}

set channel 60.0
set edge_gap 40.0
set lane_channel 480.0
set band_channel 200.0

# west: the chest, turned so that port 0 (south face) looks west to the input
# stage and port 1 (north face) east to the convolver
set chest [dict get $macros chest]
lassign [macro_size $chest R270] width height
set box(chest) [place_sram $chest R270 [expr {$core_x0 + $edge_gap}] [expr {$core_mid_y - $height / 2}]]

# east: band I above and band Q below the accumulator, read ports facing it
set band_i [dict get $macros band_i]
lassign [macro_size $band_i R0] band_width band_height
set band_x [expr {$core_x1 - $edge_gap - $band_width}]
set box(band_q) [place_sram [dict get $macros band_q] R0 $band_x [expr {$core_mid_y - $band_channel / 2 - $band_height}]]
set box(band_i) [place_sram $band_i MX $band_x [expr {$core_mid_y + $band_channel / 2}]]

# centre: column banks in two rows of two, port 1 (north face) towards the
# lanes in the middle row and port 1 side pins towards the gap between them
lassign [macro_size [dict get $macros bank0] R0] bank_width bank_height
set bank_x1 [expr {[lindex $box(band_q) 0] - $channel}]
set bank_x0 [expr {$bank_x1 - 2 * $bank_width - $channel}]
set low_y [expr {$core_mid_y - $lane_channel / 2 - $bank_height}]
set high_y [expr {$core_mid_y + $lane_channel / 2}]
set right_x [expr {$bank_x0 + $bank_width + $channel}]
set box(bank0) [place_sram [dict get $macros bank0] R0 $bank_x0 $low_y]
set box(bank1) [place_sram [dict get $macros bank1] MY $right_x $low_y]
set box(bank2) [place_sram [dict get $macros bank2] MX $bank_x0 $high_y]
set box(bank3) [place_sram [dict get $macros bank3] R180 $right_x $high_y]

# halos
set halo [expr {round(10.0 * $dbu)}]
foreach inst [dict values $macros] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# soft blockages over the narrow channels between macros, so that global
# placement leaves them to routes and buffers
set names [array names box]
foreach first $names {
    foreach second $names {
        if {$first >= $second} continue
        lassign $box($first) ax0 ay0 ax1 ay1
        lassign $box($second) bx0 by0 bx1 by1
        set overlap_y [list [expr {max($ay0, $by0)}] [expr {min($ay1, $by1)}]]
        set overlap_x [list [expr {max($ax0, $bx0)}] [expr {min($ax1, $bx1)}]]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set area ""
        if {[lindex $overlap_y 1] > [lindex $overlap_y 0] && $gap_x > 0 && $gap_x <= 1.2 * $channel} {
            set area [list [expr {min($ax1, $bx1)}] [lindex $overlap_y 0] [expr {max($ax0, $bx0)}] [lindex $overlap_y 1]]
        } elseif {[lindex $overlap_x 1] > [lindex $overlap_x 0] && $gap_y > 0 && $gap_y <= 1.2 * $channel} {
            set area [list [lindex $overlap_x 0] [expr {min($ay1, $by1)}] [lindex $overlap_x 1] [expr {max($ay0, $by0)}]]
        }
        if {$area ne ""} {
            lassign $area x0 y0 x1 y1
            set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
            $blockage setSoft
            utl::info FLW 703 "soft blockage between $first and $second: $area"
        }
    }
}

foreach name [lsort $names] {
    utl::info FLW 704 "$name [[dict get $macros $name] getOrient] at $box($name)"
}
