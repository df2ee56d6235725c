source $::env(FLOW_SETUP)
set_thread_count $threads
# the stage runs twice, on the routed database and after the routing ECO
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco"}]
# one extraction from the platform's rules serves both corners; each corner reads it by itself, since one
# read_spef for both left the fast corner's hold a few ps off on another block
set extract 1
source flow/eco_session.tcl
report_slack "routed, extracted"

# setup repair by threshold swap only
# an LVT cell and its SLVT twin have the same outline and pins, so the swap needs no new wire. Cells that need new
# wires (port buffers, design rules, hold) are left to the routing ECO. The resizer's footprint match let a hold
# buffer become a BUFx4, since the library gives its cells no footprint, so the LVT cells on each failing path are
# swapped here, worst path first
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# cells kept from a swap
# the swap ahead of the routing ECO is followed by its hold repair, the one after it by nothing, so the last one
# (ECO_LAST) leaves alone every cell on a hold path with less than 10 ps of slack
set last [info exists ::env(ECO_LAST)]
set hold_floor [expr {$last ? 10.0 : ""}]
proc path_cells {paths} {
    set cells {}
    foreach path_end $paths {
        foreach point [get_property $path_end points] {
            set term [sta::sta_to_db_pin [get_property $point pin]]
            if {$term ne "NULL"} {
                dict set cells [[$term getInst] getName] 1
            }
        }
    }
    return $cells
}
proc swap_round {margin} {
    set db [ord::get_db]
    set swapped 0
    set seen {}
    if {$::hold_floor ne ""} {
        set seen [path_cells [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
            -slack_max $::hold_floor]]
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set term [sta::sta_to_db_pin [get_property $point pin]]
            if {$term eq "NULL"} continue
            set inst [$term getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            if {![regexp {_L$} $master] || [[$term getNet] getSigType] eq "CLOCK"} continue
            set twin [$db findMaster [regsub {_L$} $master _SL]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
    }
    return $swapped
}
set swapped 0
for {set round 1} {$round <= 10} {incr round} {
    set count [swap_round $eco_setup_margin]
    note [format "round %d: %d cells swapped, worst setup %.2f ps" $round $count [sta::worst_slack -scene slow -max]]
    incr swapped $count
    if {!$count} break
}
report_slack "after threshold swap"

# slew by threshold swap, in the last pass
# the routing ECO buffers the nets over the slew limit, and a few come out of its route just over. The driver's
# SLVT twin drives the same wire harder
proc slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes slow
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
if {$last} {
    set db [ord::get_db]
    set guarded [path_cells [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $hold_floor]]
    set pins [slew_pins]
    set count 0
    foreach pin $pins {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            set inst [[sta::sta_to_db_pin $driver] getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $guarded [$inst getName]] || ![regexp {_L$} $master]} continue
            set twin [$db findMaster [regsub {_L$} $master _SL]]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr count
        }
    }
    note "[llength $pins] pins over the slew limit at SS, $count drivers swapped, [llength [slew_pins]] pins left"
    report_slack "after slew swaps"
}

# every change must be a swap between the flavors of one cell
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the repair added $name"
    }
    set old [dict get $masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_SL$} $old _L] ne [regsub {_SL$} $new _L]} {
        error "the repair changed $name from $old to $new, which is no threshold swap"
    }
    incr changed
}
if {[llength [$block getInsts]] != [dict size $masters]} {
    error "the repair removed cells"
}
note "$changed cells swapped from LVT to SLVT"

foreach command {
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded}
    {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded}
} {
    tee -append -file $report $command
}

# the swaps go onto a fresh copy of the routed database
# extract_parasitics drops the router's patches from the database it runs on (184,179 patch rectangles in the
# trunk run), and without them the GDS broke via enclosure and corner spacing rules by the tens of thousands
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$source.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $masters [$inst getName]]} continue
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/$target.odb
