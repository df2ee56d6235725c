name,figure,value
kenai_wcu,bench_beats_per_cycle,2
kenai_wcu,bench_flush_cycles_per_line,17.34
kenai_wcu,bench_guard_delay_limit1,4
kenai_wcu,bench_guard_delay_limit15,20
kenai_wcu,bench_guard_delay_limit8,12
kenai_wcu,bench_one_beat_writes_per_cycle,0.76
kenai_wcu,bench_read_forward,7
kenai_wcu,bench_read_hit_bank0,7
kenai_wcu,bench_read_hit_bank1,7
kenai_wcu,bench_read_hit_bank2,7
kenai_wcu,bench_read_hit_bank3,7
kenai_wcu,bench_read_hit_bank4,7
kenai_wcu,bench_read_hit_bank5,7
kenai_wcu,bench_read_hit_bank6,7
kenai_wcu,bench_read_hit_bank7,7
kenai_wcu,bench_read_hit_conflict,11
kenai_wcu,bench_ring_copy_cycles,4
kenai_wcu,cell_area_um2,14613.2
kenai_wcu,core_area_um2,46790.1
kenai_wcu,die_area_um2,47786.8
kenai_wcu,excepted_endpoints,258
kenai_wcu,exceptions,15
kenai_wcu,hold_slack_ns,0.008798
kenai_wcu,max_delays_ns,11.176
kenai_wcu,period_ns,1.176
kenai_wcu,power_mw,132.181
kenai_wcu,setup_slack_ns,0.014688
kenai_wcu,synth_cells,76482
kenai_wcu,timed_endpoints,73406
kenai_wcu,wire_length_um,1.18946e+06
