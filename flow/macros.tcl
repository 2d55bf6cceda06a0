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
set banks [dict create]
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
        dict set banks $lane $inst
    } else {
        utl::error FLW 701 "macro $name has no place in the floorplan"
    }
}
foreach key {chest band_i band_q} {
    if {![dict exists $macros $key]} {
        utl::error FLW 702 "no macro found for $key"
    }
}
set lanes [lsort -integer [dict keys $banks]]
set per_row [expr {[llength $lanes] / 2}]
if {$per_row == 0 || [llength $lanes] % 2 || [lindex $lanes end] != [llength $lanes] - 1} {
    utl::error FLW 707 "column banks $lanes do not fill two rows"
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

# Origins go on the met4 pitch in x, at or east of x, and on the met5 pitch in
# y, searched up or down from y. The top edge goes about 0.8 um above a
# multiple of 6.9 um, where SRAM pins routed best. Such places come in groups
# 235 um apart, so a caller may accept up to 1.5 um above, which also routed.
proc place_sram {inst orient x y direction {highest 0.95}} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    lassign [macro_size $inst $orient] width height
    set x_pitch 0.92
    set y_pitch 3.40
    set x [expr {ceil($x / $x_pitch - 1e-6) * $x_pitch}]
    set start [expr {$direction eq "up" ? ceil($y / $y_pitch - 1e-6) : floor($y / $y_pitch + 1e-6)}]
    set best ""
    for {set step 0} {$step < 140} {incr step} {
        set k [expr {$direction eq "up" ? $start + $step : $start - $step}]
        set top [expr {$k * $y_pitch + $height}]
        set above [expr {$top - 6.9 * floor($top / 6.9)}]
        if {$above >= 0.65 && $above <= $highest} {
            set best [expr {$k * $y_pitch}]
            break
        }
    }
    if {$best eq "" || $x * $dbu < [$core xMin] || $best * $dbu < [$core yMin] ||
        ($x + $width) * $dbu > [$core xMax] || ($best + $height) * $dbu > [$core yMax]} {
        utl::error FLW 705 "no place for [$inst getName] from $x $y $direction"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($best * $dbu)}]
    $inst setPlacementStatus FIRM
    return [list $x $best [expr {$x + $width}] [expr {$best + $height}]]
}

set channel 60.0
set west_gap 40.0
set east_gap 120.0
set top_channel 145.0
set band_channel 400.0

# top row: column banks, read ports (north face) turned down to the lanes
# Neighbours are mirrored, so each channel between banks holds the side pins of
# one port only.
lassign [macro_size [dict get $banks 0] R0] bank_width bank_height
set top_y [expr {$core_y1 - $top_channel - $bank_height}]
set x [expr {$core_x0 + $west_gap}]
for {set column 0} {$column < $per_row} {incr column} {
    set lane [expr {$per_row + $column}]
    set orient [expr {$column % 2 ? "R180" : "MX"}]
    set box(bank$lane) [place_sram [dict get $banks $lane] $orient $x $top_y down]
    set x [expr {[lindex $box(bank$lane) 2] + $channel}]
}
set top_y [tcl::mathfunc::min {*}[lmap lane [lrange $lanes $per_row end] { lindex $box(bank$lane) 1 }]]
set banks_x1 [lindex $box(bank[lindex $lanes end]) 2]

# west: the chest under the first top bank, turned so that port 0 (south face)
# looks west to the input stage and port 1 (north face) east to the convolver
set chest [dict get $macros chest]
lassign [macro_size $chest R270] chest_width chest_height
set box(chest) [place_sram $chest R270 [expr {$core_x0 + $west_gap}] [expr {$top_y - $channel - $chest_height}] down]

# bottom row: column banks, read ports up to the lanes
# The nearest place at 0.8 um lies below the core, so this row takes one up to
# 1.5 um above the grid line.
set bottom_y [expr {[lindex $box(chest) 1] - $channel - $bank_height}]
set x [expr {$core_x0 + $west_gap}]
for {set lane 0} {$lane < $per_row} {incr lane} {
    set orient [expr {$lane % 2 ? "MY" : "R0"}]
    set box(bank$lane) [place_sram [dict get $banks $lane] $orient $x $bottom_y down 1.55]
    set x [expr {[lindex $box(bank$lane) 2] + $channel}]
}
set banks_x1 [expr {max($banks_x1, [lindex $box(bank[expr {$per_row - 1}]) 2])}]

# east: band I above and band Q below the accumulator, read ports facing it
set band_i [dict get $macros band_i]
lassign [macro_size $band_i R0] band_width band_height
set band_x [expr {$core_x1 - $east_gap - $band_width}]
if {$band_x < $banks_x1 + $channel} {
    utl::error FLW 706 "the band memories overlap the column banks ($band_x against $banks_x1)"
}
set box(band_q) [place_sram [dict get $macros band_q] R0 $band_x [expr {$core_mid_y - $band_channel / 2 - $band_height}] down]
set box(band_i) [place_sram $band_i MX $band_x [expr {$core_mid_y + $band_channel / 2}] up]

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
    lassign $box($name) x0 y0 x1 y1
    set above [expr {$y1 - 6.9 * floor($y1 / 6.9)}]
    utl::info FLW 704 [format "%s %s at %.2f %.2f %.2f %.2f, top edge %.2f um above the 6.9 um grid" \
        $name [[dict get $macros $name] getOrient] $x0 $y0 $x1 $y1 $above]
}
