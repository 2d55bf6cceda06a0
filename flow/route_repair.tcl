# Repair on the global routes, in place of the stage's own, so that timing
# repair changes only the cells of failing paths. The stage's own repair sized
# every cell for slack and area before detailed routing: with no setup
# violation it still sized up 2,905 cells, a third of a point of utilization.
source [file join [file dirname [info script]] shift_mode.tcl]
add_shift_mode -global_routing

# The scan enable tree is dont_touch, so that repair builds no tree of its own.
# Its nets are freed for this repair of limits alone, then held again.
set block [ord::get_db_block]
set freed {}
foreach inst [$block getInsts] {
    if {![string match scan_en_tree_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    foreach object [list $inst $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend freed $object
        }
    }
}
repair_design_helper
foreach object $freed {
    $object setDoNotTouch 1
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper {*}[env_var_or_empty LAYOUT_REPAIR_ARGS]
global_route -start_incremental
source [file join [file dirname [info script]] sweep_open_outputs.tcl]
sweep_open_outputs
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] antennas.tcl]
