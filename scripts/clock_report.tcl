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
    if {![get_property [get_clocks $clock] is_propagated]} {
        fail "$clock is not propagated"
    }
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
                    if {![[$inst getMaster] isBlock]} {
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
row "SRAM clock pins" core_clk [arrivals $sram_pins] $core_mean

set file [open $::env(REPORT) w]
puts $file "late clock arrival in ns, derates included: $::env(MODE) mode, $::env(CORNER), $parasitics parasitics"
puts $file [format "%-22s %-9s %5s %8s %8s %8s %8s %9s" group clock pins min mean max spread from_mean]
puts $file [join $::rows "\n"]
puts $file [format "SRAM pins are held to the mean of all core_clk registers; port registers lie %+.3f ns from it" \
    [expr {$port_mean - $core_mean}]]
close $file
