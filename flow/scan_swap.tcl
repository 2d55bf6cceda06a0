set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    utl::error FLW 721 "scan_en drives nothing"
}

# Each flip-flop is replaced by the kit's scan flip-flop of the same function
# and drive, under the same name. The scan enable is joined now, the scan data
# pin when the chains are stitched after placement.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$twin eq "NULL"} {
        utl::error FLW 722 "[$inst getName] ([$master getName]) has no scan twin"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    if {$dont_touch} {
        $scan setDoNotTouch 1
    }
    dict incr kept [$twin getName]
    incr swapped
}

dict for {name count} $kept {
    utl::info FLW 723 "$count flip-flops now $name"
}
utl::info FLW 724 "$swapped flip-flops swapped for scan flip-flops"
