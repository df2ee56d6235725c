source $::env(FLOW_SETUP)
set_thread_count $threads
# hold cells on paths that miss the setup margin on the routed wires, taken out where their paths keep the hold
# margin without them, or else made smaller
# the hold ECO judges setup on placement estimates for the nets that it changes. Its delay cell on an input's net
# can then cost more setup once routed than the estimate showed: on the layout of the starvation and ring-reset
# mends, one HB4xp67 on the net of pa_req_valid read +4.90 ps of setup before its route and -44.45 ps after it
# (TNS -780 ps), while the hold paths through it read +74.9 ps at FF (runs/ring-drain-defects.rst). The stage fails
# if hold is then missed anywhere, and routes the changed nets only
set source eco_hold
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco_trim"}]
set extract 0
source flow/eco_session.tcl
report_slack "routed, extracted, after the hold ECO"

# estimates for the nets that change, under the extraction of every other net, as in flow/eco_route.tcl
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/$source.spef
}
report_slack "placement estimate under the extraction"

proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
}

# the hold cells on paths below the setup margin
# the hold ECO guards setup by that margin on its estimates, so a hold cell whose routed path is below it is judged
# again: taken out where its output's hold slack less its own delay keeps the hold margin, or else given the
# smallest delay cell of the hold repair's set that keeps the margin. Hold repair names its cells hold<number>, in
# the global route stage under a module's prefix too; a delay cell or buffer has one input A and one output Y
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set candidates {}
set hold_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold[0-9]+$} $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB|BUF)} $master]} {
        error "$name is a hold cell of master $master, which is no buffer or delay cell"
    }
    incr hold_count
    if {[get_property [get_pins $name/Y] slack_max] < $eco_setup_margin} {
        lappend candidates $name
    }
}
note "$hold_count hold cells, [llength $candidates] on paths below the setup margin of $eco_setup_margin ps"

proc cell_delay {name} {
    return [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
}
# first the cells whose paths keep the hold margin without them
set taken {}
set kept_cells {}
foreach name $candidates {
    set out [get_pins $name/Y]
    set master [[[$block findInst $name] getMaster] getName]
    set hold [get_property $out slack_min]
    # the cell's own delay at its latest arrivals, which bounds its delay at every corner
    set delay [cell_delay $name]
    set kept [expr {$hold - $delay}]
    note [format "%s (%s): setup %.2f ps, hold %.2f ps, delay %.2f ps, hold without it %.2f ps" \
        $name $master [get_property $out slack_max] $hold $delay $kept]
    if {$kept >= $eco_hold_margin} {
        lappend taken $name
    } else {
        lappend kept_cells $name
    }
}
note "[llength $taken] hold cells taken out: $taken"
# remove_buffers with an empty list strips every buffer of the block, the clock tree too
if {[llength $taken]} {
    remove_buffers {*}$taken
    foreach name $taken {
        if {[$block findInst $name] ne "NULL"} {
            error "remove_buffers left $name in place"
        }
    }
}

# then smaller delay cells for the others: of the hold repair's delay cells, listed fastest first, those ahead of
# the cell's own are tried in turn, and the first that keeps the hold margin at the output and gains setup stays.
# A buffer that is no delay cell keeps its master. The database's own swap keeps the timing graph and the
# parasitics in step
set resized {}
foreach name $kept_cells {
    set inst [$block findInst $name]
    set out [get_pins $name/Y]
    set master [[$inst getMaster] getName]
    if {$master ni $hold_cells} continue
    set setup [get_property $out slack_max]
    set chosen $master
    foreach smaller $hold_cells {
        if {$smaller eq $master} break
        $inst swapMaster [[ord::get_db] findMaster $smaller]
        if {[get_property $out slack_min] >= $eco_hold_margin && [get_property $out slack_max] > $setup} {
            set chosen $smaller
            break
        }
    }
    if {$chosen ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster $chosen]
    }
    note [format "%s kept as %s: setup %.2f ps, hold %.2f ps" $name $chosen [get_property $out slack_max] \
        [get_property $out slack_min]]
    if {$chosen ne $master} {
        lappend resized $name
    }
}
note "[llength $resized] hold cells given a smaller delay cell: $resized"
report_slack "after the hold cells are taken out or made smaller"
foreach corner {slow fast} {
    if {[sta::worst_slack -scene $corner -min] < 0} {
        error "hold missed at the $corner corner after the hold cells are taken out or made smaller"
    }
}

# legalization of the resized cells only, every other cell locked, as in flow/eco_route.tcl
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach pair $locked {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
}
check_placement -verbose
set moved 0
dict for {name state} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 1] && $name ni $resized} {
        incr moved
    }
}
if {$moved} {
    error "$moved unchanged cells moved in legalization"
}

# routing again, of the changed nets only, as in flow/eco_route.tcl
# a resized cell's nets lose their wires too, since its pins changed shape
set resized_nets {}
foreach name $resized {
    foreach term [[$block findInst $name] getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend resized_nets [[$term getNet] getName]
        }
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [net_pins $net] && $name ni $resized_nets} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
note "$rerouted nets to route again"

source flow/clock_rule.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_rule_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose
global_connect

# the detailed route follows in flow/eco_droute.tcl
write_db $build/${target}_grt.odb
