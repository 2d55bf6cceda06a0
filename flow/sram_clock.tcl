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
