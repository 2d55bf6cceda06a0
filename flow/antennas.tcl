# Diodes go in with a 30% margin on the ratios, since every later repair costs
# another detailed route. Diodes alone: a load gate cures a ratio with an input
# but leaves its output open.
repair_antennas -iterations 5 -ratio_margin 30 {*}$::env(ANTENNA_CURE_ARGS)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# overflow left for detailed routing, counted from a last incremental route,
# whose congestion report is written only where gcells overflow
set congestion $::env(REPORTS_DIR)/congestion_final.rpt
file delete -force $congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set file [open $::env(REPORTS_DIR)/overflow.txt w]
puts $file "global route overflow: $overflow gcell edges"
close $file
utl::info FLW 771 "global route overflow: $overflow gcell edges"
