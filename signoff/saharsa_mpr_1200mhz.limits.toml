# Saharsa-MPR macropixel router, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                   # static drop on each rail

[routing]
top_layer = "M7"                  # signals on M1 to M7

[power]
macro_mw.fakeregfile_128x64 = 2.0 # each histogram and count SRAM

[timing]
max_delay_ns = 0.6                # Gray pointer source flop to first synchroniser stage

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.25                  # 800 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 2.352                 # 425 MHz, data on both edges
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0                  # 100 MHz tester clock
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.350, 0.826]         # valid 350 ps either side of each edge, 1,176 ps unit interval
against = "pin"
both_edges = true

[[timing.port]]
name = "lane_valid*"
modes = ["func"]
input_ns = [0.350, 2.002]         # sampled on the rising edge only, so counted from the previous rising edge
against = "pin"

[[timing.port]]
name = "hist_ready"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "hist_data*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "hist_valid"
modes = ["func"]
output_ns = [0.0, 0.500]

# GOALS
[[goal]]
figure = "bench_events_per_kcycle"  # events histogrammed per 1,000 core cycles at full lane rate, 2,833 at 0.833 ns
min = 2830                          # the window's edges move the figure by under 0.1%

[[goal]]
figure = "die_area_um2"             # the 2.5:1 outline at 53% starting utilization of the frozen netlist (30,789 um2), with room for a small reasoned RTL change
max = 31000
