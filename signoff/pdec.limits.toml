# Kirk-PDEC sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power.macro_mw]
fakeregfile_64x64 = 1.2        # tree banks
fakeregfile_128x64 = 1.2       # channel buffer
fakeram7_256x32 = 1.0          # path history

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface and mode

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency

[[goal]]
figure = "bench_cycles_per_candidate"
max = 2000

[[goal]]
figure = "bench_max_first_pass_latency_cycles"
max = 1300

# Outline, fixed at RTL freeze: a 3:1 strip around the 240.570 x 80.190 um core of 50% starting utilization

[[goal]]
figure = "die_area_um2"
max = 20345.0                  # 247.05 x 82.35 um

[[goal]]
figure = "die_width_um"
min = 247.04
max = 247.06

[[goal]]
figure = "die_height_um"
min = 82.34
max = 82.36
