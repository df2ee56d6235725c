# detailed route of the routing ECO, its design-rule pass, the slew splits and the hold ECO, on the database that
# flow/eco_route.tcl or flow/eco_slew.tcl wrote for the stage named by ECO_TARGET (eco_route, eco_fix, eco_slew or
# eco_hold)
# the router can stop with DRT-1231 on a pin whose net kept its wire, outside the reach that flow/eco_route.tcl
# clears around each changed cell. This stage then names the pin's cell in $build/${target}_retry.txt and exits with
# status 3, and the make rule runs it again from the same database with the signal wires of that cell and of its
# neighbours removed too. On its last attempt (ECO_LAST_ATTEMPT=1) it removes every signal wire and routes the
# block from its guides, keeping the clock nets' wires
source $::env(FLOW_SETUP)
set_thread_count $threads
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco_route"}]
read_db $build/${target}_grt.odb
set block [ord::get_db_block]
source flow/corners.tcl
source flow/eco_neighbours.tcl
set report $build/reports/$target.rpt

set retry_file $build/${target}_retry.txt
set named {}
if {[file exists $retry_file]} {
    set channel [open $retry_file r]
    set named [split [string trim [read $channel]] "\n"]
    close $channel
}
if {[info exists ::env(ECO_LAST_ATTEMPT)] && $::env(ECO_LAST_ATTEMPT)} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    note "last attempt: the wires of all $cleared signal nets removed"
} elseif {[llength $named]} {
    set insts {}
    foreach name $named {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 21 "$retry_file names $name, which is no cell of the block"
        }
        lappend insts $inst
    }
    set neighbours [eco_neighbours $block $insts 3.0]
    set cleared [eco_clear_nets $neighbours]
    note "[llength $named] cells named by the router: the wires of [llength $cleared] nets of [dict size $neighbours] cells removed"
}

# the router's own lines are kept, so that a pin without access can be named
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $build/reports/${target}_drc.rpt -droute_end_iter 8 -verbose 1
} message]
set text [utl::teeStringEnd]
if {$failed} {
    if {$message eq "DRT-1231" && [regexp {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> pin_inst]} {
        # the router prints the database's name, brackets escaped as they are stored
        if {$pin_inst in $named} {
            utl::error FLW 22 "the router named $pin_inst again after its nets were routed again"
        }
        set channel [open $retry_file a]
        puts $channel $pin_inst
        close $channel
        note "DRT-1231 at $pin_inst: named for the next attempt"
        exit 3
    }
    error $message
}

# routing checks
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
note "unrouted_nets $unrouted"
if {$unrouted} {
    error "$unrouted nets have no wire"
}
write_db $build/$target.odb

# timing on the new wires, after the database is written
# the extraction drops the router's patches from this session's database, which is not written again
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$target.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/$target.spef
}
# the SDC after the parasitics, as in flow/eco_session.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
report_slack "routed again, extracted"
foreach command {
    report_design_area
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded}
    {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded}
} {
    tee -append -file $report $command
}
