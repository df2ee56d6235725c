set block [ord::get_db_block]

source flow/clock_source.tcl

# scan flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        clk {lappend core_flops [list $inst $x $y]}
        ring_clk {lappend ring_flops [list $inst $x $y]}
        default {error "scan flop [$inst getName] has no clock from clk or ring_clk"}
    }
}

# location sweep
# cut the flops into bands by y of equal count, then snake each band in strips of about strip_height
set strip_height [ord::microns_to_dbu 10.0]
proc sweep {flops bands strip_height} {
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    set chains {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $flops $first $last]
        set bottom [lindex $members 0 2]
        set strips [dict create]
        foreach flop $members {
            dict lappend strips [expr {([lindex $flop 2] - $bottom) / $strip_height}] $flop
        }
        set order {}
        set reverse 0
        foreach strip [lsort -integer [dict keys $strips]] {
            set row [lsort -integer -index 1 [dict get $strips $strip]]
            if {$reverse} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set reverse [expr {!$reverse}]
        }
        lappend chains $order
    }
    return $chains
}
set chains [sweep $core_flops 8 $strip_height]
lappend chains {*}[sweep $ring_flops 1 $strip_height]

# chain ends
# scan_in and scan_out meet ungated flops where there are any, because OpenSTA passes no edge through a clock gate whose SE is held high
# a first synchronizer stage never drives scan_out, so it is moved inward
proc gated {flop} {
    return [expr {![llength [[[$flop findITerm CLK] getNet] getBTerms]]}]
}
set ordered {}
foreach chain $chains {
    set flops {}
    foreach flop $chain {
        lappend flops [lindex $flop 0]
    }
    set last -1
    set fallback -1
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {[string match */sync_stage1* [$flop getName]]} continue
        if {$fallback < 0} {
            set fallback $index
        }
        if {![gated $flop]} {
            set last $index
            break
        }
    }
    if {$last < 0} {
        set last $fallback
    }
    if {$last < 0} {
        error "a chain holds only first synchronizer stages"
    }
    set flop [lindex $flops $last]
    set flops [concat [lreplace $flops $last $last] [list $flop]]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        if {![gated [lindex $flops $index]]} {
            set flop [lindex $flops $index]
            set flops [concat [list $flop] [lreplace $flops $index $index]]
            break
        }
    }
    lappend ordered $flops
}

# free scan_out from the tie cells
foreach chain_index {0 1 2 3 4 5 6 7 8} {
    set port [$block findBTerm "scan_out\[$chain_index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[$old getName] eq [$port getName]} {
            $old rename "scan_out_tie_$chain_index"
        }
        set loads 0
        set drivers {}
        foreach term [$old getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers [$term getInst]
            } else {
                incr loads
            }
        }
        if {!$loads && ![llength [$old getBTerms]]} {
            foreach driver $drivers {
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
}

# stitch
set report [open $build/reports/scan_chains.rpt w]
set order_file [open $build/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s  %-40s %s" chain clock length first last]
set chain_index 0
foreach flops $ordered {
    set clock [expr {$chain_index == 8 ? "ring_clk" : "clk"}]
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        [$block findBTerm "scan_in\[$chain_index\]"] connect $previous
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $previous
        }
        puts $order_file "$chain_index $clock [$flop getName]"
    }
    set out [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
    set last [lindex $flops end]
    [$last findITerm QN] disconnect
    foreach term [$previous getITerms] {
        $term disconnect
        $term connect $out
    }
    foreach term [$previous getBTerms] {
        $term disconnect
        $term connect $out
    }
    [$last findITerm QN] connect $out
    odb::dbNet_destroy $previous
    puts $report [format "%-5d %-8s %6d  %-40s %s" $chain_index $clock [llength $flops] \
        [[lindex $flops 0] getName] [$last getName]]
    incr chain_index
}
close $order_file
close $report
