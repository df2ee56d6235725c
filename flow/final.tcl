source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/eco_last_swap.odb
set block [ord::get_db_block]

# filler and decap
# decaps placed after routing have broken M1 spacing to wires on other kits. On ASAP7 the router lands on M1 only
# with a VIA12 on a pin, no wider than the pin, every cell keeps its M1 at least 9 nm inside its edge and the decaps
# keep theirs 40 nm inside, so the gap is at least 49 nm against the 18 nm rule
# each threshold flavor has its own fill, since a gap beside an SLVT cell takes an SLVT filler
set decap_cells {}
set filler_cells {}
foreach flavor {L SL} {
    lappend decap_cells DECAPx10_ASAP7_75t_$flavor DECAPx6_ASAP7_75t_$flavor DECAPx4_ASAP7_75t_$flavor \
        DECAPx2_ASAP7_75t_$flavor DECAPx1_ASAP7_75t_$flavor
    lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement [concat $decap_cells $filler_cells]
check_placement -verbose

# supplies
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [$term getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected [$inst getName]/[[$term getMTerm] getName]
        }
    }
}

# reports
set counts {}
set decap_area 0.0
set filler_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {$name in $decap_cells} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {$name in $filler_cells} {
        set filler_area [expr {$filler_area + $area}]
    } else {
        continue
    }
    dict incr counts $name
}
set report $build/reports/final.rpt
set channel [open $report w]
foreach name [concat $decap_cells $filler_cells] {
    puts $channel [format "%-24s %7d" $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}
puts $channel [format "decap_area_um2 %.1f" $decap_area]
puts $channel [format "filler_area_um2 %.1f" $filler_area]
puts $channel "unconnected_supply_pins [llength $unconnected]"
foreach pin [lrange $unconnected 0 99] {
    puts $channel "  $pin"
}
close $channel
if {[llength $unconnected]} {
    utl::error FLW 1 "[llength $unconnected] supply pins are unconnected or on a net of the wrong kind, [lindex $unconnected 0] first"
}
tee -append -file $report report_design_area

# no metal fill follows, since the platform has no fill rules and its KLayout deck checks no density
write_db $build/final.odb
write_def $build/final.def
