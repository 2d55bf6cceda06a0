# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# A turned SRAM has its met4 supply stripes across its top and bottom faces,
# parallel to the met5 straps. The met5 pitch is stretched so that one ground
# strap lies on its lowest ground stripe and one power strap on its highest
# power stripe, and the SRAM's grid joins them there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set met5_pitch 27.20
set met5_offset 13.60
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set y0 [expr {[[$inst getBBox] yMin] / double($dbu)}]
    set stripes [dict create]
    foreach {pin net} {vssd1 VSS vccd1 VDD} {
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "met4" || [$box getDY] < [$box getDX]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {$y0 + ([$inst getOrient] eq "R90" ? $x : $width - $x)}]
                dict lappend stripes $net $y
            }
        }
    }
    set ground [tcl::mathfunc::min {*}[dict get $stripes VSS]]
    set power [tcl::mathfunc::max {*}[dict get $stripes VDD]]
    set half_pitches [expr {round(2 * ($power - $ground) / $met5_pitch)}]
    if {$half_pitches % 2 == 0} {
        incr half_pitches
    }
    set met5_pitch [expr {2 * ($power - $ground) / $half_pitches}]
    set met5_offset [expr {fmod($ground - $core_y0, $met5_pitch)}]
    utl::info FLW 741 [format "met5 pitch %.4f, offset %.3f, for the stripes of %s at %.3f and %.3f" \
        $met5_pitch $met5_offset [$inst getName] $ground $power]
}

# core grid: met1 rails, met4 straps up, met5 straps across, pins on met5
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# upright SRAMs: their met4 supply stripes run up the side faces, under the
# core's met5 straps
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells {sky130_sram_.*} -orient {R0 R180 MX MY} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_upright -layers {met4 met5}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells {sky130_sram_.*} -orient {R90 R270} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {met4 met5}
