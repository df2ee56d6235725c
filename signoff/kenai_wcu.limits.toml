kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_32x46 = 0.6
fakeregfile_64x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["pa_*", "pb_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_beats_per_cycle"
min = 2.0

# one beat per cycle on each port for full-mask lines of every length, one-beat writes the slowest
[[goal]]
figure = "bench_one_beat_writes_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_read_forward"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank0"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank1"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank2"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank3"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank4"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank5"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank6"
max = 7

[[goal]]
figure = "bench_max_read_hit_bank7"
max = 7

# outline at RTL freeze: 52% starting utilization at 2:1
[[goal]]
figure = "die_area_um2"
max = 47788
