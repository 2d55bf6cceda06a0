foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed designs are extracted with the kit's rules for the corner, placed
# ones estimated. Timing takes the extraction only through SPEF.
if {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $::env(RULES)
    set spef [file rootname $::env(REPORT)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report $::env(REPORT)
set name "$::env(MODE) $::env(CORNER)"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $report

set lines {}
lappend lines [format "%-20s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# cells, banned cells and utilization
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set used 0.0
set cells 0
set banned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match "*decap*" [$master getName]]} continue
    set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {![$master isBlock] && $type ne "CORE_WELLTAP"} {
        incr cells
    }
    if {[regexp $::env(BANNED_PATTERN) [$master getName]]} {
        incr banned
    }
}
lappend lines [format "%-20s cells %d, banned %d, utilization %.2f%% of %.0f um2" $name $cells $banned \
    [expr {100 * $used / $core_area}] $core_area]

set file [open [file rootname $report].summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
