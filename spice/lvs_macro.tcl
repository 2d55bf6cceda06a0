set macro $env(MACRO)

set layout [readnet spice $env(LAYOUT_NETLIST)]
set kit [readnet spice $env(KIT_NETLIST)]
lvs "$layout $macro" "$kit $macro" $env(NETGEN_SETUP) $env(LVS_REPORT) -json
quit
