proc fail {message} {
    puts stderr "CLOCK FAIL $message"
    exit 1
}

foreach name {ODB SDC MODE CORNER LIBS PLATFORM_DIR REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extraction"}]
set inputs [concat $::env(LIBS) $::env(ODB) $::env(SDC) $::env(PLATFORM_DIR)/setRC.tcl]
if {$parasitics eq "extraction"} {
    lappend inputs $::env(RULES)
}
foreach path $inputs {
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
source $::env(PLATFORM_DIR)/setRC.tcl
if {$parasitics eq "extraction"} {
    set spef [file rootname $::env(REPORT)].spef
    if {[catch {extract_parasitics -ext_model_file $::env(RULES)} message] ||
        [catch {write_spef $spef} message] || [catch {read_spef $spef} message]} {
        fail "extraction: $message"
    }
} else {
    estimate_parasitics -placement
}
foreach clock {core_clk ring_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$::env(SDC) defines no clock $clock"
    }
    set sources [get_property [get_clocks $clock] sources]
    if {![llength $sources] || [[ord::get_db_block] findBTerm [get_full_name [lindex $sources 0]]] eq "NULL"} {
        fail "$clock has no clock port in $::env(ODB)"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
}

# clock tree structure
proc pin_class {master mterm} {
    set key "[$master getName]/[$mterm getName]"
    if {![dict exists $::classes $key]} {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        set port [lindex [get_lib_pins -quiet */$key] 0]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            set class diode
        } elseif {$port eq ""} {
            set class ""
        } elseif {[$master isBlock]} {
            set class [expr {[get_property $port is_clock] ? "sram" : ""}]
        } elseif {[get_property $cell is_clock_gate]} {
            set class [expr {[get_property $port is_clock] ? "gate" : ""}]
        } elseif {[get_property $cell is_buffer]} {
            set class buffer
        } elseif {[get_property $cell is_inverter]} {
            set class inverter
        } else {
            set class [expr {[get_property $port is_register_clock] ? "register" : ""}]
        }
        dict set ::classes $key $class
    }
    dict get $::classes $key
}

proc trace {clock} {
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set bterm [[ord::get_db_block] findBTerm $source]
    if {[$bterm getNet] eq "NULL"} {
        fail "$clock port $source has no net"
    }
    set tree [dict create register {} sram {} gated_register 0 gated_sram 0 gate 0 buffer 0 inverter 0 \
        masters {} levels {} nets {}]
    set todo [list [list [$bterm getNet] 0 0]]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo item]
        lassign $item net level gated
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        dict lappend tree nets $net
        if {[llength [$net getBTerms]] > ($level == 0)} {
            fail "$clock tree net [$net getName] reaches a port"
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set class [pin_class $master [$iterm getMTerm]]
            switch $class {
                register - sram {
                    dict lappend tree $class [get_pins "[$inst getName]/$pin"]
                    dict lappend tree levels $level
                    if {$gated} {
                        dict incr tree gated_$class
                    }
                }
                gate - buffer - inverter {
                    dict incr tree $class
                    if {$class ne "gate"} {
                        dict update tree masters masters { dict incr masters [$master getName] }
                        dict set ::kinds [$master getName] $class
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend todo [list [$output getNet] [expr {$level + 1}] [expr {$gated || $class eq "gate"}]]
                        }
                    }
                }
                diode {}
                default {
                    fail "$clock tree meets [$inst getName] ([$master getName] pin $pin), no buffer, inverter, clock gate or sink"
                }
            }
        }
    }
    if {![llength [dict get $tree levels]]} {
        fail "$clock tree from port [$bterm getName] reaches no sink"
    }
    return $tree
}

set ::classes [dict create]
set ::kinds [dict create]
set trees [dict create]
foreach clock {core_clk ring_clk} {
    dict set trees $clock [trace $clock]
}

# registers on port paths, traced through the logic between them and the ports
proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"}
}

proc port_registers {pattern} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        set todo [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $todo]} {
            set todo [lassign $todo net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {$output != [$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[sequential $inst]} {
                    if {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
                        dict set registers [$inst getName] 1
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [expr {$output ? [$other isInputSignal] : [$other isOutputSignal]}]} {
                        lappend todo [$other getNet]
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} {
            fail "[get_full_name $pin] has no clock arrival"
        }
        lappend values $arrival
    }
    return $values
}

proc clock_pins {names clock} {
    set pins {}
    foreach name $names {
        set pin [get_pins -quiet "$name/CLK"]
        if {[llength $pin] && [lsearch [lmap c [get_property $pin clocks] { get_name $c }] $clock] >= 0} {
            lappend pins $pin
        }
    }
    return $pins
}

set rows {}
proc row {group clock values {reference ""}} {
    if {![llength $values]} {
        fail "$group: no pins found"
    }
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set center [expr {$reference eq "" ? $mean : $reference}]
    set apart [expr {max($high - $center, $center - $low)}]
    lappend ::rows [format "%-22s %-9s %5d %8.3f %8.3f %8.3f %8.3f %9.3f" $group $clock $count $low $mean $high \
        [expr {$high - $low}] $apart]
    return $mean
}

set all_core [arrivals [all_registers -clock core_clk -clock_pins]]
set core_mean [row "all registers" core_clk $all_core]
set all_ring [arrivals [all_registers -clock ring_clk -clock_pins]]
row "all registers" ring_clk $all_ring

set core_ports {}
foreach pattern {chan_* band_* slot_strobe} {
    lappend core_ports {*}[port_registers $pattern]
}
set core_port_pins [clock_pins [lsort -unique $core_ports] core_clk]
set port_mean [row "ports chan band slot" core_clk [arrivals $core_port_pins]]
row "ports ring" ring_clk [arrivals [clock_pins [port_registers ring_*] ring_clk]]

set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {clk0 clk1} {
            lappend sram_pins [get_pins "[$inst getName]/$pin"]
        }
    }
}
set sram_mean [row "SRAM clock pins" core_clk [arrivals $sram_pins] $core_mean]

# tree table
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_rows {}
foreach clock {core_clk ring_clk} {
    set tree [dict get $trees $clock]
    set sinks [concat [dict get $tree register] [dict get $tree sram]]
    set gated [expr {[dict get $tree gated_register] + [dict get $tree gated_sram]}]
    set levels [dict get $tree levels]
    set times [arrivals $sinks]
    set length 0
    set capacitance 0.0
    foreach net [dict get $tree nets] {
        if {[$net getWire] ne "NULL"} {
            incr length [[$net getWire] getLength]
        }
        set capacitance [expr {$capacitance + [get_property [get_nets [$net getName]] capacitance]}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend tree_rows [format "%-9s %8d %9d %6d %5d %9d %10d %9.1f %7d %9d %7d %8.2f %7d %8.3f %8.3f %8.3f %6.3f %8.0f %7.3f" \
        $clock [llength [dict get $tree register]] [llength [dict get $tree sram]] [llength $sinks] [dict get $tree gate] \
        [dict get $tree gated_register] [dict get $tree gated_sram] [expr {100.0 * $gated / [llength $sinks]}] \
        [dict get $tree buffer] [dict get $tree inverter] [tcl::mathfunc::min {*}$levels] \
        [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}] [tcl::mathfunc::max {*}$levels] \
        $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}] \
        [expr {double($length) / $dbu}] $capacitance]
}

set file [open $::env(REPORT) w]
puts $file "late clock arrival in ns, derates included: $::env(MODE) mode, $::env(CORNER), $parasitics parasitics"
puts $file [format "%-22s %-9s %5s %8s %8s %8s %8s %9s" group clock pins min mean max spread from_mean]
puts $file [join $::rows "\n"]
# The SRAM port clocks are taken early on purpose (flow/sram_clock.tcl), so
# both groups are given against the mean of all core_clk registers.
puts $file [format "from the mean of all core_clk registers: port registers %+.3f ns, SRAM clock pins %+.3f ns" \
    [expr {$port_mean - $core_mean}] [expr {$sram_mean - $core_mean}]]

puts $file ""
puts $file "clock tree from port to sinks: late arrival in ns, wire in um, net capacitance of pins and wires in pF"
puts $file [format "%-9s %8s %9s %6s %5s %9s %10s %9s %7s %9s %7s %8s %7s %8s %8s %8s %6s %8s %7s" clock reg_pins \
    sram_pins sinks gates gated_reg gated_sram gated_pct buffers inverters lvl_min lvl_mean lvl_max arr_min arr_mean \
    arr_max skew wire_um cap_pf]
puts $file [join $tree_rows "\n"]
puts $file ""
puts $file "tree buffers and inverters by master"
puts $file [format "%-28s %-8s %8s %8s" master kind core_clk ring_clk]
foreach master [lsort -dictionary [dict keys $::kinds]] {
    set counts [lmap clock {core_clk ring_clk} {
        expr {[dict exists $trees $clock masters $master] ? [dict get $trees $clock masters $master] : 0}
    }]
    puts $file [format "%-28s %-8s %8d %8d" $master [dict get $::kinds $master] {*}$counts]
}
close $file
