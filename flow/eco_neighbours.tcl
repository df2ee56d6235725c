# signal nets of the cells beside a set of cells, for the routing ECO (flow/eco_route.tcl, flow/eco_droute.tcl)
# the router computes pin access again around each new or resized cell, and a pin beside one can be left with no
# access point for the wire that it kept (DRT-1231). The wires of the signal nets of every cell within reach and
# one row of a given cell are removed, so the router takes those nets from their global-route guides

# the cells within reach (in um) of each cell of insts, in its own row and the rows above and below, by name
proc eco_neighbours {block insts reach} {
    set reach [ord::microns_to_dbu $reach]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set bin_width [ord::microns_to_dbu 2.0]
    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        for {set column [expr {[$box xMin] / $bin_width}]} {$column <= [$box xMax] / $bin_width} {incr column} {
            dict lappend bins $row,$column $inst
        }
    }
    set neighbours {}
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $reach}]
        set right [expr {[$box xMax] + $reach}]
        set row [expr {[$box yMin] / $row_height}]
        for {set near [expr {$row - 1}]} {$near <= $row + 1} {incr near} {
            for {set column [expr {$left / $bin_width}]} {$column <= $right / $bin_width} {incr column} {
                if {![dict exists $bins $near,$column]} continue
                foreach other [dict get $bins $near,$column] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] >= $left && [$other_box xMin] <= $right} {
                        dict set neighbours [$other getName] $other
                    }
                }
            }
        }
    }
    return $neighbours
}

# removes the wires of the signal nets of the cells in the dict neighbours; returns the names of those nets
proc eco_clear_nets {neighbours} {
    set cleared {}
    dict for {name inst} $neighbours {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    return $cleared
}
