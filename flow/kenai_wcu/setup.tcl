set design kenai_wcu
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/kenai_wcu"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7

# libraries
set lib_dir $platform_dir/lib/NLDM
set slow_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz]
# SLVT only for timing repair in placement and later stages, never in synthesis
set slvt_libs [string map {_LVT_ _SLVT_} $slow_libs]
set macros {fakeram_256x128 fakeram_32x46 fakeregfile_64x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    lappend macro_libs $lib_dir/$macro.lib
    lappend macro_lefs $platform_dir/lef/$macro.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# synthesis
set core_period 1176
# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# floorplan
# outline fixed at RTL freeze, at 52% of the core and 2:1
set die_width 308.88
set die_height 154.71
set core_margin 1.08
set utilization 0.52
set aspect 2.0
set site asap7sc7p5t
set south_band 26.0
set macro_halo 1.0
set pin_layer_vertical M5
set pin_layers_pass {M4 M6}
# pin groups: port pattern, edge, span along the edge
# spans are fractions of the width on top and bottom, and um above the core's south edge on left and right
set pin_sides {
    {pa_*        top    0.00 0.49}
    {pb_*        top    0.51 1.00}
    {clk         top    0.49 0.51}
    {rst_n       top    0.49 0.51}
    {fl_*        bottom 0.00 0.46}
    {scan_*      bottom 0.46 0.54}
    {test_mode   bottom 0.46 0.54}
    {ring_*      bottom 0.54 1.00}
    {pt_in_*     left   1.0 25.0}
    {pt_out_*    right  1.0 25.0}
}

# scan and taps
set scan_flop SDFHx1_ASAP7_75t_L
set reset_sync_flop DFFASRHQNx1_ASAP7_75t_L
set reset_sync_names {*/reset_stage1$* */reset_stage2$*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# placement
set place_density 0.62
# most placement density in a bank channel, for its bank's logic, its return station and hold buffers
set channel_density 0.50
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set max_utilization 0.70

# timing repair
set setup_margin 40
set hold_margin 10
set eco_setup_margin 12
set eco_hold_margin 10

# clock tree
set clock_skew_target 60
