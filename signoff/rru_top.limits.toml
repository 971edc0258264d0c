# Meersburg-RRU top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned at about 67,000 cells (specification, section Size); the size
# check passes up to 1.5 times that.
cells = 67000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x34 = 2.5
fakeram_256x64 = 2.5

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["phy*_rx_clk", "phy*_tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["phy*_rx_clk", "phy*_tx_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PHY data is timed at the pins, against the PHY's own clocks
[[timing.port]]
name = ["phy*_rx_data*", "phy*_rx_valid"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "pin"

[[timing.port]]
name = ["phy*_tx_data*", "phy*_tx_valid"]
modes = ["func"]
output_ns = [0.0, 0.45]
against = "pin"

# upstream streams, against the fabric's balanced core_clk
[[timing.port]]
name = ["up*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# port environment, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput on all eight links
[[goal]]
figure = "bench_link_flits_per_cycle"
min = 1.98

# Outline at RTL freeze: eight partitions in a row with channels of at
# most 10 um and the slice band above them (765.5 x 236.9 um)
[[goal]]
figure = "die_area_um2"
max = 183000
