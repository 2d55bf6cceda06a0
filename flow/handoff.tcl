# One corner and one mode a session: with several corners loaded, the model of
# the fast corner takes the slow corner's clock-to-output.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extraction, once a corner
# The first mode's session extracts and writes the SPEF, and the other modes
# read it back, so that every model of a corner stands on the same parasitics.
if {$::env(RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(RULES)
    write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# timing model
set top [[ord::get_db_block] getName]
set library [file rootname [file tail $::env(LIB_OUT)]]
write_timing_model -library_name $library -cell_name $top $::env(LIB_OUT)

# abstract once, constraints once a mode
if {$::env(LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
if {$::env(SDC_OUT) ne ""} {
    write_sdc $::env(SDC_OUT)
}

# checks
set ports {}
set signals {}
foreach bterm [[ord::get_db_block] getBTerms] {
    lappend ports [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}

read_liberty $::env(LIB_OUT)
set cell [get_lib_cells $library/$top]
if {$cell eq ""} {
    utl::error FLW 1 "$::env(LIB_OUT) has no cell $top"
}
set missing {}
foreach port $signals {
    if {[get_lib_pins -quiet $library/$top/$port] eq ""} {
        lappend missing $port
    }
}
utl::info FLW 2 "$::env(LIB_OUT): [llength $signals] signal ports, [llength $missing] missing [lrange $missing 0 9]"

if {$::env(LEF_OUT) ne ""} {
    set file [open $::env(LEF_OUT)]
    set pins {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    set absent {}
    foreach port $ports {
        if {$port ni $pins} {
            lappend absent $port
        }
    }
    utl::info FLW 3 "$::env(LEF_OUT): [llength $ports] ports, [llength $absent] missing [lrange $absent 0 9]"
    if {[llength $absent]} {
        utl::error FLW 4 "the abstract lacks ports of $top"
    }
}
if {[llength $missing]} {
    utl::error FLW 5 "the timing model lacks ports of $top"
}
