lassign $argv logs reports out

proc content {path} {
    if {![file exists $path]} {
        puts stderr "$path is missing"
        exit 1
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

if {![regexp {global route overflow: (\d+) gcell edges} [content $reports/overflow.txt] -> overflow]} {
    puts stderr "no overflow count in $reports/overflow.txt"
    exit 1
}

set route_log [content $logs/5_2_route.log]
set nets [regexp -all -inline {Found (\d+) net violations} $route_log]
set pins [regexp -all -inline {Found (\d+) pin violations} $route_log]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $nets] || ![llength $pins] || ![llength $counts]} {
    puts stderr "$logs/5_2_route.log holds no antenna check or violation count"
    exit 1
}
set violations [regexp -all -line {^violation type:} [content $reports/5_route_drc.rpt]]

set lines [list "global route overflow: $overflow gcell edges" \
    "antenna faults after detailed routing: [lindex $nets end] nets, [lindex $pins end] pins" \
    "router violations: [lindex $counts end] in the last iteration, $violations in 5_route_drc.rpt"]
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$overflow || [lindex $nets end] || [lindex $pins end] || [lindex $counts end] || $violations} {
    exit 1
}
