# slew at the block's output ports, past the port buffer's wire, at SS and FF
# signoff checks the slew at cell pins only; the chip sees the port. Each output port's slew is read with the SDC's
# port load on the hold ECO's extraction (the last routing; the final stage adds only fill and decap cells), and the
# check fails where one comes within the margin of the libraries' 320 ps. Each port's figure is the worse corner's
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/kenai_wcu"}]
set database [expr {[info exists ::env(PORT_SLEW_DB)] ? $::env(PORT_SLEW_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(PORT_SLEW_SPEF)] ? $::env(PORT_SLEW_SPEF) : "$build/eco_hold.spef"}]
set limit [expr {[info exists ::env(PORT_SLEW_LIMIT)] ? $::env(PORT_SLEW_LIMIT) : 320.0}]
set margin 0.10

foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "FAIL inputs: missing $file"
        puts "FAIL"
        exit 1
    }
}
source $::env(FLOW_SETUP)
read_db $database
source flow/corners.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set ports [get_ports -filter "direction == output"]
if {![llength $ports]} {
    puts "FAIL inputs: no output ports in $database"
    puts "FAIL"
    exit 1
}
# slews come in the libraries' time unit, which must be the ps of the limit
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    puts "FAIL inputs: time unit [sta::unit_scale time] s, not ps"
    puts "FAIL"
    exit 1
}
set bar [expr {$limit * (1.0 - $margin)}]
set worst 0.0
set worst_port ""
set over {}
foreach port $ports {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL unparsed: slew '$slew' at [get_full_name $port]"
        puts "FAIL"
        exit 1
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_port [get_full_name $port]
    }
    if {$slew > $bar} {
        lappend over [get_full_name $port]
    }
}
puts [format "worst output port slew %.1f ps at %s; %d of %d output ports over %.0f ps" \
    $worst $worst_port [llength $over] [llength $ports] $bar]
if {[llength $over]} {
    puts [format "FAIL port_slew: %d output ports over %.0f ps, first %s" [llength $over] $bar [lindex $over 0]]
    puts "FAIL"
    exit 1
}
puts "PASS port_slew"
