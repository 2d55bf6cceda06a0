set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] capture_place.tcl]
release_captures

# Scan enable buffer tree, built on the global placement by bisection of the
# loads. A leaf buffer drives up to 40 scan enable pins within 200 um (width
# plus height). Each buffer above sits at the centre of its region and drives
# up to six parts of it, four where the region spans over 800 um and two over
# 1500 um, so that no net crosses more than its own region. A buffer beside
# the port takes the port. Buffers and nets are dont_touch, since repair would
# otherwise build a tree of its own. Built before global placement, the tree
# pulled its loads together.
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc extent {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf {items} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [extent $items] width height
    expr {[llength $items] <= 40 && $width + $height <= 200 * $dbu}
}

proc halves {items} {
    lassign [extent $items] width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

proc tree_node {items depth} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ::tree_depth [expr {max($::tree_depth, $depth + 1)}]
    lassign [extent $items] width height
    set span [expr {($width + $height) / double($dbu)}]

    if {[leaf $items]} {
        set master sky130_fd_sc_hd__buf_12
        set loads $items
    } else {
        # the largest part that is no leaf yet is halved
        set master [expr {$span > 1000 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_12"}]
        set parts [halves $items]
        while {[llength $parts] < ($span > 1500 ? 2 : $span > 800 ? 4 : 6)} {
            set largest -1
            for {set index 0} {$index < [llength $parts]} {incr index} {
                set part [lindex $parts $index]
                if {![leaf $part] && ($largest < 0 || [llength $part] > [llength [lindex $parts $largest]])} {
                    set largest $index
                }
            }
            if {$largest < 0} break
            set parts [lreplace $parts $largest $largest {*}[halves [lindex $parts $largest]]]
        }
        set loads [lmap part $parts { tree_node $part [expr {$depth + 1}] }]
    }

    set x [expr {round([tcl::mathop::+ {*}[lmap item $loads { lindex $item 1 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $loads { lindex $item 2 }]] / double([llength $loads]))}]
    set buffer [tree_buffer [[ord::get_db] findMaster $master] "scan_en_tree_[incr ::tree_buffers]" $x $y]
    set net [[$buffer findITerm X] getNet]
    foreach item $loads {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    list [$buffer findITerm A] $x $y
}

proc tree_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    return $buffer
}

set port [$block findBTerm scan_en]
set scan_en [$port getNet]

# the port buffer of placement goes, so that the tree takes every load
proc lone_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {__buf_[0-9]+$} [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

while {[set buffer [lone_buffer $scan_en]] ne ""} {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $scan_en
    }
    odb::dbNet_destroy $net
}

set loads {}
foreach iterm [$scan_en getITerms] {
    lappend loads [list $iterm {*}[center [$iterm getInst]]]
}
if {![llength $loads]} {
    utl::error FLW 745 "scan_en drives nothing"
}

set ::tree_buffers 0
set ::tree_depth 0
set root [lindex [tree_node $loads 0] 0]

set pin [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax])}]
set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 3 * $dbu)}]
set port_buffer [tree_buffer [$db findMaster sky130_fd_sc_hd__buf_16] scan_en_port_buffer $x $y]
$root connect [[$port_buffer findITerm X] getNet]
[$port_buffer findITerm A] connect $scan_en

# marked once wired, as marked cells take no new connections
foreach inst [$block getInsts] {
    if {[string match scan_en_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}
$scan_en setDoNotTouch 1
global_connect

set line "scan enable tree: [expr {$::tree_buffers + 1}] buffers in [expr {$::tree_depth + 1}] levels"
set file [open $::env(REPORTS_DIR)/scan_chains.txt a]
puts $file $line
close $file
utl::info FLW 746 $line
