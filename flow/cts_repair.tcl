set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The tree builder puts each root at its clock pin on the south edge, and a
# trunk runs north from there. A root placed at the middle of the registers,
# or a fixed root buffer at the pin, cost 0.4 to 0.6 ns more insertion delay,
# so the roots are only checked here.
foreach clock {core_clk ring_clk} {
    set port [$block findBTerm $clock]
    set pin [$port getBBox]
    set iterms [[$port getNet] getITerms]
    if {[llength $iterms] != 1} {
        utl::error FLW 761 "$clock drives [llength $iterms] pins, not one root"
    }
    set root [[lindex $iterms 0] getInst]
    set box [$root getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
    if {$distance > 100} {
        utl::warn FLW 762 [format "the root of %s lies %.0f um from its pin" $clock $distance]
    }
    utl::info FLW 763 [format "%s root %s (%s), %.1f um from the pin" $clock [$root getName] \
        [[$root getMaster] getName] $distance]
}

# Port delays count from the mean clock arrival, which the tree has just set.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# In shift both clocks come in phase from the tester, and every path between
# the domains is timed for hold. The ring tree is far shallower than the core
# tree (0.6 ns at the fast corner), and padding each of the ring's held write
# bits by that much would take hundreds of buffers, so clock buffers go in
# ahead of its root until one more would take its mean arrival at the
# registers past the core tree's, at the slow corner. The ring side stays the
# earlier one, and the hold repair below, which times shift too, pads what
# the chain leaves short on either side.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 765 "no register of $clock has a clock arrival"
    }
    expr {$sum / $count}
}

set pin [[$block findBTerm ring_clk] getBBox]
set location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu) + 10}]]
set core_arrival [mean_arrival core_clk]
set ring_arrival [mean_arrival ring_clk]
set start $ring_arrival
set stages 0
set step 0.0
while {$stages < 40} {
    if {$stages > 0 && $ring_arrival + $step > $core_arrival} break
    insert_buffer -net ring_clk -buffer_cell sky130_fd_sc_hd__clkbuf_2 -location $location \
        -buffer_name ring_clk_delay -net_name ring_clk_delay
    estimate_parasitics -placement
    set step [expr {[mean_arrival ring_clk] - $ring_arrival}]
    set ring_arrival [mean_arrival ring_clk]
    incr stages
}
utl::info FLW 764 [format "ring_clk delayed by %d buffers from %.3f to %.3f ns, core_clk at %.3f ns" \
    $stages $start $ring_arrival $core_arrival]
foreach inst [$block getInsts] {
    if {[string match ring_clk_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement
source [file join [file dirname [info script]] sram_clock.tcl]
sram_clock_advance $::env(SRAM_CLOCK_ADVANCE)
estimate_parasitics -placement
sram_capture_delay
estimate_parasitics -placement
source [file join [file dirname [info script]] shift_mode.tcl]
add_shift_mode -placement

# The clock gates moved onto their registers before the tree was built, so an
# enable net can now run hundreds of microns from a small driver (0.13 pF and a
# 4 ns slew behind the estimate memory's write gate). Those nets are buffered
# before the timing repair reads them.
repair_design_helper
estimate_parasitics -placement

repair_timing_helper {*}[env_var_or_empty LAYOUT_REPAIR_ARGS]
source [file join [file dirname [info script]] sweep_open_outputs.tcl]
sweep_open_outputs
detailed_placement
check_placement -verbose
