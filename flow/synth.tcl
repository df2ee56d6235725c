yosys -import
source $::env(FLOW_SETUP)
file mkdir $build/reports

# libraries
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -lib $lib
}

# design
read_verilog -sv {*}$::env(RTL_FILES)
hierarchy -check -top $design
# no FSM extraction: recoded state registers would not pair with the RTL's in the equivalence check
synth -top $design -nofsm

# register names follow the RTL
yosys rename -wire

# flops
# map flops to the single-output DFFHQN family so that every one has a scan twin
set seq_lib [lsearch -inline -glob $slow_libs *SEQ*]
set dff_dont_use {}
foreach pattern $dont_use {
    lappend dff_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dff_dont_use
opt -undriven -purge

# logic
set constraints $build/synth_abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib $slow_libs {
    lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dff_dont_use -constr $constraints -D $core_period

# netlist cleanup
setundef -zero
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# reports
set stat_libs {}
foreach lib [concat $slow_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_libs -top $design

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
