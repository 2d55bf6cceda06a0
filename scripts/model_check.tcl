proc fail {message} {
    puts stderr "MODEL FAIL $message"
    exit 1
}

foreach name {ODB SDC LIBS SPEF PLATFORM_DIR FLAT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(LIBS) $::env(ODB) $::env(SDC) $::env(SPEF) $::env(PLATFORM_DIR)/setRC.tcl] {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$path cannot be read or is empty"
    }
}

# design, constraints and the hand-off extraction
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
source $::env(PLATFORM_DIR)/setRC.tcl
if {[catch {read_spef $::env(SPEF)} message]} {
    fail "$::env(SPEF): $message"
}

# Paths are read from the text report, since the JSON form rounds times to
# four digits.
proc worst_path {args} {
    with_output_to_variable text {report_checks {*}$args -format full -digits 6 -group_path_count 1 -endpoint_path_count 1}
    set paths {}
    set path {}
    set in_start 0
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
            if {[dict size $path]} {
                lappend paths $path
            }
            set path [dict create start $start source - edges {} check {} bound - port_time {}]
            set in_start 1
        } elseif {![dict size $path]} {
            continue
        } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
            dict set path end $end
            set in_start 0
        } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
            dict set path group [string trim $group]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time edge]} {
            dict lappend path edges [list $delay $edge]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay time]} {
            dict set path uncertainty $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold|recovery|removal) time} $line -> delay time check]} {
            dict set path check $check
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(max_delay|min_delay)} $line -> delay time bound]} {
            dict set path bound $bound:$delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line]} {
            dict set path check output
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] (\S+) \((in|out)\)} $line -> delay time port]} {
            if {[dict get $path port_time] eq ""} {
                dict set path port_time $time
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $path arrival]} {
            dict set path arrival $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
            dict set path slack $slack
        }
        if {$in_start && [regexp {clocked by (\S+)\)} $line -> source]} {
            dict set path source $source
        }
    }
    if {[dict size $path]} {
        lappend paths $path
    }
    set worst {}
    foreach path $paths {
        foreach key {group arrival slack} {
            if {![dict exists $path $key]} {
                fail "report_checks $args: a path without $key"
            }
        }
        if {[llength [dict get $path edges]] != 2 && [dict get $path bound] eq "-"} {
            fail "report_checks $args: a path without launch and capture edges"
        }
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    return $worst
}

proc slew {object side transition} {
    set value [get_property $object slew_${side}_$transition]
    expr {$value eq "" ? 0.0 : $value}
}

# external load of an output
proc port_load {port} {
    with_output_to_variable text {report_net -digits 6 $port}
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*[string map {\[ \\\[ \] \\\]} $port] output port pin\\s+(\[-0-9.\]+)" $line -> load]} {
            return $load
        }
    }
    fail "report_net $port lists no load for the port"
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    fail "$::env(SDC) defines no clock"
}
set clock_ports {}
foreach clock $clocks {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        fail "$clock has [llength $sources] sources"
    }
    dict set clock_ports $clock [get_full_name [lindex $sources 0]]
}

set rows [list [join {kind port clock side transition check bound group edge value data_slew clock_slew load start source end} "\t"]]
proc add_row {kind port clock side transition path value data_slew clock_slew load} {
    global rows
    if {$path eq ""} {
        lappend rows [join [list $kind $port $clock $side $transition none - none - - $data_slew $clock_slew $load - - -] "\t"]
        return
    }
    set edge -
    if {[llength [dict get $path edges]] == 2} {
        set edge [lindex [dict get $path edges] [expr {$kind eq "input" ? 1 : 0}] 1]
    }
    lappend rows [join [list $kind $port $clock $side $transition [dict get $path check] [dict get $path bound] [string map {" " _} [dict get $path group]] \
        $edge $value $data_slew $clock_slew $load [dict get $path start] [dict get $path source] [dict get $path end]] "\t"]
}

# setup and hold at each input
# The requirement at the port is the capture edge and uncertainty less the
# port's arrival and the slack of the worst path to the clock.
foreach port [lsort [lmap port [all_inputs] {get_name $port}]] {
    if {$port in [dict values $clock_ports]} {
        continue
    }
    foreach clock $clocks {
        set clock_port [get_ports [dict get $clock_ports $clock]]
        set clock_slew_max [slew $clock_port max rise]
        set clock_slew_min [slew $clock_port min rise]
        foreach side {max min} {
            foreach transition {rise fall} {
                set path [worst_path -${transition}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
                set data_slew [slew [get_ports $port] $side $transition]
                set clock_slew [expr {$side eq "max" ? $clock_slew_min : $clock_slew_max}]
                set value -
                if {$path ne "" && [dict get $path bound] eq "-" && [dict get $path check] in {setup hold recovery removal}} {
                    lassign [lindex [dict get $path edges] 1] capture
                    set uncertainty [expr {[dict exists $path uncertainty] ? [dict get $path uncertainty] : 0.0}]
                    set port_time [dict get $path port_time]
                    if {$port_time eq ""} {
                        fail "$port: the path to $clock does not pass the port"
                    }
                    if {$side eq "max"} {
                        set value [expr {$capture + $uncertainty - $port_time - [dict get $path slack]}]
                    } else {
                        set value [expr {$port_time - $capture - $uncertainty - [dict get $path slack]}]
                    }
                    set value [format %.6f $value]
                }
                add_row input $port $clock $side $transition $path $value $data_slew $clock_slew -
            }
        }
    }
}

# clock-to-output of each output
foreach port [lsort [lmap port [all_outputs] {get_name $port}]] {
    set load [port_load $port]
    foreach clock $clocks {
        set clock_port [get_ports [dict get $clock_ports $clock]]
        foreach side {max min} {
            set clock_slew [slew $clock_port $side rise]
            foreach transition {rise fall} {
                set path [worst_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay $side]
                set value -
                if {$path ne "" && [dict get $path bound] eq "-" && [dict get $path check] eq "output"} {
                    lassign [lindex [dict get $path edges] 0] launch
                    set value [format %.6f [expr {[dict get $path arrival] - $launch}]]
                }
                add_row output $port $clock $side $transition $path $value - $clock_slew $load
            }
        }
    }
}

set file [open $::env(FLAT_OUT) w]
puts $file [join $rows "\n"]
close $file
puts "[expr {[llength $rows] - 1}] port arcs of flat timing written to $::env(FLAT_OUT)"
