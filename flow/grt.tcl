source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/cts.odb

source flow/corners.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# constraints
# read after a placement estimate, since the port delays count from the registers' mean clock arrival, and
# before routing, so that the router knows the clock nets
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

set report $build/reports/grt.rpt
file delete $report

# upper clock levels on a routing rule (flow/clock_rule.tcl)
# assigned here, after the clock tree stage's repair, since the tree builder's own rule stopped that repair with
# ODB-0445 (flow/cts.tcl)
source flow/clock_rule.tcl
note "[assign_clock_rule] clock nets above the leaf buffers on rule clock_upper, layers $clock_rule_layers"

# global route
# M8 and M9 carry the power grid only. The extra iterations are cheap once the overflow is a few dozen, and
# stop as soon as none is left
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_rule_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
tee -append -file $report "global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/grt_congestion.rpt -verbose"

# repair on the global-route estimate
# each change reroutes its nets incrementally, which stalled for 25 minutes with thousands of overflows left,
# so the repair runs only on a route without overflow. Hold is not repaired here: with the routed clock wires
# hold was missed by 92 ps at FF, every hold buffer rerouted the dirty nets, and the repair had not ended after
# 20 minutes
estimate_parasitics -global_routing
report_slack "after global route"

proc route_overflow {report} {
    set overflow ""
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
    }
    close $handle
    if {$overflow eq ""} {
        error "no overflow total in $report"
    }
    return $overflow
}
set overflow [route_overflow $report]
note "global route overflow $overflow"
foreach command {
    {report_clock_skew -setup -scenes slow}
    {report_clock_skew -hold -scenes fast}
} {
    tee -append -file $report $command
}

# clock cells stay where the tree put them
# legalization after each repair may otherwise shift a tree buffer, and its net is then rerouted through the
# crowded macro row
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend clock_cells $inst
            $inst setPlacementStatus FIRM
        }
    }
}
note "[llength $clock_cells] clock cells held in place"

# design repair again after setup repair, with margins
# the return crossbar's long nets across the macro row kept 0.65 ns of slew after the first repair, and the
# routed wires add to it
if {$overflow == 0} {
    repair_design -max_utilization [expr {int($max_utilization * 100)}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {int($max_utilization * 100)}]
    repair_design -slew_margin 20 -cap_margin 20 -max_utilization [expr {int($max_utilization * 100)}]
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_slack "after repair"
    write_db $build/grt_before_hold.odb

    # hold, only where a few buffers will do
    # each hold buffer reroutes its nets, which is affordable for small misses only
    set hold_floor -50.0
    if {[sta::worst_slack -scene fast -min] > $hold_floor && [sta::worst_slack -scene slow -min] > $hold_floor} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -max_utilization [expr {int($max_utilization * 100)}]
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        report_slack "after hold repair"
        tee -append -file $report {report_check_types -max_slew -violators}
        tee -append -file $report {report_checks -path_delay max -scenes slow -format full}

        # design and setup repair once more, keeping the hold buffers
        # the delay cells are weak, and with their nets rerouted the hold repair left slews up to 437 ps and took
        # setup from -6 to -92 ps on the mended RTL
        repair_design -slew_margin 20 -cap_margin 20 -max_utilization [expr {int($max_utilization * 100)}]
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 \
            -max_utilization [expr {int($max_utilization * 100)}]
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        report_slack "after repair following hold"
    } else {
        note "hold below $hold_floor ps, not repaired at global route"
    }

    # full route once more for the guides
    # the incremental routes above reroute only the changed nets and can leave overflow that they cannot remove
    # (GRT-0116 after the first design repair on the RTL of 53e8869), so the nets are routed again with congestion
    # iterations and the stage fails on any overflow left
    set final_report $build/reports/grt_final.rpt
    file delete $final_report
    tee -file $final_report "global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/reports/grt_final_congestion.rpt -verbose"
    estimate_parasitics -global_routing
    report_slack "after the final global route"
    set overflow [route_overflow $final_report]
    note "final global route overflow $overflow"
}
if {$overflow != 0} {
    error "global route ends with overflow $overflow"
}
foreach inst $clock_cells {
    $inst setPlacementStatus PLACED
}
global_connect

# reports
foreach command {
    report_design_area
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_clock_skew -setup -scenes slow}
    {report_clock_skew -hold -scenes fast}
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded}
    {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded}
} {
    tee -append -file $report $command
}

# antennas
# the kit has no antenna rules, so this only confirms that there is nothing to repair
tee -append -file $report "check_antennas -report_file $build/reports/grt_antennas.rpt"

write_guides $build/grt.guide
write_db $build/grt.odb
