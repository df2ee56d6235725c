# Pin spreading on the north and south edges.
# place_pins packs a bus next to its cells, so after a first placement without pins both ports' pins met in
# 30 um at the middle of the north edge and pulled the port logic into the middle of the die. Here every group on
# the north and south edges is spread evenly over its whole span, in the order of its cells' mean x.

proc pin_key {term default} {
    set net [$term getNet]
    if {$net eq "NULL"} { return $default }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set sum [expr {$sum + $x}]
        incr count
    }
    if {!$count} { return $default }
    return [expr {$sum / $count}]
}

proc spread_pins {pin_sides layer_name} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_left [ord::dbu_to_microns [$core xMin]]
    set core_width [ord::dbu_to_microns [$core dx]]
    set die [$block getDieArea]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    # the pin reaches 84 nm into the die, as place_pins draws it
    set length 0.168
    # groups that share a span share its slots
    set spans {}
    foreach group $pin_sides {
        lassign $group pattern edge from to
        if {$edge ni {top bottom}} continue
        dict lappend spans [list $edge $from $to] $pattern
    }
    set moved 0
    dict for {span patterns} $spans {
        lassign $span edge from to
        set start [expr {$core_left + $from * $core_width}]
        set end [expr {$core_left + $to * $core_width}]
        set y [ord::dbu_to_microns [expr {$edge eq "top" ? [$die yMax] : [$die yMin]}]]
        set terms {}
        foreach pattern $patterns {
            foreach term [$block getBTerms] {
                if {[string match $pattern [$term getName]]} {
                    lappend terms [list [$term getName] [pin_key $term 0.0]]
                }
            }
        }
        set terms [lsort -real -index 1 [lsort -index 0 $terms]]
        set count [llength $terms]
        if {!$count} { error "no pins match $patterns" }
        set step [expr {($end - $start) / $count}]
        if {$step < 2 * [ord::dbu_to_microns [$layer getPitch]]} {
            error "$count pins in [format %.1f [expr {$end - $start}]] um on $edge are closer than two tracks"
        }
        set index 0
        foreach entry $terms {
            set x [expr {$start + ($index + 0.5) * $step}]
            place_pin -pin_name [lindex $entry 0] -layer $layer_name -location [list $x $y] \
                -pin_size [list $width $length] -force_to_die_boundary
            incr index
            incr moved
        }
    }
    puts "spread $moved pins on the north and south edges"
}
