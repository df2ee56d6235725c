source $::env(FLOW_SETUP)
set_thread_count $threads
# clock cells of late port registers swapped to SLVT
# sign-off holds every register on a port path within 5% of the period of the mean clock arrival of its clock at
# every corner, since the port budgets count from that mean. On the layout of the ring-reset and drain-guard mends
# one eighth of the register tree (below clkbuf_3_3_0_clk_regs) came out of the reroute stage up to 76.3 ps late at
# SS against the bar of 58.8 ps, 183 of 1,868 port registers over it (runs/ring-drain-defects.rst). An LVT clock
# cell and its SLVT twin have the same outline and pins, so the swap needs no new wire. Each round swaps, for every
# port register still later than the aim, the lowest LVT cell on its clock path, so the leaf buffers go first and a
# shared buffer higher up only where its leaves were not enough. Setup is left to the threshold swaps that follow;
# the stage fails if hold is missed or a port register ends earlier than the bar
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "eco_trim"}]
set target [expr {[info exists ::env(ECO_TARGET)] ? $::env(ECO_TARGET) : "eco_clock"}]
set extract 1
source flow/eco_session.tcl
report_slack "routed, extracted"

# sign-off's bar and the stage's aim below it, at the slow corner, where the spread is widest
set clock [get_clocks clk]
set period [get_property $clock period]
set bar [expr {0.05 * $period}]
# the aim keeps 5 ps below the bar at the slow corner, where the spread is widest: on that layout the typical and
# fast corners' port registers reached 67.4 and 63.2 ps against 76.3 at SS. Each shared buffer higher up costs
# setup on the input paths into its whole subtree, since their budgets count from the mean: with an aim of 8 ps
# below the bar the fourth round swapped clkbuf_3_3_0_clk_regs, and setup at SS fell from +3.91 to -26.72 ps
set clock_port_margin 5.0
set aim [expr {$bar - $clock_port_margin}]

# registers on port paths: reached from an input through logic at a D or SI pin, or reaching an output through
# logic from a Q or QN pin. The clocks, the resets (asynchronous, into the reset synchronizers) and the inputs that
# the SDC holds by case analysis start no port path. Sign-off times the path from scan_in to a chain's first flop in
# the functional mode too and counts that flop as a port register: on the header priority mend's layout the head of
# chain 3 came out 73.5 ps after the mean at SS, outside the stage's register list (runs/header-priority.rst)
set quiet_inputs {clk ring_clk rst_n ring_rst_n scan_en test_mode}
proc is_storage {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]}]
}
set port_registers {}
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $quiet_inputs || [$bterm getNet] eq "NULL"} continue
    lappend front [list [$bterm getNet] [$bterm getIoType]]
}
set seen {}
while {[llength $front]} {
    set next {}
    foreach pair $front {
        lassign $pair net direction
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$direction eq "INPUT"} {
                if {[$term isOutputSignal]} continue
                if {[is_storage $inst]} {
                    if {$pin in {D SI} && [[$inst getMaster] isSequential]} {
                        dict set port_registers [$inst getName] 1
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [list [$out getNet] INPUT]
                    }
                }
            } else {
                if {![$term isOutputSignal]} continue
                if {[is_storage $inst]} {
                    if {$pin in {Q QN} && [[$inst getMaster] isSequential]} {
                        dict set port_registers [$inst getName] 1
                    }
                    continue
                }
                foreach in [$inst getITerms] {
                    if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] eq "SIGNAL"} {
                        lappend next [list [$in getNet] OUTPUT]
                    }
                }
            }
        }
    }
    set front $next
}
note "[dict size $port_registers] registers on port paths"

# the clock cells from a register's clock pin up to the clock port, lowest first
proc clock_path {inst} {
    set cells {}
    set term [$inst findITerm CLK]
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set driver NULL
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        lappend cells $cell
        set term NULL
        foreach name {A CLK} {
            if {[$cell findITerm $name] ne "NULL"} {
                set term [$cell findITerm $name]
                break
            }
        }
    }
    return $cells
}

# clock arrivals at the slow corner, as sign-off and scripts/check_clock.tcl read them
proc arrivals {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        if {![dict exists $corners slow]} {
            error "no slow-corner clock arrival at [sta::get_full_name $pin]"
        }
        dict set times [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]
    }
    return $times
}
proc port_spread {title} {
    set times [arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set late {}
    set latest -1e9
    set earliest 1e9
    set timed 0
    dict for {name -} $::port_registers {
        set pin [string map {\\ {}} $name]/CLK
        if {![dict exists $times $pin]} continue
        incr timed
        set offset [expr {[dict get $times $pin] - $mean}]
        if {$offset > $::aim} {
            lappend late $name
        }
        set latest [expr {max($latest, $offset)}]
        set earliest [expr {min($earliest, $offset)}]
    }
    # a register on a port path without an arrival is one that the clock does not reach (none on this block); a
    # name that no longer matches would leave every register out and the stage with nothing to do
    if {$timed < 0.9 * [dict size $::port_registers]} {
        error "only $timed of [dict size $::port_registers] port registers have a clock arrival of clk"
    }
    note [format "%s: mean %.1f ps, port registers %+.1f to %+.1f ps from it, %d later than %.1f ps (bar %.1f ps)" \
        $title $mean $earliest $latest [llength $late] $::aim $::bar]
    return [list $late $earliest $latest]
}

set db [ord::get_db]
set swapped {}

# the lowest LVT cell on a register's clock path that has an SLVT twin
proc lowest_lvt {inst} {
    foreach cell [clock_path $inst] {
        set master [[$cell getMaster] getName]
        if {![regexp {_L$} $master]} continue
        set twin [$::db findMaster [regsub {_L$} $master _SL]]
        if {$twin ne "NULL"} {
            return [list $cell $twin]
        }
    }
    return {}
}
proc worst_hold {} {
    return [expr {min([sta::worst_slack -scene slow -min], [sta::worst_slack -scene fast -min])}]
}

# hold repair by the capture clock
# a swap that makes a launching register's clock earlier can take hold on its paths below the margin. Each round
# swaps, for every register that captures below the margin, the lowest LVT cell on its clock path, so the capture
# clock comes earlier too; on the header priority mend's layout one leaf of a gated clock took the worst path from
# +1.4 to +6.0 ps at SS
set clock_hold_margin 5.0
proc repair_capture {} {
    for {set round 1} {$round <= 4 && [worst_hold] < $::hold_floor} {incr round} {
        set picked {}
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100 \
                              -endpoint_path_count 1 -slack_max $::hold_floor] {
                set pin [get_full_name [get_property $path endpoint]]
                set inst [$::block findInst [regsub -all {([][])} [file dirname $pin] {\\\1}]]
                if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} continue
                set pair [lowest_lvt $inst]
                if {[llength $pair]} {
                    dict set picked [[lindex $pair 0] getName] [lindex $pair 1]
                }
            }
        }
        if {![dict size $picked]} break
        dict for {name twin} $picked {
            [$::block findInst $name] swapMaster $twin
            lappend ::swapped $name
        }
        note [format "hold round %d: %d capture clock cells swapped, worst hold %.2f ps" $round [dict size $picked] [worst_hold]]
    }
}

# port registers later than the aim
# a round that leaves hold below the margin even after the capture repair is undone, and the stage then stops and
# judges the port registers against the bar instead of the aim. A database that comes in below the margin is held
# to its own hold instead
set hold_floor [expr {min($clock_hold_margin, [worst_hold])}]
lassign [port_spread "before"] late earliest latest
for {set round 1} {$round <= 8 && [llength $late]} {incr round} {
    set picked {}
    foreach name $late {
        set pair [lowest_lvt [$block findInst $name]]
        if {[llength $pair]} {
            dict set picked [[lindex $pair 0] getName] [lindex $pair 1]
        }
    }
    if {![dict size $picked]} break
    set before_round $swapped
    set masters {}
    dict for {name twin} $picked {
        set inst [$block findInst $name]
        dict set masters $name [$inst getMaster]
        $inst swapMaster $twin
        lappend swapped $name
    }
    set kept [list $late $earliest $latest]
    lassign [port_spread "round $round, [dict size $picked] clock cells swapped"] late earliest latest
    if {[worst_hold] < $hold_floor} {
        repair_capture
    }
    if {[worst_hold] < $hold_floor} {
        foreach name [lrange $swapped [llength $before_round] end] {
            set inst [$block findInst $name]
            if {[dict exists $masters $name]} {
                $inst swapMaster [dict get $masters $name]
            } else {
                $inst swapMaster [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
            }
        }
        set swapped $before_round
        lassign $kept late earliest latest
        note [format "round %d undone: hold below %.2f ps, %.2f ps once undone" $round $hold_floor [worst_hold]]
        break
    }
}
if {$latest > $bar} {
    error [format "a port register is still %.1f ps after the mean, over the bar of %.1f ps" $latest $bar]
}
if {[llength $late]} {
    note [format "%d port registers stay later than the aim of %.1f ps, the latest %.1f ps, under the bar of %.1f ps" \
        [llength $late] $aim $latest $bar]
}
if {$earliest < -$bar} {
    error [format "a port register is %.1f ps before the mean, over the bar of %.1f ps" [expr {-$earliest}] $bar]
}
report_slack "after the clock cell swaps"
foreach corner {slow fast} {
    if {[sta::worst_slack -scene $corner -min] < 0} {
        error "hold missed at the $corner corner after the clock cell swaps"
    }
}
note "[llength $swapped] clock cells swapped from LVT to SLVT: $swapped"
foreach command {
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format end}
    {report_checks -path_delay min -scenes fast -group_path_count 3 -format end}
} {
    tee -append -file $report $command
}

# the swaps go onto a fresh copy of the routed database, since the extraction dropped the router's patches from
# this one (as in flow/eco.tcl)
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$source.odb
set routed_block [[$routed getChip] getBlock]
foreach name $swapped {
    [$routed_block findInst $name] swapMaster [$routed findMaster [[[$block findInst $name] getMaster] getName]]
}
odb::write_db $routed $build/$target.odb
