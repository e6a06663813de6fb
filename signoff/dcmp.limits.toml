# Limits of the block dcmp: the specification's targets.
# Port names, clocks and modes are the specification's.

kind = "block"
kit = "asap7"
cells = 34000                     # twice the 16,871 cells synthesised from the frozen RTL

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x32 = 1.8    # per dictionary macro, full activity
macro_mw.fakeregfile_64x64 = 2.4  # per return-buffer macro, full activity

# Clocks. SS, 0.63 V, 100 C for setup with OCV; hold also at FF. Uncertainty [hold, setup].
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode, from the mean clock arrival. Drivers, loads and
# shift-mode budgets are the specification's.
[[timing.port]]
name = ["mc_*"]                   # west: memory-controller input; mc_ready takes the edge's figure
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["lc_*"]                   # east: link-controller output; lc_ready takes the edge's figure
modes = ["func"]
output_ns = [0.0, 0.425]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["pt_in_*"]                # north: pass-through in
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["pt_out_*"]               # south: pass-through out
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]                  # east: APB on apb_clk
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Goals on figures that the bench prints (FIGURE NAME N): bench_NAME is the workload run's,
# bench_max_NAME and bench_min_NAME range over every run.
[[goal]]
figure = "bench_lines_per_kcycle"       # workload: two-beat lines back to back; 8/16 lines per cycle
min = 500

[[goal]]
figure = "bench_max_latency_cycles"     # each run's worst line: last input beat to first output beat, tag next, no stall
max = 9

[[goal]]
figure = "bench_min_pt_latency_cycles"  # pass-through bus: exactly 2 cycles in every run
min = 2

[[goal]]
figure = "bench_max_pt_latency_cycles"
max = 2

# Outline fixed at RTL freeze: die 155.628 x 111.780 um, from 54% utilization at 1.4:1.
[[goal]]
figure = "die_area_um2"
max = 17396.1
