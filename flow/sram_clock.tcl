# The SRAM ports are clocked early. The SRAMs' own input registers need more
# hold than their typical view gives (the SDC's uncertainty at their clock pins
# holds the difference), and their read is far slower than the view's, so
# every SRAM clock gate takes its clock from a net higher up the tree than its
# leaf: the lowest net of the same polarity whose arrival at the slow corner is
# at least SRAM_CLOCK_ADVANCE ns ahead of the gate's, over and above
# SRAM_CLOCK_STAGE ns for each buffer that the way from the net's nearest sink
# to the gate takes, or else the net that gains most. Hold into the SRAM pins
# and the half-cycle read both gain that much, and setup into the SRAM pins,
# which keeps about 9 ns at the slow corner, loses it.
#
# A gate of an SRAM port is the driver of the net ahead of the buffer that
# cts_prepare.tcl put at each SRAM clock pin.
proc net_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc distance {a b} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set p [$a getBBox]
    set q [$b getBBox]
    expr {(abs([$p xCenter] - [$q xCenter]) + abs([$p yCenter] - [$q yCenter])) / double($dbu)}
}

proc nearest_sink {net gate} {
    set nearest ""
    set least 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set d [distance [$iterm getInst] $gate]
        if {$nearest eq "" || $d < $least} {
            set nearest [$iterm getInst]
            set least $d
        }
    }
    return $nearest
}

# levels of the tree above a net: 0 for the net at the clock port
proc depth {net} {
    set levels 0
    while {[set driver [net_driver $net]] ne ""} {
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
        incr levels
    }
    return $levels
}

proc sram_clock_advance {advance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gates {}
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock]} continue
        foreach pin {clk0 clk1} {
            set buffer [net_driver [[$sram findITerm $pin] getNet]]
            set gate ""
            if {$buffer ne "" && [[$buffer getInst] findITerm A] ne "NULL"} {
                set gate [net_driver [[[$buffer getInst] findITerm A] getNet]]
            }
            if {$gate eq "" || [[$gate getInst] findITerm GCLK] eq "NULL"} {
                utl::error FLW 790 "[$sram getName]/$pin is not clocked through a buffer from a clock gate"
            }
            if {[lsearch -exact $gates [$gate getInst]] < 0} {
                lappend gates [$gate getInst]
            }
        }
    }
    if {![llength $gates]} {
        utl::error FLW 791 "no SRAM clock gate found"
    }
    set moved 0
    set chains {}
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set leaf [$clock_pin getNet]
        set start [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
        # walk up the tree from the gate's leaf net, counting inversions
        set net $leaf
        set inverted 0
        set chosen ""
        set chosen_arrival $start
        set candidates {}
        set best 0
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} break
            set master [[$driver getInst] getMaster]
            set name [$master getName]
            if {[string match *__clkinv_* $name]} {
                set inverted [expr {!$inverted}]
            } elseif {![string match *__clkbuf_* $name]} {
                break
            }
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input $iterm
                }
            }
            if {$input eq ""} break
            set net [$input getNet]
            if {$inverted} continue
            set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} break
            # the buffers from the candidate's driver to the gate take back
            # part of the advance
            set sink [nearest_sink $net $gate]
            if {$sink eq ""} break
            set stages [expr {max(1, int(ceil([distance $sink $gate] / $::env(SRAM_CLOCK_SEGMENT))))}]
            set gain [expr {$start - $arrival - $stages * $::env(SRAM_CLOCK_STAGE)}]
            # Nets within SRAM_CLOCK_TOP_LEVELS levels of the root stay as they
            # are: each load on them slows the whole tree.
            if {[depth $net] < $::env(SRAM_CLOCK_TOP_LEVELS)} break
            lappend candidates [list $net $arrival $gain]
            if {$gain >= $advance} break
        }
        # Of the candidates, the lowest net that gives the advance is taken,
        # or else the one that gives most.
        foreach candidate $candidates {
            lassign $candidate net arrival gain
            if {$chosen eq "" || $gain >= $advance || $gain > $best} {
                set chosen $net
                set chosen_arrival $arrival
                set best $gain
            }
            if {$gain >= $advance} break
        }
        if {$chosen eq ""} {
            utl::error FLW 792 "no net ahead of [$gate getName] in the tree"
        }
        # The gate hangs on buffers of its own from beside the chosen net's
        # sink nearest to it, where the net's wire already runs, so that the
        # net carries a short stub, and not a long wire that would delay every
        # register below it. The buffers stand at most SRAM_CLOCK_SEGMENT um
        # apart on the way to the gate, which keeps the clock slew within
        # limits.
        # Gates side by side, such as the two ports of one macro, share one
        # chain, which halves the long clock wires across the die.
        set shared ""
        foreach {net other} $chains {
            if {$net eq $chosen && [distance $other $gate] < $::env(SRAM_CLOCK_SHARE_DISTANCE)} {
                set shared $other
                break
            }
        }
        if {$shared ne ""} {
            $clock_pin disconnect
            $clock_pin connect [[$shared findITerm CLK] getNet]
            utl::info FLW 815 "[$gate getName] shares the clock chain of [$shared getName]"
            incr moved
            continue
        }
        lappend chains $chosen $gate
        set from [[nearest_sink $chosen $gate] getBBox]
        set to [$gate getBBox]
        set x0 [expr {[$from xCenter] / double($dbu)}]
        set y0 [expr {[$from yCenter] / double($dbu)}]
        set x1 [expr {[$to xCenter] / double($dbu)}]
        set y1 [expr {[$to yCenter] / double($dbu)}]
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {max(1, int(ceil($length / $::env(SRAM_CLOCK_SEGMENT))))}]
        $clock_pin disconnect
        $clock_pin connect $chosen
        set name "[string map {. _ [ _ ] _ \\ {}} [$gate getName]]_early"
        set load $clock_pin
        for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
            set share [expr {double($k) / $count}]
            # the first buffer, on the upper net, is a small one
            set cell [expr {$k == 0 ? $::env(SRAM_CLOCK_TAP_BUFFER) : $::env(SRAM_CLOCK_BUFFER)}]
            insert_buffer -load_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] \
                -buffer_cell $cell -buffer_name ${name}$k -net_name ${name}$k \
                -location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
            set load [[[net_driver [$load getNet]] getInst] findITerm A]
        }
        utl::info FLW 795 [format "%s: %d buffers over %.0f um" [$gate getName] $count $length]
        incr moved
        utl::info FLW 793 [format "%s takes its clock from %s, %.3f ns ahead at the slow corner" \
            [$gate getName] [$chosen getName] [expr {$start - $chosen_arrival}]]
    }
    utl::info FLW 794 "$moved SRAM clock gates moved up the tree"
}

# The macros' read with their layout's wires is far slower than the view's, and
# at ss ends after the next rising edge. Each read capture register then has to
# sample later than the edge that the macro sees, but before the macro's next
# precharge pulls dout low. The capture registers of each port sit behind a
# clock gate of their own, so clock buffers go in series ahead of that gate,
# timed with the simulated figures of the macro's port (SRAM_SS_READ with the
# late variation, SRAM_SS_PRECHARGE and SRAM_FF_PRECHARGE with the early one).
# The delay stops at the middle of the window at ss, or where one more buffer
# would leave less than SRAM_CAPTURE_FAST_GUARD ns past the precharge at ff or
# SRAM_CAPTURE_GUARD ns on the registers' own paths at ss.
proc capture_gate {register} {
    set net [[$register findITerm CLK] getNet]
    while {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            return $inst
        }
        set name [[$inst getMaster] getName]
        if {![string match *__clkbuf_* $name] && ![string match *__clkinv_* $name]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# the corner of that name in a session with several, so that a path is timed
# at one corner and not at whichever is worst
proc corner_args {name} {
    foreach corner [sta::corners] {
        if {[$corner name] eq $name} {
            return [list -corner $name]
        }
    }
    return {}
}

# A pin's early arrival of the rising clock in one corner. A session with both
# corners gives it as a property for the fast corner only, so it is read from
# the arrival report.
proc corner_early_rise {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r (-?[0-9.]+):} $text -> arrival]} {
        utl::error FLW 826 "no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    return $arrival
}

# Least read margin at ss of a port's dout pins, and least hold past the
# precharge at ss and at ff.
proc capture_margins {sram port read ss_precharge ff_precharge} {
    set name [$sram getName]
    set clock [get_pins "$name/clk$port"]
    set period [get_property [get_clocks core_clk] period]
    set read_margin ""
    set ss_margin ""
    set ff_margin ""
    set launch_fall [get_property $clock arrival_max_fall]
    set ff_rise [get_property $clock arrival_min_rise]
    set ss_rise [corner_early_rise $clock slow]
    foreach iterm [$sram getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {![string match "dout$port*" $mterm] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins "$name/$mterm"]
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 \
                {*}[corner_args slow]]
            if {![llength $paths]} continue
            set timed [expr {[get_property $pin arrival_max_$edge] - $launch_fall}]
            set margin [expr {[get_property [lindex $paths 0] slack] + $timed - $read * 1.05}]
            if {$read_margin eq "" || $margin < $read_margin} {
                set read_margin $margin
            }
        }
        foreach corner {fast slow} precharge [list $ff_precharge $ss_precharge] \
            edge_rise [list $ff_rise $ss_rise] {
            set paths [find_timing_paths -from $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 \
                {*}[corner_args $corner]]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set launch [get_property [lindex [get_property $path points] 0] arrival]
            set required [get_property $path required]
            while {$required - $edge_rise > $period / 2} {
                set required [expr {$required - $period}]
            }
            set margin [expr {$edge_rise + $precharge * 0.95 + [get_property $path arrival] - $launch - $required}]
            if {$corner eq "fast" && ($ff_margin eq "" || $margin < $ff_margin)} {
                set ff_margin $margin
            }
            if {$corner eq "slow" && ($ss_margin eq "" || $margin < $ss_margin)} {
                set ss_margin $margin
            }
        }
    }
    list $read_margin $ss_margin $ff_margin
}

# the registers behind a gate, through the buffers and inverters of its tree
proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match *__clkbuf_* $name] || [string match *__clkinv_* $name]} {
                lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

proc clock_pins {registers} {
    set pins {}
    foreach register $registers {
        lappend pins [get_pins "[$register getName]/CLK"]
    }
    return $pins
}

proc own_setup {registers} {
    set paths [find_timing_paths -from [clock_pins $registers] -path_delay max -group_path_count 1 \
        -endpoint_path_count 1 {*}[corner_args slow]]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

# gates of the registers that the given ones reach with less than the guard at
# ss, and 0.2 ns more, since a path just above it can come next, or "" where
# such an endpoint is not behind a gate
proc late_gates {registers guard} {
    set block [ord::get_db_block]
    set gates {}
    foreach path [find_timing_paths -from [clock_pins $registers] -path_delay max -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {$guard + 0.2}] {*}[corner_args slow]] {
        set register [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
        if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
            utl::info FLW 817 "the delay stops at [get_full_name [get_property $path endpoint]], not a register"
            return ""
        }
        set gate [capture_gate $register]
        if {$gate eq ""} {
            utl::info FLW 817 "the delay stops at [$register getName], which is not behind a gate"
            return ""
        }
        if {[lsearch -exact $gates $gate] < 0} {
            lappend gates $gate
        }
    }
    return $gates
}

# the delay buffer that drives a gate's clock pin, or ""
proc gate_delay_buffer {gate} {
    set driver [net_driver [[$gate findITerm CLK] getNet]]
    if {$driver ne "" && [string match sram_capture_delay* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# A new buffer goes in ahead of the one that drives the gate, and beside it,
# so that the buffer at the gate keeps its wire and its size, and a routed
# layout keeps its wires but for a short net. The first buffer goes in beside
# the driver of the gate's clock, in the tree's area and not at the macro's
# corner, where the gate sits among the port's wires.
proc delay_gate {gate name {cell ""}} {
    if {$cell eq ""} {
        set cell $::env(SRAM_CAPTURE_BUFFER)
    }
    set last [gate_delay_buffer $gate]
    if {$last ne ""} {
        set load [get_pins "[$last getName]/A"]
        set box [$last getBBox]
    } else {
        set load [get_pins "[$gate getName]/CLK"]
        set box [[[net_driver [[$gate findITerm CLK] getNet]] getInst] getBBox]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -load_pins $load -buffer_cell $cell -buffer_name $name -net_name $name \
        -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

proc remove_delay_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# a buffer's delay of the rising clock at the slow and at the fast corner
proc buffer_delays {buffer} {
    set input [get_pins "[$buffer getName]/A"]
    set output [get_pins "[$buffer getName]/X"]
    list [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
        [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
}

# The buffer ahead of the one at the gate comes out, or that one where it is
# the only one.
proc removable_buffer {gate} {
    set last [gate_delay_buffer $gate]
    if {$last eq ""} {
        utl::error FLW 820 "no delay buffer ahead of [$gate getName]"
    }
    set upstream [net_driver [[$last findITerm A] getNet]]
    if {$upstream ne "" && [string match sram_capture_delay* [[$upstream getInst] getName]]} {
        return [$upstream getInst]
    }
    return $last
}

proc undelay_gate {gate} {
    remove_delay_buffer [removable_buffer $gate]
}

# The buffer at the gate drives the wire from the tree's area to the gate. It
# is sized up while the gate's clock pin sees more than SRAM_CAPTURE_SLEW ns.
proc size_gate_buffer {gate} {
    set last [gate_delay_buffer $gate]
    if {$last eq ""} {
        return 0
    }
    set pin [get_pins "[$gate getName]/CLK"]
    set sized 0
    while {[get_property $pin slew_max] > $::env(SRAM_CAPTURE_SLEW)} {
        if {![regexp {^(.*_)(\d+)$} [[$last getMaster] getName] -> family drive]} break
        set larger ""
        foreach size {2 4 8 16} {
            if {$size > $drive && [[ord::get_db] findMaster $family$size] ne "NULL"} {
                set larger $family$size
                break
            }
        }
        if {$larger eq ""} break
        replace_cell [$last getName] $larger
        incr sized
    }
    if {$sized} {
        utl::info FLW 821 [format "%s: the buffer at the gate becomes %s, %.3f ns of slew" [$gate getName] \
            [[$last getMaster] getName] [get_property $pin slew_max]]
    }
    return $sized
}

# One buffer ahead of each gate of the registers that run short after the
# capture gate's delay, a slower one than the capture gate's so that each round
# gains, and of the gates that those then make run short in
# turn, up to SRAM_CAPTURE_CARRY_DEPTH steps. Returns the gates, or "lost" with
# every buffer of the round taken out again.
proc carry_delay {gate registers guard} {
    set delayed {}
    set frontier [late_gates $registers $guard]
    set lost [expr {![llength $frontier]}]
    set depth 0
    while {!$lost && [llength $frontier]} {
        if {[incr depth] > $::env(SRAM_CAPTURE_CARRY_DEPTH)} {
            utl::info FLW 818 "the delay would reach [llength $frontier] more gates past $::env(SRAM_CAPTURE_CARRY_DEPTH) steps"
            set lost 1
            break
        }
        foreach follower $frontier {
            if {$follower eq $gate} {
                utl::info FLW 818 "the delay would come back to [$gate getName]"
                set lost 1
                break
            }
            delay_gate $follower sram_capture_delay[incr ::sram_capture_serial] $::env(SRAM_CAPTURE_CARRY_BUFFER)
            lappend delayed $follower
        }
        set frontier {}
        foreach follower $delayed {
            if {$lost || [own_setup [gate_registers $follower]] >= $guard} continue
            set late [late_gates [gate_registers $follower] $guard]
            if {![llength $late]} {
                set lost 1
            }
            foreach next $late {
                if {[lsearch -exact $delayed $next] < 0 && [lsearch -exact $frontier $next] < 0} {
                    lappend frontier $next
                }
            }
        }
    }
    if {!$lost && [set slack [own_setup $registers]] < $guard} {
        set path [lindex [find_timing_paths -from [clock_pins $registers] -path_delay max -group_path_count 1 \
            -endpoint_path_count 1 {*}[corner_args slow]] 0]
        utl::info FLW 818 [format "after %d gates, the capture registers keep %.3f ns to %s" [llength $delayed] $slack \
            [get_full_name [get_property $path endpoint]]]
        set lost 1
    }
    if {$lost} {
        foreach follower $delayed {
            undelay_gate $follower
        }
        return lost
    }
    return $delayed
}

# Buffers ahead of a port's capture gate come out, then go in, until the
# capture lies at the middle of its window. Returns the buffers added and
# taken out, and the gates that the delay was carried on to.
proc balance_capture {sram port figures gate registers} {
    set guard $::env(SRAM_CAPTURE_GUARD)
    set fast_guard $::env(SRAM_CAPTURE_FAST_GUARD)
    lassign [capture_margins $sram $port {*}$figures] read_margin ss_margin ff_margin

    # A capture already delayed, as the ECO finds the frozen layout's, first
    # loses buffers while it holds too little past the precharge at ff, or
    # lies past the middle of the window at ss.
    # The margins without a buffer come from its own delay at each corner,
    # since a net that lost a pin times on wires extracted before the change.
    set removed 0
    while {[gate_delay_buffer $gate] ne ""} {
        if {$ff_margin >= $fast_guard && $ss_margin >= $read_margin} break
        lassign [buffer_delays [removable_buffer $gate]] slow_delay fast_delay
        set next_read [expr {$read_margin - $slow_delay}]
        set next_ss [expr {$ss_margin + $slow_delay}]
        set next_ff [expr {$ff_margin + $fast_delay}]
        if {$ff_margin >= $fast_guard && min($next_read, $next_ss) <= min($read_margin, $ss_margin)} break
        undelay_gate $gate
        lassign [list $next_read $next_ss $next_ff] read_margin ss_margin ff_margin
        incr removed
    }
    set count 0
    set carried {}
    # Each buffer must raise the lesser of the read margin and the hold past
    # the precharge at ss, so the capture stops at the middle of the window
    # between them, and must leave the guard past the precharge at ff.
    while {$read_margin < $guard} {
        if {$count >= $::env(SRAM_CAPTURE_MAX_BUFFERS)} {
            utl::warn FLW 813 "[$gate getName]: $count buffers leave a read margin of [format %.3f $read_margin] ns"
            break
        }
        # with buffers in place, one more is taken to delay as much as the
        # one ahead of the gate's buffer
        set chained [expr {[gate_delay_buffer $gate] ne ""}]
        if {$chained} {
            lassign [buffer_delays [removable_buffer $gate]] slow_delay fast_delay
            set next_read [expr {$read_margin + $slow_delay}]
            set next_ss [expr {$ss_margin - $slow_delay}]
            set next_ff [expr {$ff_margin - $fast_delay}]
            if {$next_ff < $fast_guard || min($next_read, $next_ss) <= min($read_margin, $ss_margin)} break
            delay_gate $gate sram_capture_delay[incr ::sram_capture_serial]
        } else {
            delay_gate $gate sram_capture_delay[incr ::sram_capture_serial]
            lassign [capture_margins $sram $port {*}$figures] next_read next_ss next_ff
            if {$next_ff < $fast_guard || min($next_read, $next_ss) <= min($read_margin, $ss_margin)} {
                undelay_gate $gate
                break
            }
        }
        set followers {}
        if {[own_setup $registers] < $guard} {
            set followers [carry_delay $gate $registers $guard]
            if {$followers eq "lost"} {
                undelay_gate $gate
                break
            }
            if {!$chained} {
                lassign [capture_margins $sram $port {*}$figures] next_read next_ss next_ff
            }
        }
        if {$next_read <= $read_margin} {
            # on wires still extracted before the change, a net that lost or
            # gained a pin can time faster than it will be
            utl::warn FLW 814 "[$gate getName]: a clock buffer ahead of the gate did not delay its registers"
            foreach follower $followers {
                undelay_gate $follower
            }
            undelay_gate $gate
            break
        }
        set read_margin $next_read
        set ss_margin $next_ss
        set ff_margin $next_ff
        incr count
        foreach follower $followers {
            dict incr carried [$follower getName]
        }
    }
    list $count $removed $carried
}

# Where the capture registers' own paths run short, the gates of the registers
# that they reach are delayed with them, one buffer a round, as long as those
# registers' own paths keep the guard too. The band update's adder then keeps
# its cycle.
proc sram_capture_delay {} {
    set block [ord::get_db_block]
    set total 0
    set ::sram_capture_serial 0
    # the macros first, since buffers taken out below leave the block's list stale
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend srams $inst
        }
    }
    foreach sram $srams {
        set master [[$sram getMaster] getName]
        foreach port {0 1} {
            set figures {}
            foreach kind {SRAM_SS_READ SRAM_SS_PRECHARGE SRAM_FF_PRECHARGE} {
                if {![dict exists $::env($kind) $master/$port]} {
                    utl::error FLW 796 "no $kind figure for $master/$port"
                }
                lappend figures [dict get $::env($kind) $master/$port]
            }
            # the port's capture registers and their gate
            set registers {}
            set gates {}
            foreach iterm [$sram getITerms] {
                if {![string match "dout$port*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
                foreach path [find_timing_paths -from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    set register [$block findInst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
                    if {$register eq "NULL" || [lsearch -exact $registers $register] >= 0} continue
                    lappend registers $register
                    set gate [capture_gate $register]
                    if {$gate eq ""} {
                        utl::error FLW 797 "[$register getName] is not clocked through a clock gate"
                    }
                    if {[lsearch -exact $gates $gate] < 0} {
                        lappend gates $gate
                    }
                }
            }
            if {![llength $registers]} continue
            if {[llength $gates] != 1} {
                utl::error FLW 810 "[$sram getName] port $port captures behind [llength $gates] gates"
            }
            set gate [lindex $gates 0]
            lassign [capture_margins $sram $port {*}$figures] start
            size_gate_buffer $gate
            lassign [balance_capture $sram $port $figures $gate $registers] count removed carried
            # a larger buffer at the gate, sized once the first one is in, is faster
            if {[size_gate_buffer $gate]} {
                lassign [balance_capture $sram $port $figures $gate $registers] more fewer also
                incr count $more
                incr removed $fewer
                dict for {name buffers} $also {
                    dict incr carried $name $buffers
                }
            }
            if {$removed} {
                utl::info FLW 819 "[$gate getName]: $removed buffers taken out"
            }
            lassign [capture_margins $sram $port {*}$figures] read_margin ss_margin ff_margin
            incr total $count
            utl::info FLW 811 [format "%s port %d: %d buffers added ahead of %s, read margin at ss %.3f to %.3f ns, past the precharge %.3f ns at ss and %.3f ns at ff" \
                [$sram getName] $port $count [$gate getName] $start $read_margin $ss_margin $ff_margin]
            dict for {name buffers} $carried {
                utl::info FLW 816 "$name: $buffers buffers carried on"
                incr total $buffers
            }
        }
    }
    # the gates that the delay was carried on to, whose last buffer drives the
    # wire to the gate too
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$inst findITerm GCLK] eq "NULL"} continue
        if {[gate_delay_buffer $inst] ne ""} {
            size_gate_buffer $inst
        }
    }
    utl::info FLW 812 "$total buffers added to delay the SRAM read captures"
}

# Hold into the SRAM inputs at the fast corner comes from the early SRAM clocks
# and the wires to the pins, so the repairs on estimated wires can leave it short
# once routed. Each input pin under the target gets buffers of its own beside its
# driver, one at a time.
proc sram_input_hold {target cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[string match clk* [[$iterm getMTerm] getName]]} continue
            lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set short {}
    foreach path [find_timing_paths -to $pins -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $target {*}[corner_args fast]] {
        lappend short [get_full_name [get_property $path endpoint]]
    }
    set added 0
    foreach name $short {
        set pin [get_pins $name]
        for {set count 0} {$count < 4} {incr count} {
            set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 \
                {*}[corner_args fast]] 0]
            set slack [get_property $path slack]
            if {$slack >= $target} break
            set driver [$block findInst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
            set box [$driver getBBox]
            insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name sram_input_hold -net_name sram_input_hold \
                -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
            incr added
        }
        utl::info FLW 822 [format "%s: %d buffers, hold %.3f ns at the fast corner" $name $count \
            [get_property [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 \
            -endpoint_path_count 1 {*}[corner_args fast]] 0] slack]]
    }
    utl::info FLW 823 "$added buffers added for hold into [llength $short] SRAM input pins"
}
