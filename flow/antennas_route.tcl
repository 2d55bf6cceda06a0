# The read captures and the SRAM inputs' hold on the routed wires first, then
# the nets that the routed extraction puts over the slew limit's margin.
source [file join [file dirname [info script]] capture_trim.tcl]
capture_trim
source [file join [file dirname [info script]] route_slew.tcl]
route_slew_repair

# Antenna violations that the router's metal bridges leave get diodes only,
# then the touched nets are routed again. A load gate with an open output,
# which the router would otherwise add, has no place in the netlist.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas {*}$::env(ANTENNA_CURE_ARGS)
    detailed_route {*}$::all_args
    incr rounds
}
set left [check_antennas]
if {$left} {
    utl::error FLW 772 "$left antenna violations left after $rounds rounds of diodes"
}
utl::info FLW 773 "antenna violations after routing cured with $rounds rounds of diodes"
