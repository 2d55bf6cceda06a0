set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out $out/reports

set_thread_count $::env(THREADS)

# libraries, standard cells first for the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}

# banned by the late kit update, the kit's own list, and flops whose scan
# pins or enables would leave the scan swap without a twin
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}

# sources
set files {}
foreach line [split [read [open $::env(RTL_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
read_rtl -top $top {*}$files

# registers stay as written, so the lanes keep their own broadcast copies and
# every flip-flop pairs by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units are kept as groups for the cell count, optimised across their borders
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SDC)

# instantiated clock gates stay, also one whose enable is constant
set gates [get_cells -hierarchical * -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_memories > $out/reports/memories.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist -flat -paths $out/$top.v

# cells by unit, from the instance paths of the written netlist
set units [dict create]
set banned 0
set total 0
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^  (sky130_\S+) \\?(\S+)\s+\($} $line -> cell name]} continue
    set unit rest
    if {[regexp {^(u_[a-z_]+?)(\[\d+\])?\.} $name -> head index]} {
        set unit $head
    }
    dict incr units $unit
    incr total
    if {[regexp $::env(BANNED_PATTERN) $cell]} {
        incr banned
    }
}
close $netlist
set file [open $out/reports/cells_by_unit.txt w]
foreach unit [lsort [dict keys $units]] {
    puts $file [format "%-12s %7d" $unit [dict get $units $unit]]
}
puts $file [format "%-12s %7d" total $total]
puts $file [format "%-12s %7d" banned $banned]
close $file
