source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/route.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

set report $build/reports/eco.rpt
file delete $report

# parasitics of the routed wires
# one extraction from the platform's rules serves both corners; each corner reads it by itself, since one
# read_spef for both left the fast corner's hold a few ps off on another block
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_routed.spef
}
report_slack "routed, extracted"

# setup repair by threshold swap only
# an LVT cell and its SLVT twin have the same outline and pins, so the swap needs no new wire. A repair that
# added or moved cells had to route again, and the detailed route on the kept wires counted 2.4 million markers
# in its first iteration (runs/closure.rst), so hold is not repaired here. The resizer's footprint match let a
# hold buffer become a BUFx4, since the library gives its cells no footprint, so the LVT cells on each failing
# path are swapped here, worst path first
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc swap_round {margin} {
    set db [ord::get_db]
    set swapped 0
    set seen {}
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
odb::read_db $routed $build/route.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [dict get $masters [$inst getName]]} continue
    [$routed_block findInst [$inst getName]] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $build/eco.odb
