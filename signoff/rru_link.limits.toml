# Meersburg-RRU link partition: the specification's limits
kind = "block"
kit = "asap7"
# Planned at about 30,000 cells (specification, section Size); the size
# check passes up to 1.5 times that.
cells = 30000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0

# functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk", "tx_clk"]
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
name = ["rx_clk", "tx_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# replay bound, full-rate replay and line rate
[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_replay_span_cycles"
max = 256

[[goal]]
figure = "bench_link_flits_per_cycle"
min = 1.98

# Outline at RTL freeze: 54% starting utilization in a rectangle twice as
# tall as wide (about 87.3 x 174.6 um)
[[goal]]
figure = "die_area_um2"
max = 15250
