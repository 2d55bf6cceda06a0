set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        utl::error FLW 711 "no port matches $pattern"
    }
    return $names
}

proc span {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    utl::error FLW 712 "no instance matches $pattern"
}

# west: channel stream beside the chest
set chest [span u_chest.*]
set_io_pin_constraint -pin_names [ports chan_*] \
    -region left:[expr {[$chest yMin] / $dbu}]-[expr {[$chest yMax] / $dbu}]

# east: band stream between the band memories, at the output stage
set band_q [span u_band_q.*]
set band_i [span u_band_i.*]
set_io_pin_constraint -pin_names [ports band_*] \
    -region right:[expr {[$band_q yMax] / $dbu - 100}]-[expr {[$band_i yMin] / $dbu + 100}]

# south: ring and slot strobe under the convolver, clocks and resets mid-way
set_io_pin_constraint -pin_names [concat [ports ring_in*] [ports ring_out*] [ports slot_strobe]] \
    -region bottom:0-[expr {0.4 * $die_width}]
set_io_pin_constraint -pin_names [concat [ports core_clk] [ports core_rst_n] [ports ring_clk] [ports ring_rst_n]] \
    -region bottom:[expr {0.4 * $die_width}]-[expr {0.6 * $die_width}]

# north: scan
set_io_pin_constraint -pin_names [ports scan_*] -region top:*
