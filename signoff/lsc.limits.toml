# Top level of the range/Doppler lockstep checker: the specification's limits.
# The SDC is in ps and fF; every time here is in ns.
kind = "block"
kit = "asap7"
cells = 20000                    # twice the top's own 10,000 planned cells

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail; each partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks in the functional and at-speed capture modes
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.8889               # 1.125 GHz
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "capture"]
period_ns = 1.7778               # 562.5 MHz, core_clk divided by two
uncertainty_ns = [0.008, 0.053333]

[[timing.clock]]
name = ["dsp_clk"]
modes = ["func", "capture"]
period_ns = 1.0                  # 1.0 GHz, asynchronous to core_clk and cfg_clk
uncertainty_ns = [0.008, 0.03]

# Scan shift at 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets
[[timing.port]]
name = ["tap_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.32]           # from the adjacent FFT engines

[[timing.port]]
name = ["flt_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.48]          # the safety island is far

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.89]
output_ns = [0.0, 0.89]

[[timing.port]]
name = ["pt_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate: one chirp of four channels by 256 bins in 512 core cycles
[[goal]]
figure = "bench_chirp_cycles"
max = 512

# Die outline from 46% starting utilization in each partition and in the
# top's own region, at 1:1.4: 198.00 um x 277.20 um
[[goal]]
figure = "die_area_um2"
max = 54886
