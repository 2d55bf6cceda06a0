set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set reports $::env(REPORT_DIR)
set results $::env(RESULT_DIR)

# patched kit, both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc connections {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# Cells that differ from the frozen layout, by kind, and the nets on their
# pins before and after.
proc compare_with_start {block start} {
    set changed [dict create]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set name [$inst getName]
        set pins [connections $inst]
        if {![dict exists $start $name]} {
            dict set changed $name added
        } else {
            lassign [dict get $start $name] was location orient status before
            if {[$master getName] ne $was} {
                dict set changed $name resized
            } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                dict set changed $name moved
            } elseif {$pins ne $before} {
                dict set changed $name rewired
            } else {
                continue
            }
            foreach {pin net} $before {
                dict set touched $net 1
            }
        }
        foreach {pin net} $pins {
            dict set touched $net 1
        }
    }
    dict for {name state} $start {
        if {[$block findInst $name] eq "NULL"} {
            dict set changed $name removed
            foreach {pin net} [lindex $state 4] {
                dict set touched $net 1
            }
        }
    }
    list $changed $touched
}

# the frozen cells, fillers aside
set start [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set start [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [connections $inst]]
}
utl::info ECO 1 "[dict size $start] cells in the frozen layout, fillers aside"

# banned cells
# A delay cell becomes a plain buffer, and hold repair below restores the
# delay. A complex gate takes drive 2 of its own function.
set swaps 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $::env(BANNED_PATTERN) $name]} continue
    if {[string match *clkdlybuf4s* $name]} {
        set twin sky130_fd_sc_hd__clkbuf_1
    } elseif {[regexp {dlygate4sd|dlymetal6s} $name]} {
        set twin sky130_fd_sc_hd__buf_1
    } else {
        regsub {_1$} $name _2 twin
    }
    utl::info ECO 2 "[$inst getName]: $name becomes $twin"
    replace_cell [$inst getName] $twin
    incr swaps
}
utl::info ECO 3 "$swaps banned cells swapped"

# timing on the frozen wires, extracted with the patched rules
# Scan shift is a second mode, as in the flow's repairs, so that hold between
# the clock domains, which the tester drives in phase, is repaired too. Each
# scene takes its corner's extraction, and the shift constraints are read
# after it, since their port delays count from the mean clock arrival.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(LAYOUT_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
foreach scene {slow shift_slow} {
    read_spef -corner $scene $::env(SLOW_SPEF)
}
foreach scene {fast shift_fast} {
    read_spef -corner $scene $::env(FAST_SPEF)
}
read_sdc -mode shift $::env(SHIFT_SDC)
set_scene slow

proc report_state {label} {
    set lines {}
    foreach scene {slow fast shift_slow shift_fast} {
        lappend lines [format "%-7s %-10s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    lappend lines [format "%-7s slew violations %d, capacitance violations %d, fanout violations %d" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set file [open $::env(REPORT_DIR)/eco_$label.txt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}
report_state before
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/eco_before_limits.txt

# repair on incremental global routes
remove_fillers
source $flow_dir/global_route.tcl
global_route -start_incremental

# The scan enable tree is dont_touch, so that repair builds no tree of its
# own. Its nets that break a slew limit under the new wire capacitance are
# freed for the repair of limits alone, then held again. Slew is repaired with
# 10% in hand: with 5%, two tree buffers fed by new nets came out of routing
# at 0.505 ns.
set freed {}
set file [open $reports/eco_before_limits.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net eq "NULL" || ![$db_net isDoNotTouch] || [list net [$db_net getName]] in $freed} continue
    $db_net setDoNotTouch 0
    lappend freed [list net [$db_net getName]]
    foreach iterm [$db_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [$driver isDoNotTouch]} {
            $driver setDoNotTouch 0
            lappend freed [list inst [$driver getName]]
        }
    }
}
close $file
utl::info ECO 4 "[llength $freed] dont_touch nets and cells freed for slew repair"

# Design repair leaves clock nets alone. The SRAM port gates' early clock
# branches (flow/sram_clock.tcl) start with a clkbuf_4 on an upper net of the
# tree, which drives up to 500 um to the branch's first repeater; under the
# update's wire capacitance sign-off read 0.548 ns of slew there, so each of
# those buffers becomes a clkbuf_8.
# Those larger inputs, with the update's wire capacitance, took the slew on the
# upper net that nine of the branches start from to 0.551 ns, so the driver of
# each such net becomes the largest cell of its kind.
set taps 0
set uppers {}
foreach inst [$block getInsts] {
    if {![string match *_early* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_4"} continue
    replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_8
    incr taps
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $uppers [$iterm getInst]] < 0} {
            lappend uppers [$iterm getInst]
        }
    }
}
set upsized 0
foreach driver $uppers {
    if {![regexp {^(sky130_fd_sc_hd__clk(buf|inv)_)(\d+)$} [[$driver getMaster] getName] -> family kind drive]} continue
    if {$drive < 16} {
        replace_cell [$driver getName] ${family}16
        incr upsized
    }
}
utl::info ECO 10 "$taps buffers at the start of the early SRAM clock branches and $upsized drivers of their upper nets sized up"
# Rerouted nets come out longer than the repair estimates them: an SRAM output net
# of 25.3 fF before the repair reached 28.85 fF against its 27.56 fF limit, so
# capacitance keeps 15% in hand. The buf_1 then put on that net reached a 0.553 ns
# slew over 113 um of new route, so this repair takes no buf_1. A slew margin of 20%
# in its place changed 7.2% of the cells.
set_dont_use sky130_fd_sc_hd__buf_1
repair_design -slew_margin 10 -cap_margin 15
unset_dont_use sky130_fd_sc_hd__buf_1
foreach item $freed {
    lassign $item kind name
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object ne "NULL"} {
        $object setDoNotTouch 1
    }
}

# The update's wire capacitance slows the macros' read further, so each read
# capture is delayed again against the update's simulated figures, as in the
# flow's clock tree stage.
source $flow_dir/sram_clock.tcl
sram_capture_delay
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal {*}$::env(ECO_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
report_state repaired

# Diodes go in beside cells that are all locked, so that none of them moves.
proc add_diodes {args} {
    set block [ord::get_db_block]
    set relocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    repair_antennas {*}$args {*}$::env(ECO_ANTENNA_ARGS)
    foreach inst $relocked {
        $inst setPlacementStatus PLACED
    }
}

# Cells changed since the reference are legalized while the others are locked,
# and every net whose pins changed or moved is routed again. Diodes go in where
# the new global routes break an antenna rule, with the flow's margin, and where
# the router's metal bridges leave one.
proc route_changes {reference round} {
    global block reports flow_dir
    set changed [lindex [compare_with_start $block $reference] 0]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $changed $name] && [dict get $changed $name] in {added resized}} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    source $flow_dir/tie_padding.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $reports/eco_placement_$round.txt

    lassign [compare_with_start $block $reference] changed touched
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    utl::info ECO 5 "round $round: wires of $destroyed nets destroyed"

    set congestion $reports/eco_congestion_$round.rpt
    file delete -force $congestion
    global_route -end_incremental -congestion_report_file $congestion
    if {[check_antennas -report_file $reports/eco_grt_antennas_$round.txt]} {
        add_diodes -ratio_margin 30
    }

    set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        add_diodes
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file $reports/eco_drt_antennas_$round.txt
    return $destroyed
}

proc snapshot {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [connections $inst]]
    }
    return $state
}

set destroyed [route_changes $start 1]

# The estimates of rerouted nets ran up to a quarter under their extraction (an
# SRAM address net at 0.592 ns of slew against the 0.45 ns that the repair aimed
# at), so the routed result is extracted at the slow corner, and the nets that
# still break a limit are repaired and routed once more.
set routed [snapshot $block]
set spef $results/eco_routed_slow.spef
extract_parasitics -ext_model_file $::env(SLOW_RULES)
write_spef $spef
foreach scene {slow shift_slow} {
    read_spef -corner $scene $spef
}
report_state routed

# Sign-off's extraction put 23% more capacitance on a bank's write enable than
# this one (84.5 against 68.7 fF) and read its slew at 0.535 ns where this one
# read 0.450 ns, so the driver of each SRAM input that this extraction puts over
# 80% of the limit is sized up.
proc set_slew_limit {limit} {
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $limit [current_design]
    }
    set_scene slow
}
set_slew_limit 0.40
report_check_types -max_slew -violators -digits 3 > $reports/eco_routed_sram_slew.txt
set_slew_limit 0.5
set sized 0
set file [open $reports/eco_routed_sram_slew.txt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S*u_macro/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        regexp {^(.*_)(\d+)$} [[$driver getMaster] getName] -> family drive
        foreach larger {2 4 8 12 16} {
            set master [[ord::get_db] findMaster $family$larger]
            if {$larger > $drive && $master ne "NULL"} {
                utl::info ECO 9 "$pin: [$driver getName] [[$driver getMaster] getName] becomes [$master getName]"
                replace_cell [$driver getName] [$master getName]
                incr sized
                break
            }
        }
    }
}
close $file

if {$sized || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    global_route -start_incremental
    set_dont_use sky130_fd_sc_hd__buf_1
    repair_design -slew_margin 10 -cap_margin 15
    unset_dont_use sky130_fd_sc_hd__buf_1
    incr destroyed [route_changes $routed 2]
    extract_parasitics -ext_model_file $::env(SLOW_RULES)
    write_spef $spef
    foreach scene {slow shift_slow} {
        read_spef -corner $scene $spef
    }
    report_state rerouted
}

# fillers, metal fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect

# changes against the frozen layout, the router's diodes included
set changed [lindex [compare_with_start $block $start] 0]
set counts [dict create added 0 resized 0 removed 0 moved 0 rewired 0]
set resized_moved {}
dict for {name kind} $changed {
    dict incr counts $kind
    if {$kind eq "resized" && [[$block findInst $name] getLocation] ne [lindex [dict get $start $name] 1]} {
        lappend resized_moved $name
    }
}
set cells 0
dict for {name state} $start {
    set master [[ord::get_db] findMaster [lindex $state 0]]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
set cell_changes [expr {[dict get $counts added] + [dict get $counts resized] + [dict get $counts removed] \
    + [dict get $counts moved]}]
set file [open $reports/changes.txt w]
puts $file [format "frozen standard cells (taps and fillers aside): %d" $cells]
dict for {kind count} $counts {
    puts $file [format "%-8s %d" $kind $count]
}
puts $file [format "resized cells that legalization moved: %d" [llength $resized_moved]]
puts $file [format "changed share (added, resized, removed, moved): %.2f%%" [expr {100.0 * $cell_changes / $cells}]]
puts $file [format "nets with wires destroyed: %d" $destroyed]
puts $file [format "banned cells swapped: %d" $swaps]
foreach name [lsort [dict keys $changed]] {
    set inst [$block findInst $name]
    set master [expr {$inst eq "NULL" ? "-" : [[$inst getMaster] getName]}]
    puts $file "[dict get $changed $name] $name $master[expr {$name in $resized_moved ? { moved} : {}}]"
}
close $file

# results
write_db $results/eco.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_def $results/$::env(DESIGN).def
write_verilog -remove_cells $physical $results/$::env(DESIGN).v
