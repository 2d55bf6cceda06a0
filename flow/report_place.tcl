foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB)
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses {}

# constraints that match nothing
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matches nothing|no objects} $line]} {
        lappend misses "constraints: $line"
    }
}

# unconstrained endpoints; one timed by a set_max_delay alone counts as constrained
with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
set heading ""
foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    if {[string match "*unconstrained*" $heading] &&
        [llength [get_pins -quiet $pin]] && [llength [find_timing_paths -to [get_pins -quiet $pin] -path_delay max]]} continue
    lappend misses "timing: $heading $pin"
}

# macros inside the core, on the manufacturing grid, apart from each other
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misses "macro: $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend misses "macro: $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misses "macro: $name is not fixed ([$inst getPlacementStatus])"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend misses "macro: $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net, every net whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend misses "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend misses "supply: $net $message"
    }
}

# legal placement
if {[catch {check_placement} message]} {
    lappend misses "placement: $message"
}

# timing at the slow corner
set report $::env(REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report

# worst paths with their depth in cells
set lines {}
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr depth
        }
    }
    lappend lines [list [get_property $path slack] [format "%8.3f %3d  %s -> %s" [get_property $path slack] [expr {$depth - 1}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]]
}
set lines [lmap line [lrange [lsort -real -index 0 $lines] 0 24] { lindex $line 1 }]

# cells, banned cells and utilization
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set used 0.0
set cells 0
set banned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + $area}]
    }
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        incr cells
    }
    if {[regexp $::env(BANNED_PATTERN) [$master getName]]} {
        incr banned
    }
}

set file [open [file join [file dirname $report] summary.txt] w]
puts $file [format "worst slack %.3f ns, total negative slack %.3f ns (func, ss_100C_1v60, 5%% OCV, 0.4 ns setup uncertainty)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $file [format "cells %d, banned %d, utilization %.2f%% of %.0f um2" $cells $banned [expr {100 * $used / $core_area}] $core_area]
puts $file "   slack depth  start -> end"
puts $file [join $lines "\n"]
foreach miss $misses {
    puts $file "MISS $miss"
}
close $file

if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
}
if {[info exists ::env(NETLIST_OUT)]} {
    write_verilog $::env(NETLIST_OUT)
}
if {[llength $misses]} {
    foreach miss $misses {
        puts stderr $miss
    }
    exit 1
}
