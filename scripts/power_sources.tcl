# Prints the [power] feed points of signoff/kenai_wcu.toml from the power grid.
# Each rail has bumps 50 um apart, offset by half a pitch in both axes from the other rail's, and a bump is
# modelled by points on that rail's M9 straps under its 16 um pad.
source $::env(FLOW_SETUP)
read_db $build/pdn.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set pitch 50.0
set pad 16.0
set layer M9

foreach {net_name offset} {VDD 25.0 VSS 50.0} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    if {![llength $straps]} { error "$net_name has no $layer straps" }
    set points {}
    for {set x $offset} {$x < $die_width} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < $die_height} {set y [expr {$y + $pitch}]} {
            set bump_points 0
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                set center [expr {($x1 + $x2) / 2.0}]
                if {abs($center - $x) > $pad / 2.0} continue
                foreach dy {-6.0 0.0 6.0} {
                    set py [expr {$y + $dy}]
                    if {$py < $y1 || $py > $y2} continue
                    lappend points [format {["%s", %.3f, %.3f]} $layer $center $py]
                    incr bump_points
                }
            }
            if {!$bump_points} { error "no $net_name strap under the bump at ($x, $y)" }
        }
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
