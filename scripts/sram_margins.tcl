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
        if {![dict exists $::env(SRAM_SIMULATED_READ) $master]} {
            fail "no simulated read for $master"
        }
        set read [expr {[dict get $::env(SRAM_SIMULATED_READ) $master] * $variation}]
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
            if {![dict exists $rebased $master] || $slack < [lindex [dict get $rebased $master] 0]} {
                dict set rebased $master [list $slack [get_full_name $pin] \
                    [get_full_name [get_property $path endpoint]] $timed $read]
            }
        }
    }
    if {[dict size $rebased] == 0} {
        fail "no read path was timed again"
    }
}

set file [open $::env(REPORT) w]
puts $file "SRAM margins in ns, derates included: $::env(MODE) mode, $::env(CORNER), [llength $gates] port clock gates"
foreach row $rows {
    lassign $row label slack from to
    puts $file [format "%-30s %8.3f  %s -> %s" $label $slack $from $to]
}
dict for {master row} $rebased {
    lassign $row slack from to timed read
    puts $file [format "%-30s %8.3f  %s -> %s, %s read %.3f ns simulated against %.3f timed (estimate)" \
        "setup out, simulated read" $slack $from $to $master $read $timed]
}
close $file
