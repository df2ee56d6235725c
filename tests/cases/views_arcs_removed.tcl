lassign $argv source pattern target

# the timing model with every timing group of the matching pins left out
set input [open $source r]
set output [open $target w]
set pin ""
set depth 0
set removed 0
while {[gets $input line] >= 0} {
    if {$depth == 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        }
        if {[string match $pattern $pin] && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
            incr removed
        } else {
            puts $output $line
            continue
        }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
}
close $input
close $output
if {$removed == 0} {
    puts "$source has no timing groups on pins matching $pattern"
    exit 1
}
puts "$removed timing groups of pins matching $pattern left out of $target"
