# session of an ECO stage on the routed database of $source
read_db $build/$source.odb
set block [ord::get_db_block]

source flow/corners.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set report $build/reports/$target.rpt
file delete $report

# extraction first, then constraints
# the SDC picks the register that the port budgets count from by its clock arrival, so it is read after the
# parasitics, as at sign-off. Read before them, it picked a register that the extracted clock reached 14 ps earlier
# than sign-off's, and the stage read setup 14 ps better than sign-off did on the same database
if {$extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$target.spef
    set spef $build/$target.spef
} else {
    set spef $build/$source.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
