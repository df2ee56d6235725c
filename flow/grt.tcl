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

# global route
# M8 and M9 carry the power grid only. Each congestion iteration took about three minutes with over 10,000
# overflows, so the route stops after eight and the overflow left is reported
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
tee -append -file $report "global_route -congestion_iterations 8 -allow_congestion -congestion_report_file $build/reports/grt_congestion.rpt -verbose"
estimate_parasitics -global_routing
report_slack "after global route"

# repair on global-route parasitics
set_dont_use $dont_use
repair_design -max_utilization [expr {int($max_utilization * 100)}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_utilization [expr {int($max_utilization * 100)}]
repair_timing -hold -hold_margin 3 -max_utilization [expr {int($max_utilization * 100)}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt
global_connect

# reports
estimate_parasitics -global_routing
report_slack "after repair"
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
# after the timing reports: estimate_parasitics -global_routing stopped with EST-0005 when it followed them
tee -append -file $report {repair_antennas -iterations 5}
tee -append -file $report "check_antennas -report_file $build/reports/grt_antennas.rpt"

write_guides $build/grt.guide
write_db $build/grt.odb
