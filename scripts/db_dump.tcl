# sorted text of a database, for comparing builds
proc dump_block {block path} {
    set lines {}

    # die, core and rows
    lappend lines "die [[$block getDieArea] ll] [[$block getDieArea] ur]"
    lappend lines "core [[$block getCoreArea] ll] [[$block getCoreArea] ur]"
    foreach row [$block getRows] {
        lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getDirection] [$row getSiteCount] [$row getSpacing]"
    }

    # blockages, obstructions and rules
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend lines "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]"
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        lappend lines "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    foreach rule [$block getNonDefaultRules] {
        lappend lines "ndr [$rule getName]"
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend lines "region [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }

    # ports
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes "[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
            }
        }
        lappend lines "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $net_name [lsort $boxes]"
    }

    # instances
    foreach inst [$block getInsts] {
        lappend lines "inst [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }

    # nets, with routing when there is any
    foreach net [$block getNets] {
        set pins {}
        foreach term [$net getITerms] {
            lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins "PIN/[$bterm getName]"
        }
        set route ""
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            append route " wire [$wire getLength]"
        }
        set guides [$net getGuides]
        if {[llength $guides] > 0} {
            append route " guides [llength $guides]"
        }
        if {[$net isSpecial]} {
            append route " swires [llength [$net getSWires]]"
        }
        lappend lines "net [$net getName] [$net getSigType] [$net getWireType]$route : [lsort $pins]"
        foreach guide $guides {
            set box [$guide getBox]
            lappend lines "guide [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }

    set out [open $path w]
    puts $out [join [lsort $lines] \n]
    close $out
    puts "dumped [llength $lines] lines to $path"
}

if {[info exists ::env(DUMP_DB)]} {
    read_db $::env(DUMP_DB)
    dump_block [ord::get_db_block] $::env(DUMP_OUT)
}
