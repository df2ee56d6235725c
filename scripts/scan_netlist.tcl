source $::env(FLOW_SETUP)
set stage [expr {[info exists ::env(SCAN_STAGE)] ? $::env(SCAN_STAGE) : "place"}]
read_db $build/$stage.odb
file mkdir $build/scan
write_verilog $build/scan/$stage.v
