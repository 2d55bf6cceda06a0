set macro $env(MACRO)
set stage $env(EXTRACT_STAGE)

# the kit update's wire capacitance
if {[info exists env(MAGIC_TECH_FILE)] && $env(MAGIC_TECH_FILE) ne ""} {
    tech load $env(MAGIC_TECH_FILE)
    if {[tech name] ne "sky130A"} {
        puts stderr "$env(MAGIC_TECH_FILE) is not the sky130A technology"
        exit 1
    }
}

# flat copy of the kit layout
gds read $env(MACRO_GDS)
cellname rename $macro ${macro}_gds
load ${macro}_gds
flatten $macro
load $macro
select top cell
if {[cellname list self] ne $macro || [llength [cellname list children]] > 0} {
    puts stderr "flattening $macro failed"
    exit 1
}

# port order of the kit netlist
set handle [open $env(KIT_NETLIST)]
set text [regsub -all {\n\+} [read $handle] " "]
close $handle
if {![regexp -line -nocase "^\\.subckt\\s+$macro\\s+(.*)$" $text -> pins]} {
    puts stderr "no .subckt $macro in $env(KIT_NETLIST)"
    exit 1
}
set index 1
foreach pin $pins {
    if {[catch {port $pin index $index}]} {
        puts stderr "kit pin $pin has no port in the layout"
        exit 1
    }
    incr index
}

if {$stage eq "extract"} {
    extract do capacitance
    extract do coupling
    extract do adjust
    extract all
    puts "extract warnings: [feedback count]"
    for {set i 1} {$i <= min(20, [feedback count])} {incr i} {
        catch {feedback find $i}
        catch {puts "warning $i: [feedback why]"}
    }

    ext2spice lvs
    ext2spice -o ${macro}_lvs.spice

    ext2spice default
    ext2spice format ngspice
    ext2spice scale off
    ext2spice hierarchy off
    ext2spice cthresh 0
    ext2spice rthresh 0
    ext2spice -o ${macro}_c.spice
} else {
    # the power nets are left lumped, because their mesh would swamp the netlist
    ext2sim labels on
    ext2sim
    extresist tolerance $env(RES_TOLERANCE)
    extresist ignore vccd1
    extresist ignore vssd1
    extresist simplify on
    extresist all

    ext2spice default
    ext2spice format ngspice
    ext2spice scale off
    ext2spice hierarchy off
    ext2spice cthresh 0
    ext2spice rthresh 0
    ext2spice extresist on
    ext2spice -o ${macro}_rc.spice
}
quit -noprompt
