source [file join [file dirname [info script]] tie_padding.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# Each SRAM clock pin gets a clock buffer of its own beside it, dont_touch.
# The tree builder then takes the buffer's input as a sink like a register's
# clock pin and balances it with them, where it would otherwise put the SRAMs
# on a tree of their own.
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set box [[$inst findITerm $pin] getBBox]
        set name "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_$pin"
        insert_buffer -load_pins [get_pins "[$inst getName]/$pin"] \
            -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name ${name}_buffer -net_name $name \
            -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        incr srams
    }
}
foreach inst [$block getInsts] {
    if {[regexp {_clk[01]_buffer} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
utl::info FLW 752 "$srams SRAM clock pins behind their own buffers"

# clock gates at the centre of the registers that they drive
set gates 0
foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    set box [$inst getBBox]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr gates
}
utl::info FLW 753 "$gates clock gates moved to their registers"

# A moved gate takes its scan enable from the nearest leaf of the scan enable
# tree, which was built on the gates' places in the first global placement.
# Left on its old leaf, a gate moved to an SRAM's pins stretched that leaf's
# net over 700 um and its slew past 0.5 ns.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match scan_en_tree_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set inner 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match scan_en_tree_* [[$iterm getInst] getName]]} {
            set inner 1
        }
    }
    if {!$inner} {
        lappend leaves [list $net {*}[center $inst]]
    }
}
if {![llength $leaves]} {
    utl::error FLW 754 "no leaf of the scan enable tree found"
}
set moved 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL" || [$enable getNet] eq "NULL"} continue
    lassign [center $inst] x y
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    set old [$enable getNet]
    if {$best ne $old} {
        $old setDoNotTouch 0
        $best setDoNotTouch 0
        $enable disconnect
        $enable connect $best
        $old setDoNotTouch 1
        $best setDoNotTouch 1
        incr moved
    }
}
utl::info FLW 755 "$moved clock gates take their scan enable from a nearer leaf"
detailed_placement
