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
    lappend chains [list $head [serpentine $part 4]]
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

    # no chain may end on the first stage of a synchronizer
    for {set last [expr {[llength $body] - 1}]} {$last >= 0} {incr last -1} {
        if {![string match "*sync_first*" [[lindex $body $last] getName]]} break
    }
    set body [concat [lreplace $body $last $last] [list [lindex $body $last]]]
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

# scan enable buffer tree, by bisection of the loads
proc bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]
}

set scan_en [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en getITerms] {
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
}
set level 0
set buffers 0
while {[llength $loads] > 12} {
    set master [$db findMaster [expr {$level ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]]
    set next {}
    foreach group [bisect $loads [expr {$level ? 12 : 24}]] {
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$buffers"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$buffers"]
        incr buffers
        set x 0
        set y 0
        foreach item $group {
            lassign $item iterm item_x item_y
            $iterm disconnect
            $iterm connect $net
            incr x $item_x
            incr y $item_y
        }
        [$buffer findITerm X] connect $net
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $scan_en
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
}
lappend report "scan enable tree: $buffers buffers in $level levels"

# supplies of the latches and buffers
global_connect

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
foreach line $report {
    utl::info FLW 734 $line
}

