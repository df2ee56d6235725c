source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/pdn.odb
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# constraints
with_output_to_variable sdc_log {
    read_sdc $::env(FUNC_SDC)
}
puts $sdc_log
if {[regexp {STA-\d+\] .* not found} $sdc_log]} {
    error "a constraint in $::env(FUNC_SDC) matches nothing"
}
with_output_to_variable setup_log {
    check_setup -verbose -unconstrained_endpoints
}
puts $setup_log
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
    error "$count unconstrained endpoints"
}

# scan enable
# freed here so that repair buffers its net and later hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]

# parasitics and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# global placement
# place once without the pins to find where each bus lands, then order the pins along their edge and place again
global_placement -skip_io -density $place_density

# scan chains
source flow/scan.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
foreach group $pin_sides {
    lassign $group pattern edge from to
    if {$edge in {top bottom}} {
        set start [expr {$core_left + $from * $core_width}]
        set end [expr {$core_left + $to * $core_width}]
    } else {
        set start [expr {$core_bottom + $from}]
        set end [expr {$core_bottom + $to}]
    }
    set_io_pin_constraint -pin_names [get_ports $pattern] -region [format "%s:%.3f-%.3f" $edge $start $end]
}
place_pins -hor_layers $pin_layers_pass -ver_layers $pin_layer_vertical
source flow/pins.tcl
spread_pins $pin_sides $pin_layer_vertical

# channel blockages
# the first trial's global route overflowed M6 across the macro row, where crossbar and port logic had filled the bank
# channels; a partial blockage keeps most of each channel for its bank
set block [ord::get_db_block]
set spans {}
set row_low 1e9
set row_high 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set row_low [expr {min($row_low, [ord::dbu_to_microns [$box yMin]])}]
    set row_high [expr {max($row_high, [ord::dbu_to_microns [$box yMax]])}]
}
set edge $core_left
set channels 0
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {$low - $edge > 2 * $macro_halo + 1.0} {
        create_blockage -region [list [expr {$edge + $macro_halo}] $row_low [expr {$low - $macro_halo}] $row_high] \
            -max_density [expr {int($channel_density * 100)}]
        incr channels
    }
    set edge [expr {max($edge, $high)}]
}
puts "partial blockages at [expr {int($channel_density * 100)}]% on $channels channels"

global_placement -timing_driven -density $place_density

# the detailed placer takes a partial blockage for a full one, so the blockages end with global placement
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# repair
estimate_parasitics -placement
repair_design -max_utilization [expr {int($max_utilization * 100)}]
repair_tie_fanout -separation 5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 5 [lindex $tie_high 0]/[lindex $tie_high 1]

# setup repair on the legalized placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 50 -max_utilization [expr {int($max_utilization * 100)}]

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}

# reports
estimate_parasitics -placement
set report $build/reports/place.rpt
file delete $report
foreach command {
    report_tns
    report_wns
    {report_worst_slack -max}
    report_design_area
    report_cell_usage
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded}
} {
    tee -append -file $report $command
}

write_db $build/place.odb
write_def $build/place.def
