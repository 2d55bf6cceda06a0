# Design repair works on the global routes' estimates, which read up to 12%
# under the routed extraction (0.503 ns of slew on a net that the repair had
# taken to 0.45 ns). Repairing every net to a wider margin instead took 1,337
# more buffers and 51.20% of the core, and sizing up the drivers of every net
# over 80% of the limit at global routing loaded their input nets in turn
# (2,724 cells, 51.20%). So the routed layout is extracted at the slow corner,
# the driver of each signal net over ROUTE_SLEW_LIMIT is sized up one step,
# and only the nets of those cells are routed again.
set ::route_slew_dir [file dirname [info script]]

proc route_slew_repair {} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $::env(ROUTE_RC_RULES)
    set spef [file join $::env(RESULTS_DIR) route_slew.spef]
    write_spef $spef
    read_spef $spef
    set report [file join $::env(REPORTS_DIR) route_slew.txt]
    set_max_transition $::env(ROUTE_SLEW_LIMIT) [current_design]
    # the least slack first, whether it passes or not, to show that the check saw the wires
    report_check_types -max_slew -digits 3 > $report
    report_check_types -max_slew -violators -digits 3 >> $report
    set sized {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[$driver isDoNotTouch] || [lsearch -exact $sized $driver] >= 0} continue
            if {![regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family drive]} continue
            if {[string match *clk* $family]} continue
            foreach larger {2 4 8 12 16} {
                set master [[ord::get_db] findMaster $family$larger]
                if {$larger > $drive && $master ne "NULL"} {
                    utl::info FLW 798 "$name: [$driver getName] [[$driver getMaster] getName] becomes [$master getName]"
                    replace_cell [$driver getName] [$master getName]
                    lappend sized $driver
                    break
                }
            }
        }
    }
    close $file
    set_max_transition 0.5 [current_design]
    utl::info FLW 799 "[llength $sized] drivers sized up on nets over $::env(ROUTE_SLEW_LIMIT) ns of slew"
    if {![llength $sized]} {
        return
    }

    # Only the sized cells may move in legalization. Their nets lose their
    # wires and are routed again.
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $sized $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    source [file join $::route_slew_dir tie_padding.tcl]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set destroyed 0
    foreach inst $sized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    utl::info FLW 800 "wires of $destroyed nets routed again"
}
