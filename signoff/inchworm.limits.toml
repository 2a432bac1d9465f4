# Inchworm-ADM chip, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that.
cells = 62000

[limits]
# 2 % per rail at 1.25 times the peak workload's power. Static drop scales
# with current, so the signed-off workload, which is the peak one, may drop 1.6 %.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CORNERS

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = ["clk_line_*"]
modes = ["func"]
period_ns = 12.8601
uncertainty_ns = [0.05, 0.3858]

[[timing.clock]]
name = ["clk_fab*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = ["w_rx_*", "e_rx_*"]
modes = ["func"]
input_ns = [0.0, 5.8]
driver = "sg13g2_IOPadOut16mA"
against = "pin"

[[timing.port]]
name = ["w_tx_*", "e_tx_*"]
modes = ["func"]
output_ns = [0.0, 5.8]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["fab_in_*", "fab_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_IOPadOut16mA"
load_ff = 10000.0
against = "pin"

# GOALS

# Mean fabric cycles between drop cells at the egress, every drop channel busy.
[[goal]]
figure = "bench_drop_cell_cycles"
max = 64.0

# Receive pad to transmit pad, in line-clock cycles, the longest seen.
[[goal]]
figure = "bench_passthrough_latency_cycles"
max = 13.0
