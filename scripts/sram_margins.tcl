proc fail {message} {
    puts stderr "SRAM FAIL $message"
    exit 1
}

foreach name {ODB SDC SPEF MODE CORNER LIBS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SDC) $::env(SPEF)] {
    if {![file readable $path]} {
        fail "$path cannot be read"
    }
}

# design, constraints and parasitics
foreach lib $::env(LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "$lib: $message"
    }
}
if {[catch {read_db $::env(ODB)} message] || [ord::get_db_block] eq "NULL"} {
    fail "$::env(ODB) holds no design"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    fail "$::env(SDC): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
    fail "$::env(SPEF): $message"
}

# SRAM pins and their clock gates
set outputs {}
set inputs {}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin
            } elseif {![string match clk* [[$iterm getMTerm] getName]]} {
                lappend inputs $pin
            }
        }
    } elseif {[regexp {_clock_gate\.u_cell$} [string map {/ .} $name]]} {
        lappend gates [get_pins "$name/GATE"]
    }
}
if {[llength $outputs] == 0 || [llength $inputs] == 0 || [llength $gates] == 0} {
    fail "found [llength $outputs] SRAM outputs, [llength $inputs] SRAM inputs, [llength $gates] port clock gates"
}

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no timed path for $args"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set rows {}
lappend rows [list "setup out of SRAM outputs" {*}[worst -from $outputs -path_delay max]]
lappend rows [list "setup into SRAM inputs" {*}[worst -to $inputs -path_delay max]]
lappend rows [list "hold into SRAM inputs" {*}[worst -to $inputs -path_delay min]]
lappend rows [list "setup into port gate enables" {*}[worst -to $gates -path_delay max]]
lappend rows [list "hold into port gate enables" {*}[worst -to $gates -path_delay min]]

# The typical view's read is far faster than the transistor-level read. Each
# read path is timed again here with the simulated read at this corner in place
# of the view's, both taken with the late on-chip variation, as an estimate.
set rebased {}
if {[info exists ::env(SRAM_SIMULATED_READ)] && $::env(SRAM_SIMULATED_READ) ne ""} {
    set variation $::env(SRAM_READ_VARIATION)
    foreach pin $outputs {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set figure "$master/[string index [get_property $pin lib_pin_name] 4]"
        if {![dict exists $::env(SRAM_SIMULATED_READ) $figure]} {
            fail "no simulated read for $figure"
        }
        set read [expr {[dict get $::env(SRAM_SIMULATED_READ) $figure] * $variation}]
        set clock [get_pins "[get_full_name $inst]/clk[string index [get_property $pin lib_pin_name] 4]"]
        set launch [get_property $clock arrival_max_fall]
        if {$launch eq ""} {
            fail "[get_full_name $clock] has no clock arrival"
        }
        foreach edge {rise fall} {
            set paths [find_timing_paths -${edge}_from $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set timed [expr {[get_property $pin arrival_max_$edge] - $launch}]
            set slack [expr {[get_property $path slack] + $timed - $read}]
            set key "[get_full_name $inst] port [string index [get_property $pin lib_pin_name] 4]"
            if {![dict exists $rebased $key] || $slack < [lindex [dict get $rebased $key] 0]} {
                dict set rebased $key [list $slack [get_full_name $pin] \
                    [get_full_name [get_property $path endpoint]] $timed $read $master]
            }
        }
    }
    if {[dict size $rebased] == 0} {
        fail "no read path was timed again"
    }
}

# The view gives no precharge arc: dout falls only after the next rising edge,
# once the bit lines precharge, so the register that captured the read must
# hold past that edge. The timer checks that hold against the falling edge and
# misses it. Each capture is checked here with the fastest simulated precharge
# at this corner, taken with the early on-chip variation, from the earliest
# rising edge at the macro's clock pin, against the capture register's latest
# clock and its hold requirement from the timer.
set precharged {}
if {[info exists ::env(SRAM_SIMULATED_PRECHARGE)] && $::env(SRAM_SIMULATED_PRECHARGE) ne ""} {
    set variation $::env(SRAM_PRECHARGE_VARIATION)
    set period [get_property [get_clocks core_clk] period]
    foreach pin $outputs {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set figure "$master/[string index [get_property $pin lib_pin_name] 4]"
        if {![dict exists $::env(SRAM_SIMULATED_PRECHARGE) $figure]} {
            fail "no simulated precharge for $figure"
        }
        set precharge [expr {[dict get $::env(SRAM_SIMULATED_PRECHARGE) $figure] * $variation}]
        set clock [get_pins "[get_full_name $inst]/clk[string index [get_property $pin lib_pin_name] 4]"]
        set edge_at_macro [get_property $clock arrival_min_rise]
        if {$edge_at_macro eq ""} {
            fail "[get_full_name $clock] has no clock arrival"
        }
        set paths [find_timing_paths -from $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        # the data path from dout to the register, without the view's read
        set launch [get_property $pin arrival_min_rise]
        set other [get_property $pin arrival_min_fall]
        if {$other ne "" && ($launch eq "" || $other < $launch)} {
            set launch $other
        }
        set wire [expr {[get_property $path arrival] - $launch}]
        set capture_pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] \
            -filter "direction == input && is_clock"]
        set capture [get_property $capture_pin arrival_max_rise]
        if {$capture eq ""} {
            fail "[get_full_name $capture_pin] has no clock arrival"
        }
        # the timer's requirement, less the capture clock, is the hold time and
        # the uncertainty, counted from the capture edge that it chose
        set hold [expr {[get_property $path required] - $capture}]
        while {$hold > $period / 2} {
            set hold [expr {$hold - $period}]
        }
        set slack [expr {$edge_at_macro + $precharge + $wire - $capture - $hold}]
        set key "[get_full_name $inst] port [string index [get_property $pin lib_pin_name] 4]"
        if {![dict exists $precharged $key] || $slack < [lindex [dict get $precharged $key] 0]} {
            dict set precharged $key [list $slack [get_full_name $pin] \
                [get_full_name [get_property $path endpoint]] $precharge [expr {$capture - $edge_at_macro}] $master]
        }
    }
    if {[dict size $precharged] == 0} {
        fail "no read capture was checked against the precharge"
    }
}

set file [open $::env(REPORT) w]
puts $file "SRAM margins in ns, derates included: $::env(MODE) mode, $::env(CORNER), [llength $gates] port clock gates"
foreach row $rows {
    lassign $row label slack from to
    puts $file [format "%-30s %8.3f  %s -> %s" $label $slack $from $to]
}
dict for {key row} $rebased {
    lassign $row slack from to timed read master
    puts $file [format "%-30s %8.3f  %s -> %s, %s read %.3f ns simulated against %.3f timed (estimate)" \
        "setup out, simulated read" $slack $from $to $master $read $timed]
}
dict for {key row} $precharged {
    lassign $row slack from to precharge skew master
    puts $file [format "%-30s %8.3f  %s -> %s, %s precharge %.3f ns simulated, capture clock %.3f ns after the macro's (estimate)" \
        "hold past the precharge" $slack $from $to $master $precharge $skew]
}
close $file

# every margin, the estimates included, must be positive, and hold into the
# SRAM inputs must keep SRAM_HOLD_NEED ns where the constraints' uncertainty
# falls short of the simulated hold at this corner
set need [expr {[info exists ::env(SRAM_HOLD_NEED)] && $::env(SRAM_HOLD_NEED) ne "" ? $::env(SRAM_HOLD_NEED) : 0}]
set negative {}
foreach row $rows {
    set bar [expr {[lindex $row 0] eq "hold into SRAM inputs" ? $need : 0}]
    if {[lindex $row 1] < $bar} {
        lappend negative "[lindex $row 0] (under $bar ns)"
    }
}
foreach {table label} [list $rebased "setup out, simulated read" $precharged "hold past the precharge"] {
    dict for {key row} $table {
        if {[lindex $row 0] < 0} {
            lappend negative "$label ($key)"
        }
    }
}
if {[llength $negative]} {
    fail "negative margin: [join $negative {, }]"
}
