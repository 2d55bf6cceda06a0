proc fail {message} {
    puts stderr "RING FAIL $message"
    exit 1
}

foreach name {ODB SDC SPEF LIBS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SDC) $::env(SPEF)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}

# design, constraints and the stage's extraction
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[catch {read_spef $::env(SPEF)} message]} {
    fail "$::env(SPEF): $message"
}
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open $::env(REPORT) w]

# A port's route is its own net and, where the flow put a buffer or inverter
# at the pin, the net beyond it too.
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $wire getLength
}

proc follow {net} {
    set length [wire_length $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set length [expr {$length + [follow [$output getNet]]}]
            }
        }
    }
    return $length
}

puts $report "ring port routes (um, port net and the nets behind its buffers)"
set total 0.0
set longest 0.0
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {![string match ring_* $name] || $name eq "ring_clk"} continue
    set length [expr {[follow [$bterm getNet]] / $dbu}]
    puts $report [format "  %-18s %8.1f" $name $length]
    set total [expr {$total + $length}]
    set longest [expr {max($longest, $length)}]
    incr count
}
if {!$count} {
    fail "no ring port found"
}
puts $report [format "ring ports: %d, total %.0f um, longest %.0f um" $count $total $longest]

# ring tree at the registers
set arrivals {}
foreach pin [all_registers -clock ring_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend arrivals $arrival
    }
}
if {![llength $arrivals]} {
    fail "no ring_clk register has a clock arrival"
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $report [format "ring_clk tree: %d register clock pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

# handshake against its 12 ns bound, both ways
foreach {from to} {ring_clk core_clk core_clk ring_clk} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fail "no path from $from to $to"
    }
    set path [lindex $paths 0]
    puts $report [format "handshake %s to %s: worst slack %.3f ns, from %s to %s" $from $to \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
puts [exec cat $::env(REPORT)]
