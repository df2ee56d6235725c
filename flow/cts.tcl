source $::env(FLOW_SETUP)
set_thread_count $threads
read_db $build/spares.odb

source flow/corners.tcl
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# parasitics and layers
# the platform's clock wire is 51 ohm/um, the M5 the tree mostly runs on has 19
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

set report $build/reports/cts.rpt
file delete $report

# sram clock pins
# taken off the net while the tree is built, so that the builder doesn't give the macros a tree of their own
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins $term [[$term getNet] getName]
            $term disconnect
        }
    }
}
note "[expr {[llength $sram_clock_pins] / 2}] macro clock pins taken off the tree"

# spare flop clock pins
# taken off the net too, so that the builder builds its trees over the design's own registers alone. Each cluster's
# two flops get a buffer of their own below, hung on the tree like a gate against the register mean. With the 124
# spare flops as the builder's sinks, the isolated ones came up to 62 ps after the mean (runs/clock-skew.rst)
set spare_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set term [$inst findITerm CLK]
        lappend spare_clock_pins $term
        $term disconnect
    }
}
note "[llength $spare_clock_pins] spare flop clock pins taken off the tree"

# clock gate clones
# a gate hung on the tree as one sink ended up to 100 ps off the ungated registers, wherever its subtree was tapped,
# so each gate is cloned for every cluster of its registers and the clones are leaves of the tree like its buffers
# a cluster is first cut where its registers leave a gap, so that no clone drives registers on both sides of the
# macro row or of a macro; the rest is halved along its longer side
set block [ord::get_db_block]
set gate_fanout 24
set cluster_gap [ord::microns_to_dbu 8.0]
proc cluster_registers {registers limit} {
    set best_gap 0
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $registers]
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $best_gap} {
                set best_gap $gap
                set best_split [list $axis $index]
            }
        }
    }
    if {$best_gap > $::cluster_gap} {
        lassign $best_split axis index
    } elseif {[llength $registers] <= $limit} {
        return [list $registers]
    } else {
        set xs [lsort -integer [lmap entry $registers {lindex $entry 1}]]
        set ys [lsort -integer [lmap entry $registers {lindex $entry 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set index [expr {[llength $registers] / 2}]
    }
    set sorted [lsort -integer -index $axis $registers]
    return [concat [cluster_registers [lrange $sorted 0 [expr {$index - 1}]] $limit] \
        [cluster_registers [lrange $sorted $index end] $limit]]
}
set clones 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set registers {}
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK" || [$term getInst] ne $gate} {
            if {[$term getInst] eq $gate} continue
            lassign [$term getAvgXY] found x y
            lappend registers [list $term $x $y]
        }
    }
    set groups [cluster_registers $registers $gate_fanout]
    if {[llength $groups] < 2} continue

    # the first group stays on the gate, each other gets a clone with the same inputs
    set inputs {}
    foreach term [$gate getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend inputs [[$term getMTerm] getName] [$term getNet]
        }
    }
    set index 0
    foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign $entry term x y
            incr sum_x $x
            incr sum_y $y
        }
        set center_x [expr {$sum_x / [llength $group]}]
        set center_y [expr {$sum_y / [llength $group]}]
        if {$index == 0} {
            $gate setLocation $center_x $center_y
            incr index
            continue
        }
        set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
        foreach {pin net} $inputs {
            [$clone findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach entry $group {
            set term [lindex $entry 0]
            $term disconnect
            $term connect $net
        }
        $clone setLocation $center_x $center_y
        $clone setPlacementStatus PLACED
        incr index
        incr clones
    }
}
detailed_placement
note "$clones clock gate clones for clusters of at most $gate_fanout registers"

# the clones share their gate's enable and test-enable nets, which need buffering
estimate_parasitics -placement
repair_design -max_utilization [expr {int($max_utilization * 100)}]
detailed_placement

# clock tree
# no dummy loads: with two corners loaded the builder finds no master for them (CTS-0118)
# no non-default rule on the root nets, which has stopped repair after the tree with ODB-0445
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# registers on branch nets
# the builder can leave a register on a branch net that otherwise drives tree buffers. On the urgent drain mend's
# layout it hung u_bank3/rsp_beat[1] on clknet_6_8_0_clk_regs, 43.6 um from the net's buffer, and sign-off found
# 98.1 ps of slew at that clock pin at TT against 60 (runs/clock-slew.rst). Such a register moves to the nearest
# leaf net of its own clock and gate
proc tree_source {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return [list [$net getName] ""] }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [list "" [$inst getName]] }
        if {[$inst findITerm A] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} { return [list "" ""] }
        set net [[$inst findITerm A] getNet]
    }
}
proc clock_loads {net} {
    set registers {}
    set buffers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            incr buffers
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend registers $term
        }
    }
    return [list $registers $buffers]
}
set leaf_nets {}
set branch_registers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![regexp {^clknet_} [$net getName]]} continue
    lassign [clock_loads $net] registers buffers
    if {![llength $registers]} continue
    if {$buffers == 0} {
        lappend leaf_nets $net
    } else {
        lappend branch_registers {*}$registers
    }
}
set moved {}
foreach term $branch_registers {
    set source [tree_source [$term getNet]]
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net $leaf_nets {
        if {[tree_source $net] ne $source} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            lassign [$other getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no leaf net of the clock of [[$term getInst] getName] on branch net [[$term getNet] getName]"
    }
    lappend moved [format "%s (%s to %s, %.1f um)" [[$term getInst] getName] [[$term getNet] getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    $term disconnect
    $term connect $best
}
note "[llength $moved] registers moved from branch nets to leaf nets: $moved"

# trunk into the north band
# the builder roots both trees at the sinks' centre, in the macro row, and its first split then runs across the
# middle macro, where M6 is full: routed, that net took 247 um for pins 71 um apart and 136 ps at FF. The root
# chain and the first split are moved north of the macro row at the same x, where the wires run straight
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set trunk_y [expr {$macro_top + [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]}]
set trunk {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {![regexp {^(delaybuf_\d+_clk|clkbuf_regs_0_clk|clkbuf_[01]_.*clk(_regs)?)$} $name]} continue
        lappend trunk $inst
        lappend pending [[$inst findITerm Y] getNet]
    }
}
foreach inst $trunk {
    lassign [$inst getLocation] x y
    if {$y < $trunk_y} {
        $inst setLocation $x $trunk_y
    }
}
note "[llength $trunk] trunk buffers at or above y [ord::dbu_to_microns $trunk_y]: [lmap inst $trunk {$inst getName}]"
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hang the gates and macros on the tree
# the builder gives every clock gate a subtree of its own and balances them coarsely (registers behind some gates
# came 80 ps early, others 120 ps late), so each gate is moved to a nearby tree net whose arrival plus its own
# subtree's delay comes nearest the ungated registers' mean
# each macro is timed 30 ps ahead of that mean, which covers most of its input hold without delay buffers
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}
proc gate_of {net} {
    global gate_cache
    if {[info exists gate_cache($net)]} { return $gate_cache($net) }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set gate ""
    } else {
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gate $inst
        } elseif {[$inst findITerm A] ne "NULL"} {
            set gate [gate_of [[$inst findITerm A] getNet]]
        } else {
            set gate ""
        }
    }
    set gate_cache($net) $gate
    return $gate
}
proc sta_pin {term} {
    foreach pin [get_pins -of_objects [get_nets [[$term getNet] getName]]] {
        if {[sta::sta_to_db_pin $pin] eq $term} { return $pin }
    }
    error "no timing pin for [[$term getInst] getName]/[[$term getMTerm] getName]"
}
proc arrival_at {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk $corner]} { return "" }
    return [sta::time_sta_ui [dict get $times clk $corner]]
}
proc arrival {pin} {
    return [arrival_at $pin slow]
}

set block [ord::get_db_block]
proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set register_times {}
set register_times_fast {}
set leaf_times {}
set leaf_times_fast {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend register_times $gate [sta::time_sta_ui [dict get $corners slow]]
    dict lappend register_times_fast $gate [sta::time_sta_ui [dict get $corners fast]]
    set leaf [driver_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq "" && $leaf ne ""} {
        dict lappend leaf_times [[$leaf getInst] getName] [sta::time_sta_ui [dict get $corners slow]]
        dict lappend leaf_times_fast [[$leaf getInst] getName] [sta::time_sta_ui [dict get $corners fast]]
    }
}
set mean [average [dict get $register_times ""]]
set mean_fast [average [dict get $register_times_fast ""]]
note [format "ungated register mean latency at slow %.1f ps, at fast %.1f ps" $mean $mean_fast]

# the trunk takes no sink, since a far sink hung there drags its wire back into the macro row
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || $inst in $trunk} continue
    set net [[$inst findITerm Y] getNet]
    if {[gate_of $net] ne ""} continue
    set pin [sta_pin [$inst findITerm Y]]
    set time [arrival $pin]
    if {$time eq ""} continue
    dict set taps [$net getName] [list $net $time {*}[$inst getLocation] [arrival_at $pin fast]]
}

# sinks: the term hung on a tap, the pin that is timed, the delay from tap to pin and from pin to registers,
# and the pin's target offset from the mean
set sinks {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $register_times $inst]} continue
    set term [$inst findITerm CLK]
    if {[gate_of [$term getNet]] ne ""} continue
    set pin [sta_pin $term]
    set subtree [expr {[average [dict get $register_times $inst]] - [arrival $pin]}]
    set subtree_fast [expr {[average [dict get $register_times_fast $inst]] - [arrival_at $pin fast]}]
    dict set sinks [$inst getName] [list $term $pin 0.0 $subtree 0.0 0.0 $subtree_fast 0.0]
}

# each macro gets a buffer of its own, since its 25 fF pin slowed a whole branch where it was hung on the tree
# a clock buffer of its own at a clock pin, on a new clock net that the pin joins; returns the buffer and the net
proc own_clock_buffer {master buffer_name net_name term} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $term connect $net
    return [list $buffer $net]
}
set sram_nets {}
foreach {term net_name} $sram_clock_pins {
    set inst [$term getInst]
    if {![dict exists $sram_nets $inst]} {
        set index [dict size $sram_nets]
        lassign [own_clock_buffer BUFx4f_ASAP7_75t_L sram_clkbuf_$index sram_clknet_$index $term] buffer net
        dict set sram_nets $inst $net
        dict set sinks [$inst getName] [list [$buffer findITerm A] [sta_pin $term] 20.0 0.0 -30.0 12.0 0.0 -20.0]
    } else {
        $term connect [dict get $sram_nets $inst]
    }
}

# each spare cluster's two flops get a buffer of their own, hung like a gate against the register mean, so that the
# spare flops are sinks of the tree within its spread and a metal-only fix needs no clock wire
set spare_nets {}
foreach term $spare_clock_pins {
    if {![regexp {^(spare_[a-z][0-9]+)_} [[$term getInst] getName] -> cluster]} {
        error "spare flop [[$term getInst] getName] has no cluster name"
    }
    if {![dict exists $spare_nets $cluster]} {
        lassign [own_clock_buffer BUFx2_ASAP7_75t_L ${cluster}_clkbuf ${cluster}_clknet $term] buffer net
        dict set spare_nets $cluster $net
        dict set sinks ${cluster}_clkbuf [list [$buffer findITerm A] [sta_pin $term] 15.0 0.0 0.0 9.0 0.0 0.0]
    } else {
        $term connect [dict get $spare_nets $cluster]
    }
}
note "[dict size $spare_nets] spare flop buffers to hang"

# leaves across the macro row
# the builder hung some north-band leaves on a buffer in the south band, so their clock crossed the macro row twice:
# routed, those 60 registers came 50 ps after the mean. A leaf 60 um or more north of its parent is hung again like
# a gate, on a tap near it. Taking every leaf with any buffer that far south above it (255 leaves) spread the
# ungated registers from -47 to +60 ps (runs/clock-skew.rst)
set crossing_drop [ord::microns_to_dbu 60.0]
set crossing 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![dict exists $leaf_times [$inst getName]]} continue
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq ""} continue
    lassign [$inst getLocation] x leaf_y
    lassign [[$driver getInst] getLocation] x parent_y
    if {$leaf_y - $parent_y < $crossing_drop} continue
    set term [$inst findITerm A]
    set pin [sta_pin $term]
    set subtree [expr {[average [dict get $leaf_times [$inst getName]]] - [arrival $pin]}]
    set subtree_fast [expr {[average [dict get $leaf_times_fast [$inst getName]]] - [arrival_at $pin fast]}]
    dict set sinks [$inst getName] [list $term $pin 0.0 $subtree 0.0 0.0 $subtree_fast 0.0]
    dict unset taps [[[$inst findITerm Y] getNet] getName]
    incr crossing
}
note "$crossing leaves 60 um or more north of their parent to hang again"
note "[dict size $sinks] clock gates, leaves and macros to hang on [dict size $taps] tree nets"

# a far tap drags a long wire onto its net and delays every register below it, so each um beyond the reach costs
# as much as a ps of error. With three sinks a tap the early taps ran out, and gates that needed them spread
# -65 to +67 ps; six gave -54 to +47. With the spare cells' placement the builder put a third delay buffer on the
# root chain, and at six sinks a tap the request port's gates ran out of early taps and came up to 104 ps late
# (145.7 ps of spread at this stage); twelve gave 87.6 ps, and a reach of 40 um as well 97.8 (runs/clock-skew.rst)
set tap_reach 25
set tap_sinks 12
# a tap is judged at both corners: the tree's branches differ in their mix of wire and cell delay, and a gate
# matched at the slow corner alone came 100 ps off its neighbours at the fast one
proc hang {name required} {
    global sinks taps used required_fast
    lassign [dict get $sinks $name] term
    lassign [$term getAvgXY] found x y
    set best ""
    set best_cost 1e30
    dict for {net_name tap} $taps {
        if {[dict exists $used $net_name] && [llength [dict get $used $net_name]] >= $::tap_sinks
                && $name ni [dict get $used $net_name]} continue
        lassign $tap net time tap_x tap_y time_fast
        set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
        set error [expr {abs($time - $required) + abs($time_fast - [dict get $required_fast $name])}]
        set cost [expr {$error + max(0.0, $distance - $::tap_reach)}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {[$term getNet] ne "NULL"} {
        set old [[$term getNet] getName]
        if {[dict exists $used $old]} {
            set names [dict get $used $old]
            dict set used $old [lsearch -all -inline -not -exact $names $name]
        }
        $term disconnect
    }
    $term connect $best
    dict lappend used [$best getName] $name
}

set used {}
set required {}
set required_fast {}
dict for {name sink} $sinks {
    lassign $sink term pin before after offset before_fast after_fast offset_fast
    dict set required $name [expr {$mean + $offset - $after - $before}]
    dict set required_fast $name [expr {$mean_fast + $offset_fast - $after_fast - $before_fast}]
    hang $name [dict get $required $name]
}
detailed_placement
estimate_parasitics -placement

# two corrections for the load and wire that each sink adds to its net
proc sink_errors {{corner slow}} {
    global sinks mean mean_fast
    sta::worst_slack_cmd max
    set errors {}
    dict for {name sink} $sinks {
        lassign $sink term pin before after offset before_fast after_fast offset_fast
        if {$corner eq "slow"} {
            dict set errors $name [expr {[arrival $pin] + $after - $mean - $offset}]
        } else {
            dict set errors $name [expr {[arrival_at $pin fast] + $after_fast - $mean_fast - $offset_fast}]
        }
    }
    return $errors
}
foreach round {1 2} {
    set errors_fast [sink_errors fast]
    dict for {name error} [sink_errors] {
        set error_fast [dict get $errors_fast $name]
        if {abs($error) > 8 || abs($error_fast) > 8} {
            dict set required $name [expr {[dict get $required $name] - $error}]
            dict set required_fast $name [expr {[dict get $required_fast $name] - $error_fast}]
            hang $name [dict get $required $name]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# delay for sinks still early
# a gate with a short subtree can come early even on the latest tap in reach, so a chain of buffers goes ahead of it
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 14.0
set delayed 0
dict for {name error} [sink_errors] {
    if {$error > -$delay_step} continue
    lassign [dict get $sinks $name] term
    set net [$term getNet]
    lassign [$term getAvgXY] found x y
    for {set index 0} {$index < round(-$error / $delay_step)} {incr index} {
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$delayed]
        set delayed_net [odb::dbNet_create $block clkdelay_net_$delayed]
        $delayed_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $delayed_net
        incr delayed
    }
    $term disconnect
    $term connect $net
}
note "$delayed delay buffers ahead of early gates and macros"
detailed_placement
estimate_parasitics -placement

# port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# clock tree reports
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    note [format "register mean latency at %s %.1f ps" $corner $mean]
    set groups {}
    dict for {pin corners} $latencies {
        set gate [gate_of [[sta::sta_to_db_pin $pin] getNet]]
        dict lappend groups [expr {$gate eq "" ? "ungated" : [$gate getName]}] [sta::time_sta_ui [dict get $corners $corner]]
    }
    dict for {group times} $groups {
        set times [lsort -real $times]
        note [format "  %-48s %5d registers %7.1f to %7.1f ps from the mean" $group [llength $times] \
            [expr {[lindex $times 0] - $mean}] [expr {[lindex $times end] - $mean}]]
    }
    foreach {term net_name} $sram_clock_pins {
        set pin [sta_pin $term]
        note [format "  %-48s %-28s %7.1f ps from the mean" [sta::get_full_name $pin] [[$term getNet] getName] \
            [expr {[arrival_at $pin $corner] - $mean}]]
    }
}
foreach command {
    {report_clock_skew -setup -scenes slow}
    {report_clock_skew -hold -scenes fast}
    {report_clock_latency -scenes slow}
    {report_clock_latency -scenes fast}
} {
    tee -append -file $report $command
}
report_slack "before repair"

# spare flops
# sinks of the tree like the design's registers, and from here on dont_touch like the other spare cells, so that no
# repair or ECO sizes or moves them (a dont_touch flop stops the tree builder, ODB-0370, so it is set only now)
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
note "$spare_flops spare flops on the tree, dont_touch"

# repair
# the setup margin covers the extracted wires' loss against this estimate, so that the routed database needs little
repair_design -max_utilization [expr {int($max_utilization * 100)}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {int($max_utilization * 100)}]
report_slack "after setup repair"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40 -max_utilization [expr {int($max_utilization * 100)}]
report_slack "after hold repair"

# detailed placement
# no optimize_mirroring: it takes nets of equal length in the order of their addresses in memory, so two builds of
# one database flipped different cells, and every later stage differed (runs/builds.rst)
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_slack "after legalization"
foreach command {
    report_design_area
    report_cell_usage
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded}
    {report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded}
} {
    tee -append -file $report $command
}

write_db $build/cts.odb
