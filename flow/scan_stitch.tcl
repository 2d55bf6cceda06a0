set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {sdlclkp|dlclkp} $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)} $cell]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Serpentine order over vertical stripes, starting and ending at the top when
# the stripe count is even.
proc serpentine {insts stripes} {
    set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[center $inst] }]]
    set order {}
    set size [expr {int(ceil([llength $sorted] / double($stripes)))}]
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $sorted [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
        foreach item [lsort -integer $direction -index 2 $part] {
            lappend order [lindex $item 0]
        }
    }
    return $order
}

source [file join [file dirname [info script]] capture_place.tcl]
place_captures

# The read capture registers of an SRAM port are clocked late, behind their own
# gate (sram_clock.tcl), so each scan path into them from an earlier-clocked
# flop needs about that delay of hold padding in shift. The registers behind
# one such gate follow one another in a chain, so that only the first of them
# takes a path from elsewhere. A group is the flip-flops that a macro's data
# outputs reach through buffers, by the net on their clock pins.
set ::capture_groups [dict create]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set inst [$sink getInst]
                if {[$inst findITerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
                    dict set ::capture_groups $inst [[$inst findITerm CLK] getNet]
                } elseif {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
}
utl::info FLW 738 "[dict size $::capture_groups] SRAM read capture flip-flops kept together in their chains"

proc gather {order} {
    set result {}
    set done [dict create]
    foreach inst $order {
        if {[dict exists $done $inst]} continue
        if {![dict exists $::capture_groups $inst]} {
            lappend result $inst
            continue
        }
        set clock [dict get $::capture_groups $inst]
        foreach other $order {
            if {[dict exists $::capture_groups $other] && [dict get $::capture_groups $other] eq $clock} {
                lappend result $other
                dict set done $other 1
            }
        }
    }
    return $result
}

# A chain that starts on a read capture register makes it the register of a
# scan_in port, and its late clock then counts in the port skew, so the first
# other flip-flop of the chain goes ahead of it.
proc lead_off {body} {
    set index 0
    foreach inst $body {
        if {![dict exists $::capture_groups $inst]} break
        incr index
    }
    if {$index == 0 || $index >= [llength $body]} {
        return $body
    }
    concat [list [lindex $body $index]] [lreplace $body $index $index]
}

# scan flip-flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set port [clock_source $clock_pin]
    if {$port eq ""} {
        utl::error FLW 731 "no clock port found for [$inst getName]"
    }
    dict lappend domains $port $inst
}
if {[dict size $domains] > 2} {
    utl::error FLW 732 "chains are planned for two clock domains, found [dict keys $domains]"
}
set main ""
set total 0
dict for {port insts} $domains {
    if {$main eq "" || [llength $insts] > [llength [dict get $domains $main]]} {
        set main $port
    }
    incr total [llength $insts]
    utl::info FLW 733 "[llength $insts] scan flip-flops on $port"
}
set target [expr {$total / double($chain_count)}]

# The small domain heads the chain nearest to it, then a lockup latch hands
# over to the main domain. Every other chain holds main-domain flops only.
set others {}
foreach port [dict keys $domains] {
    if {$port ne $main} {
        lappend others $port
    }
}
set heads [dict create]
foreach port $others {
    set insts [dict get $domains $port]
    set x 0
    foreach inst $insts {
        incr x [lindex [center $inst] 0]
    }
    dict set heads $port [list [expr {$x / [llength $insts]}] [serpentine $insts 2]]
}

# main domain in columns of equal count, left to right
set columns [lsort -integer -index 1 [lmap inst [dict get $domains $main] { list $inst [lindex [center $inst] 0] }]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set want [expr {round(($chain + 1) * $target) - round($chain * $target)}]
    set head {}
    dict for {port info} $heads {
        lassign $info x insts
        set column_end [lindex $columns [expr {min($start + $want, [llength $columns]) - 1}] 1]
        if {$x <= $column_end || $chain == $chain_count - 1} {
            set head [list $port $insts]
            incr want -[llength $insts]
            dict unset heads $port
            break
        }
    }
    set part [lmap item [lrange $columns $start [expr {$start + $want - 1}]] { lindex $item 0 }]
    incr start $want
    lappend chains [list $head [gather [serpentine $part 4]]]
}

# scan_out is tied low in the RTL: free each port of its tie
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        $bterm disconnect
        lappend ties $net
    }
}
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# kind of cell, by its pins
proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::cell_kinds($name)]} {
        return $::cell_kinds($name)
    }
    set pins [lmap mterm [$master getMTerms] { $mterm getName }]
    if {[$master isBlock]} {
        set kind block
    } elseif {"GCLK" in $pins} {
        set kind gate
    } elseif {"CLK" in $pins || "CLK_N" in $pins} {
        set kind flop
    } elseif {"GATE" in $pins || "GATE_N" in $pins} {
        set kind latch
    } else {
        set kind logic
    }
    set ::cell_kinds($name) $kind
    return $kind
}

# registers in the fan-in of a register's data, clock and reset pins, through
# clock gates, whose latches settle once their enable is known
proc cone_registers {inst} {
    set todo {}
    foreach pin {D CLK CLK_N RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            lappend todo [$iterm getNet]
        }
    }
    set seen [dict create]
    set registers {}
    set cells 0
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lreplace $todo end end]
        if {$net eq "NULL"} {
            return unknown
        }
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} continue
            return unknown
        }
        set kind [cell_kind [$driver getMaster]]
        if {$kind in {block flop latch}} {
            lappend registers $driver
            continue
        }
        if {[incr cells] > 400} {
            return unknown
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend todo [$iterm getNet]
            }
        }
    }
    return [lsort -unique $registers]
}

proc set_or_reset {inst} {
    expr {[cell_kind [$inst getMaster]] eq "flop" &&
          ([$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL")}
}

# Flip-flops known from reset on in functional mode: those with a set or reset
# whose cones hold only such flip-flops, ports and ties, taken as the largest
# set that is closed so. Cones of over 400 cells count as unknown.
set cones [dict create]
foreach inst [$block getInsts] {
    if {![set_or_reset $inst]} continue
    set registers [cone_registers $inst]
    if {$registers ne "unknown"} {
        dict set cones $inst $registers
    }
}
set changed 1
while {$changed} {
    set changed 0
    dict for {inst registers} $cones {
        foreach register $registers {
            if {![dict exists $cones $register]} {
                dict unset cones $inst
                set changed 1
                break
            }
        }
    }
}
set ::known_after_reset [dict keys $cones]
utl::info FLW 736 "[llength $::known_after_reset] flip-flops known from reset on"

# flip-flops whose own cone holds only set or reset flip-flops
proc reset_fed {inst} {
    set registers [cone_registers $inst]
    if {$registers eq "unknown"} {
        return 0
    }
    foreach register $registers {
        if {![set_or_reset $register]} {
            return 0
        }
    }
    return 1
}

# The last flip-flop of a chain drives its scan output, which must be 0 after a
# functional reset. A flip-flop of the chain with an asynchronous reset (no
# set) is moved there: the nearest to the chain's end that is known from reset
# on, if one lies within 400 um, else the nearest whose own cone holds only set
# or reset flip-flops. The first stage of a synchronizer never ends a chain.
proc reset_end {body} {
    lassign [center [lindex $body end]] end_x end_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set candidates {}
    foreach inst $body {
        if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm SET_B] ne "NULL"} continue
        if {[string match "*sync_first*" [$inst getName]]} continue
        lassign [center $inst] x y
        lappend candidates [list $inst [expr {abs($x - $end_x) + abs($y - $end_y)}]]
    }
    set chosen ""
    foreach item [lsort -integer -index 1 $candidates] {
        lassign $item inst distance
        if {$distance > 400 * $dbu} break
        if {$inst in $::known_after_reset} {
            set chosen $inst
            set rule "known from reset on"
            break
        }
    }
    if {$chosen eq ""} {
        foreach item [lsort -integer -index 1 $candidates] {
            lassign $item inst distance
            if {[reset_fed $inst]} {
                set chosen $inst
                set rule "fed by set or reset flip-flops"
                break
            }
        }
    }
    if {$chosen eq ""} {
        return ""
    }
    utl::info FLW 737 [format "%s ends a chain, %s, moved %.0f um" [$chosen getName] $rule [expr {$distance / double($dbu)}]]
    set index [lsearch -exact $body $chosen]
    return [concat [lreplace $body $index $index] [list $chosen]]
}

# stitch
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] head body
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $previous
    }

    set order {}
    if {[llength $head]} {
        lassign $head port first
        foreach inst $first {
            [$inst findITerm SCD] connect $previous
            set previous [net_of $inst Q]
            lappend order $inst
        }
        # lockup latch, open while the head domain's clock is low
        set last [lindex $first end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        lassign [center $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous [net_of $latch Q]
    }

    set ordered [reset_end $body]
    if {$ordered eq ""} {
        utl::error FLW 735 "chain $chain has no flip-flop with a reset to end on"
    }
    set body [lead_off $ordered]
    foreach inst $body {
        [$inst findITerm SCD] connect $previous
        set previous [net_of $inst Q]
        lappend order $inst
    }
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
    set domain [expr {[llength $head] ? "[lindex $head 0] then $main" : $main}]
    lappend report [format "chain %d: %d flip-flops, %s, from %s to %s" $chain [llength $order] $domain \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# supplies of the lockup latches
global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
foreach line $report {
    utl::info FLW 734 $line
}

