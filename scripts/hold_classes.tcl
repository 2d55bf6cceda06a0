proc fail {message} {
    puts stderr "HOLD FAIL $message"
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

# endpoint pins by kind
set pins [dict create core {} ring {} sram {} scan {} gate {} reset {}]
foreach clock {core ring} {
    foreach cell [all_registers -cells -clock ${clock}_clk] {
        set name [get_full_name $cell]
        if {[string match scan_lockup_* [lindex [split $name /] end]]} {
            dict lappend pins scan {*}[get_pins -quiet $name/D]
            continue
        }
        dict lappend pins $clock {*}[get_pins -quiet $name/D] {*}[get_pins -quiet $name/DE]
        dict lappend pins scan {*}[get_pins -quiet $name/SCD]
        dict lappend pins reset {*}[get_pins -quiet $name/RESET_B] {*}[get_pins -quiet $name/SET_B]
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[string match clk* [[$iterm getMTerm] getName]]} continue
            dict lappend pins sram {*}[get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
        }
    } elseif {[string match *__sdlclkp_* $master] || [string match *__dlclkp_* $master]} {
        dict lappend pins gate {*}[get_pins -quiet $name/GATE]
    }
}
dict for {kind list} $pins {
    if {![llength $list]} {
        fail "no $kind endpoint pins found"
    }
}

# classes, each with the options that select its paths
set classes [list \
    "within core_clk"       [list -from [all_registers -clock core_clk] -to [dict get $pins core]] \
    "within ring_clk"       [list -from [all_registers -clock ring_clk] -to [dict get $pins ring]] \
    "ring_clk to core_clk"  [list -from [all_registers -clock ring_clk] -to [dict get $pins core]] \
    "core_clk to ring_clk"  [list -from [all_registers -clock core_clk] -to [dict get $pins ring]] \
    "into SRAM pins"        [list -to [dict get $pins sram]] \
    "clock gate enables"    [list -to [dict get $pins gate]] \
    "scan paths"            [list -to [dict get $pins scan]] \
    "reset removal"         [list -to [dict get $pins reset]] \
    "from input ports"      [list -from [all_inputs -no_clocks]] \
    "to output ports"       [list -to [all_outputs]]]

set lines {}
set least ""
foreach {class options} $classes {
    set paths [find_timing_paths -path_delay min {*}$options -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} {
        lappend lines [format "%-6s %-13s %-22s %9s" $::env(MODE) $::env(CORNER) $class "no path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    lappend lines [format "%-6s %-13s %-22s %9.3f  %s -> %s" $::env(MODE) $::env(CORNER) $class $slack \
        $startpoint $endpoint]
    if {$least eq "" || $slack < $least} {
        set least $slack
    }
}

# the repairs' hold buffers, by the class of the least hold path through each
set kind_of [dict create]
dict for {kind list} $pins {
    foreach pin $list {
        dict set kind_of [get_full_name $pin] $kind
    }
}
proc path_class {path} {
    upvar kind_of kind_of
    set start [get_property $path startpoint]
    set end [get_full_name [get_property $path endpoint]]
    set launch [get_property [get_property $path startpoint_clock] name]
    set kind [expr {[dict exists $kind_of $end] ? [dict get $kind_of $end] : ""}]
    if {$kind in {sram gate scan reset}} {
        return [dict get {sram "into SRAM pins" gate "clock gate enables" scan "scan paths" reset "reset removal"} $kind]
    }
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
        return "from input ports"
    }
    if {$kind eq ""} {
        return "to output ports"
    }
    if {"${kind}_clk" eq $launch} {
        return "within $launch"
    }
    return "$launch to ${kind}_clk"
}
set buffers [dict create]
set unused 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set paths [find_timing_paths -path_delay min -through [get_pins [$inst getName]/X] -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        incr unused
        continue
    }
    dict incr buffers [path_class [lindex $paths 0]]
}
dict for {class count} $buffers {
    lappend lines [format "%-6s %-13s %-22s %9d hold buffers on its paths" $::env(MODE) $::env(CORNER) $class $count]
}
lappend lines [format "%-6s %-13s %-22s %9d hold buffers" $::env(MODE) $::env(CORNER) "on no timed path" $unused]

# every hold path must fall in a class
set overall [worst_slack -min]
if {$least eq "" || $overall < $least - 0.0005} {
    fail [format "the least hold slack %.3f ns lies outside every class (least of the classes %s)" $overall $least]
}

set file [open $::env(REPORT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
