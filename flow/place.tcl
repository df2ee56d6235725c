source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/gpl.odb
foreach lib [concat $slow_libs $slvt_libs $macro_libs] {
    read_liberty $lib
}

# constraints
read_sdc $::env(FUNC_SDC)

# scan enable
# freed here so that repair buffers its net and later hold repair sees the shift paths
unset_case_analysis [get_ports scan_en]

# parasitics and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

# output drivers at their pins
# synthesis ends each registered output in the flop's QN inverter, and global placement leaves that inverter beside
# its flop: fl_data[89] was driven by an INVx1 52 um from its pin and ended at 313.7 ps. A lone inverter or buffer
# on an output is moved onto its pin, and any other driver gets a BUFx4 there, so that the long wire is on an
# inner net that repair_design buffers
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set terms [$net getITerms]
    set inst [[lindex $terms 0] getInst]
    if {[llength $terms] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr moved
    } else {
        incr inserted
        set inst [odb::dbInst_create $block $pin_buffer pin_buffer$inserted]
        set inner [odb::dbNet_create $block pin_buffer_net$inserted]
        foreach term $terms {
            $term disconnect
            $term connect $inner
        }
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    lassign [$bterm getFirstPinLocation] found x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "$moved output drivers moved to their pins, $inserted pin buffers inserted"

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
# optimize_mirroring orders equal nets by their address in memory (runs/builds.rst), but this stage's database
# repeated in every build so far, and without it the tree builder put another delay buffer on the root chain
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
