# The clock tree stage set the read capture delays on the placement's
# estimates, which differ from the routed extraction by up to 0.3 ns, and the
# hold repairs left hold into the SRAM inputs on estimated wires too. Once
# routed, the layout is extracted at both corners, the captures are balanced
# again on those wires, short SRAM inputs get hold buffers, and the changed
# cells' nets are routed again.
set ::capture_trim_dir [file dirname [info script]]
source [file join $::capture_trim_dir sram_clock.tcl]

proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [pin_nets $inst]]
    }
    return $states
}

# One round: the changed cells move in legalization while the rest are
# locked, and the nets on their pins before and after are routed again.
# Returns the count of cells added, changed or taken out.
proc capture_trim_round {round} {
    set block [ord::get_db_block]
    foreach corner {slow fast} rules [list $::env(ROUTE_RC_RULES) $::env(ROUTE_FAST_RC_RULES)] {
        extract_parasitics -ext_model_file $rules
        set spef [file join $::env(RESULTS_DIR) capture_trim_$corner.spef]
        write_spef $spef
        set extracted($corner) $spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $extracted($corner)
    }

    set before [cell_states $block]
    sram_capture_delay
    sram_input_hold $::env(SRAM_INPUT_HOLD) $::env(SRAM_INPUT_HOLD_BUFFER)

    # changed cells, and the nets on their pins before and after
    set after [cell_states $block]
    set changed {}
    set removed 0
    set nets [dict create]
    dict for {name state} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        lappend changed $name
        foreach {pin net} [lindex $state 1] {
            dict set nets $net 1
        }
        if {[dict exists $before $name]} {
            foreach {pin net} [lindex [dict get $before $name] 1] {
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        incr removed
        foreach {pin net} [lindex $state 1] {
            dict set nets $net 1
        }
    }
    utl::info FLW 824 "round $round: [llength $changed] cells added or changed, $removed taken out"
    if {![llength $changed] && !$removed} {
        return 0
    }

    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $changed} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    source [file join $::capture_trim_dir tie_padding.tcl]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set destroyed 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    utl::info FLW 825 "round $round: wires of $destroyed nets routed again"
    expr {[llength $changed] + $removed}
}

# A buffer taken out or put in times on wires extracted before the change, and
# the routed result differed by up to 0.07 ns at ss from that estimate, so the
# rounds go on until one changes nothing.
proc capture_trim {} {
    for {set round 1} {$round <= $::env(CAPTURE_TRIM_ROUNDS)} {incr round} {
        if {![capture_trim_round $round]} {
            return
        }
    }
    utl::warn FLW 829 "the read captures still changed in round $::env(CAPTURE_TRIM_ROUNDS)"
}
