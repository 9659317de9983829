# Doppler checker partition (DCK): the specification's limits.
# Port budgets are derived from the top's and kept in the partition's own configuration.
kind = "block"
kit = "asap7"
cells = 42000                    # twice the planned 21,000

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture"]
period_ns = 0.8889               # 1.125 GHz
uncertainty_ns = [0.008, 0.026666]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
